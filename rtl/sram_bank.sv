// Frame bank wrapper on the 2048x64 single-port SRAM with its own gated clock.
module sram_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [10:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [10:0] bist_addr,
  input  logic [63:0] bist_wdata
);

  logic port_men;
  logic sram_clk;
  logic port_men_last;
  logic men_last;
  logic bist_en_last;

  // CLOCK
  // The gate follows the port that BIST_EN selects, so the shared BIST bus never clocks an idle bank.
  assign port_men = bist_en ? bist_men : men;

  cg_cell u_cg (
    .clk     (clk),
    .en      (port_men),
    .scan_en (scan_en),
    .gclk    (sram_clk)
  );

  // MACRO
  // A_CLK and A_BIST_CLK share one net because the Liberty times DOUT from A_CLK only.
  RM_IHPSG13_1P_2048x64_c2_bm_bist u_sram (
    .A_CLK       (sram_clk),
    .A_MEN       (men & ~scan_en),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (sram_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men & ~scan_en),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  // CHECKS
  // The wrapper has no reset, so only definite violations are flagged and unknown inputs before
  // the first reset edge pass.
  always_ff @(posedge clk) begin
    port_men_last <= port_men;
    men_last <= men;
    bist_en_last <= bist_en;
  end

  always_ff @(posedge clk) begin
    assert ((men & ~wen & ~ren) !== 1'b1);
    assert ((bist_en & bist_men & ~bist_wen & ~bist_ren) !== 1'b1);
    assert (((bist_en ^ bist_en_last) & (port_men | port_men_last | men | men_last)) !== 1'b1);
  end

endmodule
