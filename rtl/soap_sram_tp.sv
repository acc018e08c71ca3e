// Two-port 512x32 SRAM macro with both ports on one clock.
module soap_sram_tp (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_dout,
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_dout
);

  // The macro is disabled during scan shift so that shifting never writes it.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men & ~scan_en),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men & ~scan_en),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
