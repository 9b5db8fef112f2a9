// Descriptor table macro, 256 x 64, single port

module sram_1p_256x64 (
    input         clk,
    input         scan_mode,
    input         men,
    input         wen,
    input         ren,
    input  [7:0]  addr,
    input  [63:0] din,
    input  [63:0] bm,
    output [63:0] dout,
    input         bist_en,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input  [7:0]  bist_addr,
    input  [63:0] bist_din,
    input  [63:0] bist_bm
);

    wire macro_clk;

    // Scan modes keep the macro idle and its clock stopped
    wire macro_men = men & ~scan_mode;
    wire macro_bist_men = bist_men & ~scan_mode;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (macro_men | macro_bist_men),
        .test_enable (1'b0),
        .gclk        (macro_clk)
    );

    // bist_en is a mode signal and changes only while the core is in reset,
    // which keeps the macro's idle cycle around a change of A_BIST_EN.
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (macro_clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (macro_clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

endmodule
