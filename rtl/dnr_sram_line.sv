// ----------------------------------------------------------------------------
// dnr_sram_line.sv: line-buffer macro wrapper
// ----------------------------------------------------------------------------

module dnr_sram_line (
  input  logic        clk,
  input  logic        test_mode,

  // functional port A
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,

  // functional port B
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,

  // BIST command, one port enabled at a time
  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        b_bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,

  // read data
  output logic [31:0] a_dout,
  output logic [31:0] b_dout
);

  // test mode holds every enable low
  logic macro_a_men;
  logic macro_b_men;
  logic macro_bist_en;
  logic macro_a_bist_men;
  logic macro_b_bist_men;

  assign macro_a_men      = a_men & ~test_mode;
  assign macro_b_men      = b_men & ~test_mode;
  assign macro_bist_en    = bist_en & ~test_mode;
  assign macro_a_bist_men = a_bist_men & ~test_mode;
  assign macro_b_bist_men = b_bist_men & ~test_mode;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_a_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm),
    .B_CLK       (clk),
    .B_MEN       (macro_b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (macro_bist_en),
    .B_BIST_MEN  (macro_b_bist_men),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   (bist_bm)
  );

endmodule
