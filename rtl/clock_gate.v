// Integrated clock gate of the kit

module clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gclk
);

    sg13g2_slgcp_1 u_icg (
        .GCLK (gclk),
        .GATE (enable),
        .CLK  (clk),
        .SCE  (test_enable)
    );

endmodule
