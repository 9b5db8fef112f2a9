// Bench model of the 256x64 single-port macro

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    wire [63:0] unused_dout;

    bench_sram_array #(.WIDTH(64), .DEPTH(256), .ADDR_BITS(8)) u_array (
        .a_clk        (A_BIST_EN ? A_BIST_CLK  : A_CLK),
        .a_men        (A_BIST_EN ? A_BIST_MEN  : A_MEN),
        .a_wen        (A_BIST_EN ? A_BIST_WEN  : A_WEN),
        .a_ren        (A_BIST_EN ? A_BIST_REN  : A_REN),
        .a_addr       (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
        .a_din        (A_BIST_EN ? A_BIST_DIN  : A_DIN),
        .a_bm         (A_BIST_EN ? A_BIST_BM   : A_BM),
        .a_functional (!A_BIST_EN),
        .a_dout       (A_DOUT),
        .any_enable   (A_MEN | A_BIST_MEN),
        .b_clk        (1'b0),
        .b_men        (1'b0),
        .b_wen        (1'b0),
        .b_ren        (1'b0),
        .b_addr       (8'd0),
        .b_din        (64'd0),
        .b_bm         (64'd0),
        .b_functional (1'b0),
        .b_dout       (unused_dout)
    );

endmodule
