// Two-stage synchronizer built from kit flip-flops

module synchronizer (
    input  clk,
    input  d,
    output q
);

    wire stage1_q;

    // The stages are kit cells so that synthesis keeps them apart and the
    // clock-domain checks find them by name.
    sg13g2_dfrbpq_1 stage1 (
        .Q       (stage1_q),
        .CLK     (clk),
        .D       (d),
        .RESET_B (1'b1)
    );

    sg13g2_dfrbpq_1 stage2 (
        .Q       (q),
        .CLK     (clk),
        .D       (stage1_q),
        .RESET_B (1'b1)
    );

endmodule
