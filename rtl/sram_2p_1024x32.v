// Fail bitmap and row counter macro, 1024 x 32, two ports

module sram_2p_1024x32 (
    input         clk,
    input         scan_mode,
    input         a_men,
    input         a_wen,
    input         a_ren,
    input  [9:0]  a_addr,
    input  [31:0] a_din,
    input  [31:0] a_bm,
    output [31:0] a_dout,
    input         b_men,
    input         b_wen,
    input         b_ren,
    input  [9:0]  b_addr,
    input  [31:0] b_din,
    input  [31:0] b_bm,
    output [31:0] b_dout,
    input         bist_en,
    input         a_bist_men,
    input         a_bist_wen,
    input         a_bist_ren,
    input  [9:0]  a_bist_addr,
    input  [31:0] a_bist_din,
    input  [31:0] a_bist_bm,
    input         b_bist_men,
    input         b_bist_wen,
    input         b_bist_ren,
    input  [9:0]  b_bist_addr,
    input  [31:0] b_bist_din,
    input  [31:0] b_bist_bm
);

    wire macro_clk;

    // Scan modes keep the macro idle and its clock stopped
    wire a_macro_men = a_men & ~scan_mode;
    wire b_macro_men = b_men & ~scan_mode;
    wire a_macro_bist_men = a_bist_men & ~scan_mode;
    wire b_macro_bist_men = b_bist_men & ~scan_mode;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (a_macro_men | b_macro_men | a_macro_bist_men | b_macro_bist_men),
        .test_enable (1'b0),
        .gclk        (macro_clk)
    );

    // bist_en is a mode signal and changes only while the core is in reset,
    // which keeps the macro's idle cycle around a change of the BIST enables.
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (macro_clk),
        .A_MEN       (a_macro_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (a_bm),
        .A_BIST_CLK  (macro_clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (a_macro_bist_men),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (a_bist_ren),
        .A_BIST_ADDR (a_bist_addr),
        .A_BIST_DIN  (a_bist_din),
        .A_BIST_BM   (a_bist_bm),
        .B_CLK       (macro_clk),
        .B_MEN       (b_macro_men),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (b_bm),
        .B_BIST_CLK  (macro_clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (b_macro_bist_men),
        .B_BIST_WEN  (b_bist_wen),
        .B_BIST_REN  (b_bist_ren),
        .B_BIST_ADDR (b_bist_addr),
        .B_BIST_DIN  (b_bist_din),
        .B_BIST_BM   (b_bist_bm)
    );

    // Read against a write of the same word
    // The macro has no conflict handling, so the owner must never read on
    // port A the word that port B writes at the same edge.
    always @(posedge clk) begin
        if (!bist_en && a_macro_men && a_ren && b_macro_men && b_wen) begin
            assert (a_addr != b_addr)
            else $error("sram_2p_1024x32: port A reads word %0d while port B writes it", a_addr);
        end
    end

endmodule
