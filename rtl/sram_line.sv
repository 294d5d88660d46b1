// Line buffer wrapper on the 512x32 two-port SRAM, port A writes and port B reads.
module sram_line (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] a_rdata
);

  logic a_port_men;
  logic a_clk;
  logic b_clk;
  logic a_port_men_last;
  logic b_men_last;
  logic bist_en_last;

  // CLOCKS
  // BIST runs on port A only; port B stays functional and its BIST inputs are tied off.
  assign a_port_men = bist_en ? bist_men : a_men;

  cg_cell u_cg_a (
    .clk     (clk),
    .en      (a_port_men),
    .scan_en (scan_en),
    .gclk    (a_clk)
  );

  cg_cell u_cg_b (
    .clk     (clk),
    .en      (b_men),
    .scan_en (scan_en),
    .gclk    (b_clk)
  );

  // MACRO
  // A BIST cycle is a write or else a read, so BIST REN is the inverse of BIST WEN.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (a_clk),
    .A_MEN       (a_men & ~scan_en),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (a_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men & ~scan_en),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (~bist_wen),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_men & ~scan_en),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // CHECKS
  // The wrapper has no reset, so only definite violations are flagged and unknown inputs before
  // the first reset edge pass.
  always_ff @(posedge clk) begin
    a_port_men_last <= a_port_men;
    b_men_last <= b_men;
    bist_en_last <= bist_en;
  end

  always_ff @(posedge clk) begin
    assert ((a_men & ~a_wen) !== 1'b1);
    assert ((b_men & ~b_ren) !== 1'b1);
    assert (((bist_en ^ bist_en_last) & (a_port_men | a_port_men_last | a_men | b_men | b_men_last)) !== 1'b1);
  end

endmodule
