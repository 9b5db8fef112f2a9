// Domain reset: the pin taken through two flip-flops, or the pin itself in scan mode

module reset_sync (
    input  clk,
    input  rst_in_n,
    input  scan_mode,
    output rst_out_n
);

    wire synced_n;

    // Assertion is synchronized as well as release, because every register
    // behind this reset uses it synchronously.
    synchronizer u_sync (
        .clk (clk),
        .d   (rst_in_n),
        .q   (synced_n)
    );

    assign rst_out_n = scan_mode ? rst_in_n : synced_n;

endmodule
