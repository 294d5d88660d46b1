`timescale 1ns / 1ps

module reset_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5.787 clk = ~clk;

  // UNITS
  logic        arb_clk;
  logic        arb_busy;
  logic [9:0]  bank_men;
  logic [9:0]  bank_wen;
  logic [639:0] bank_rdata;
  logic        wq_ready;
  logic        mr_ready;
  logic        mr_rvalid;
  logic        rr_rvalid;
  logic        clear_busy;
  logic        rr_valid;
  logic [14:0] rr_addr;
  logic [63:0] rr_rdata;
  logic        pix_hs;
  logic        pix_vs;
  logic        pix_de;
  logic        pix_clk;
  logic        te;
  logic [23:0] pix_d;
  logic        bist_clk;
  logic        busy;
  logic        done;
  logic        hold;
  logic [11:0] bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic        bist_check;
  logic        bist_clear;
  logic [9:0]  slice_fail;

  cg_cell u_cg_arb (.clk(clk), .en(arb_busy | rst), .scan_en(1'b0), .gclk(arb_clk));
  cg_cell u_cg_bist (.clk(clk), .en(busy | rst), .scan_en(1'b0), .gclk(bist_clk));

  bank_arb u_arb (
    .clk (arb_clk), .rst (rst),
    .wq_valid (1'b0), .wq_addr (15'd0), .wq_data (64'd0), .wq_ready (wq_ready),
    .mr_valid (1'b0), .mr_addr (15'd0), .mr_ready (mr_ready), .mr_rvalid (mr_rvalid), .mr_rdata (),
    .rr_valid (rr_valid), .rr_addr (rr_addr), .rr_rvalid (rr_rvalid), .rr_rdata (rr_rdata),
    .clear_start (1'b0), .clear_word (64'd0), .clear_busy (clear_busy), .hold (hold),
    .bank_men (bank_men), .bank_wen (bank_wen), .bank_addr (), .bank_wdata (),
    .bank_rdata (bank_rdata), .busy (arb_busy)
  );

  for (genvar b = 0; b < 10; b++) begin : g_slice
    bank_slice #(.INDEX(b)) u_slice (
      .clk (clk), .rst (rst), .scan_en (1'b0),
      .men (bank_men[b]), .wen (bank_wen[b]), .addr (11'd0), .wdata (64'd0), .rdata (bank_rdata[b*64 +: 64]),
      .bist_en (bist_en[b]), .bist_men (bist_men), .bist_wen (bist_wen), .bist_addr (11'd0),
      .bist_wdata (64'd0), .bist_check (bist_check), .bist_expect (64'd0), .bist_clear (bist_clear),
      .bist_fail (slice_fail[b])
    );
  end

  refresh u_refresh (
    .clk (clk), .rst (rst), .scan_en (1'b0), .disp_on (1'b1),
    .hsw (8'd10), .hbp (8'd30), .hfp (8'd20), .vsw (8'd2), .vbp (8'd6), .vfp (8'd5), .hold (hold),
    .rr_valid (rr_valid), .rr_addr (rr_addr), .rr_rvalid (rr_rvalid), .rr_rdata (rr_rdata),
    .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_addr (9'd0), .bist_wdata (32'd0), .bist_rdata (),
    .pix_d (pix_d), .pix_hs (pix_hs), .pix_vs (pix_vs), .pix_de (pix_de), .pix_clk (pix_clk), .te (te)
  );

  mbist u_mbist (
    .clk (bist_clk), .rst (rst), .start (1'b0), .sel (12'hFFF), .addr_lo (11'd0), .addr_hi (11'd2047),
    .busy (busy), .done (done), .fail (), .hold (hold), .bist_en (bist_en), .bist_men (bist_men),
    .bist_wen (bist_wen), .bist_ren (bist_ren), .bist_addr (), .bist_wdata (), .bist_check (bist_check),
    .bist_expect (), .bist_clear (bist_clear), .slice_fail (slice_fail), .buf_a_rdata (32'd0), .buf_b_rdata (32'd0)
  );

  // CONTROL OUTPUTS
  wire [63:0] controls = {bank_men, bank_wen, wq_ready, mr_ready, mr_rvalid, rr_rvalid, clear_busy, arb_busy,
                          rr_valid, pix_hs, pix_vs, pix_de, pix_clk, te, pix_d,
                          busy, done, hold, bist_en, bist_men, bist_wen, bist_ren, bist_check, bist_clear,
                          slice_fail};

  int unknown = 0;

  initial begin
    repeat (8) @(posedge clk);
    #1 rst = 1'b0;
    repeat (5000) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        unknown++;
        if (unknown < 5) begin
          $display("unknown control output at %0t: %b", $time, controls);
        end
      end
    end
    if (unknown == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL %0d cycles with unknown control outputs", unknown);
    end
    $finish;
  end

endmodule
