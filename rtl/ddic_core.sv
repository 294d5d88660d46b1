// Display driver core: link, packet unit, encoder, frame banks, refresh, ring and BIST.
module ddic_core
  import ddic_pkg::*;
#(
  parameter int ENC_LANES = 2
) (
  input  logic [15:0] link_d,
  input  logic        link_clk,
  input  logic        link_valid,
  output logic        te,
  output logic [23:0] pix_d,
  output logic        pix_hs,
  output logic        pix_vs,
  output logic        pix_de,
  output logic        pix_clk,
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_frame,
  input  logic        ring_in,
  output logic        ring_out,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int ENC_DEPTH = enc_depth(ENC_LANES);

  // Chains are stitched after placement; the ports stand here so that the
  // netlist and the RTL have the same pins.
  assign scan_out = 2'b00;

  // RESETS
  logic link_rst;
  logic core_rst;
  logic ring_rst;
  logic ctrl_link_rst;
  logic ctrl_core_rst;

  rst_sync u_rst_link (
    .clk(link_clk),
    .rst_req(ctrl_link_rst),
    .test_mode(test_mode),
    .rst_n_pad(rst_n),
    .rst(link_rst)
  );

  rst_sync u_rst_core (
    .clk(core_clk),
    .rst_req(ctrl_core_rst),
    .test_mode(test_mode),
    .rst_n_pad(rst_n),
    .rst(core_rst)
  );

  rst_sync u_rst_ring (
    .clk(ring_clk),
    .rst_req(1'b0),
    .test_mode(test_mode),
    .rst_n_pad(rst_n),
    .rst(ring_rst)
  );

  // RING AND CONFIGURATION
  logic [124:0] core_cfg;
  logic [14:0]  core_status;
  logic [0:0]   link_cfg;
  logic [40:0]  link_status;

  ring u_ring (
    .clk(ring_clk),
    .rst(ring_rst),
    .scan_en(scan_en),
    .ring_frame(ring_frame),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ctrl_link_rst(ctrl_link_rst),
    .ctrl_core_rst(ctrl_core_rst),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .core_cfg(core_cfg),
    .core_status(core_status),
    .link_clk(link_clk),
    .link_rst(link_rst),
    .link_cfg(link_cfg),
    .link_status(link_status)
  );

  logic                   disp_on;
  logic [7:0]             hsw;
  logic [7:0]             hbp;
  logic [7:0]             hfp;
  logic [7:0]             vsw;
  logic [7:0]             vbp;
  logic [7:0]             vfp;
  logic [15:0]            idle_time;
  logic [7:0]             fill_r;
  logic [7:0]             fill_g;
  logic [7:0]             fill_b;
  logic [SRAMS-1:0]       bist_sel;
  logic [BANK_ADDR_W-1:0] bist_lo;
  logic [BANK_ADDR_W-1:0] bist_hi;
  logic                   clear_start;
  logic                   bist_start;
  logic                   count_clear;

  assign disp_on = core_cfg[0];
  assign hsw = core_cfg[8:1];
  assign hbp = core_cfg[16:9];
  assign hfp = core_cfg[24:17];
  assign vsw = core_cfg[32:25];
  assign vbp = core_cfg[40:33];
  assign vfp = core_cfg[48:41];
  assign idle_time = core_cfg[64:49];
  assign fill_g = core_cfg[72:65];
  assign fill_r = core_cfg[80:73];
  assign fill_b = core_cfg[88:81];
  assign bist_sel = core_cfg[100:89];
  assign bist_lo = core_cfg[111:101];
  assign bist_hi = core_cfg[122:112];
  assign clear_start = core_cfg[123];
  assign bist_start = core_cfg[124];
  assign count_clear = link_cfg[0];

  // Memory clear word: mode 0 with both endpoints at the fill colour, indices 0.
  logic [17:0]       fill_endpoint;
  logic [WORD_W-1:0] clear_word;

  assign fill_endpoint = {fill_r[7:2], fill_g[7:2], fill_b[7:2]};
  assign clear_word = {4'd0, fill_endpoint, fill_endpoint, 24'd0};

  // LINK CAPTURE AND PACKETS
  logic        byte_valid;
  logic [31:0] bytes;

  link_rx u_link_rx (
    .clk(link_clk),
    .link_d(link_d),
    .link_valid(link_valid),
    .byte_valid(byte_valid),
    .bytes(bytes)
  );

  logic               pkt_clk;
  logic               pkt_active;
  logic               fifo_wr_en;
  logic [ENTRY_W-1:0] fifo_wr_data;
  logic [7:0]         ecc1_count;
  logic [7:0]         ecc2_count;
  logic [7:0]         crc_count;
  logic [7:0]         trunc_count;

  cg_cell u_cg_pkt (
    .clk(link_clk),
    .en(link_rst | byte_valid | pkt_active | count_clear),
    .scan_en(scan_en),
    .gclk(pkt_clk)
  );

  pkt u_pkt (
    .clk(pkt_clk),
    .rst(link_rst),
    .byte_valid(byte_valid),
    .bytes(bytes),
    .fifo_wr_en(fifo_wr_en),
    .fifo_wr_data(fifo_wr_data),
    .ecc1_count(ecc1_count),
    .ecc2_count(ecc2_count),
    .crc_count(crc_count),
    .trunc_count(trunc_count),
    .count_clear(count_clear),
    .active(pkt_active)
  );

  // PIXEL FIFO
  logic               fifo_rd_valid;
  logic [ENTRY_W-1:0] fifo_rd_data;
  logic               fifo_rd_en;
  logic [7:0]         overflow_count;
  logic               overflow_flag;

  pix_fifo u_fifo (
    .wclk(link_clk),
    .wrst(link_rst),
    .wr_en(fifo_wr_en),
    .wr_data(fifo_wr_data),
    .overflow_count(overflow_count),
    .overflow_flag(overflow_flag),
    .count_clear(count_clear),
    .rclk(core_clk),
    .rrst(core_rst),
    .rd_valid(fifo_rd_valid),
    .rd_data(fifo_rd_data),
    .rd_en(fifo_rd_en)
  );

  assign link_status = {overflow_flag, overflow_count, trunc_count, crc_count, ecc2_count, ecc1_count};

  // BIST
  logic                   mbist_clk;
  logic                   mbist_busy;
  logic                   mbist_done;
  logic [SRAMS-1:0]       mbist_fail;
  logic                   mbist_hold;
  logic [SRAMS-1:0]       bist_en;
  logic                   bist_men;
  logic                   bist_wen;
  logic                   bist_ren;
  logic [BANK_ADDR_W-1:0] bist_addr;
  logic [WORD_W-1:0]      bist_wdata;
  logic                   bist_check;
  logic [WORD_W-1:0]      bist_expect;
  logic                   bist_clear;
  logic [BANKS-1:0]       slice_fail;
  logic [LINE_W-1:0]      buf_a_rdata;
  logic [LINE_W-1:0]      buf_b_rdata;

  cg_cell u_cg_mbist (
    .clk(core_clk),
    .en(core_rst | bist_start | mbist_busy | mbist_hold),
    .scan_en(scan_en),
    .gclk(mbist_clk)
  );

  mbist u_mbist (
    .clk(mbist_clk),
    .rst(core_rst),
    .start(bist_start),
    .sel(bist_sel),
    .addr_lo(bist_lo),
    .addr_hi(bist_hi),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail(mbist_fail),
    .hold(mbist_hold),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .slice_fail(slice_fail),
    .buf_a_rdata(buf_a_rdata),
    .buf_b_rdata(buf_b_rdata)
  );

  logic clear_busy;
  logic mem_hold;
  logic gather_hold;

  assign core_status = {mbist_fail, mbist_done, mbist_busy, clear_busy};
  assign mem_hold = mbist_hold | clear_busy;

  // blk_gather sits at the far side of the core from mbist, so it takes the hold through a
  // register. mbist raises hold two cycles ahead of BIST_EN to leave room for it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      gather_hold <= 1'b0;
    end else begin
      gather_hold <= mem_hold;
    end
  end

  // BLOCK GATHER
  logic                        gather_clk;
  logic                        gather_busy;
  logic                        mr_valid;
  logic [ADDR_W-1:0]           mr_addr;
  logic                        mr_ready;
  logic                        mr_pix_valid;
  logic [BLOCK_W-1:0]          mr_pix;
  logic                        blk_valid;
  logic [BLOCK_W-1:0]          blk_pix;
  logic [ADDR_W-1:0]           blk_addr;
  logic                        blk_ready;
  logic [ENC_DEPTH-1:0]        enc_busy_valid;
  logic [ENC_DEPTH*ADDR_W-1:0] enc_busy_addr;

  cg_cell u_cg_gather (
    .clk(core_clk),
    .en(core_rst | fifo_rd_valid | gather_busy | mr_pix_valid | bist_en[10]),
    .scan_en(scan_en),
    .gclk(gather_clk)
  );

  blk_gather #(
    .ENC_DEPTH(ENC_DEPTH)
  ) u_gather (
    .clk(gather_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .rd_valid(fifo_rd_valid),
    .rd_data(fifo_rd_data),
    .rd_en(fifo_rd_en),
    .idle_time(idle_time),
    .hold(gather_hold),
    .bist_en(bist_en[10]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr[LINE_ADDR_W-1:0]),
    .bist_wdata(bist_wdata[LINE_W-1:0]),
    .bist_rdata(buf_a_rdata),
    .mr_valid(mr_valid),
    .mr_addr(mr_addr),
    .mr_ready(mr_ready),
    .mr_rvalid(mr_pix_valid),
    .mr_rpix(mr_pix),
    .blk_valid(blk_valid),
    .blk_pix(blk_pix),
    .blk_addr(blk_addr),
    .blk_ready(blk_ready),
    .enc_busy_valid(enc_busy_valid),
    .enc_busy_addr(enc_busy_addr),
    .busy(gather_busy)
  );

  // ENCODER
  logic              enc_clk;
  logic              enc_idle;
  logic              wq_valid;
  logic [WORD_W-1:0] wq_data;
  logic [ADDR_W-1:0] wq_addr;
  logic              wq_ready;

  cg_cell u_cg_enc (
    .clk(core_clk),
    .en(core_rst | blk_valid | ~enc_idle),
    .scan_en(scan_en),
    .gclk(enc_clk)
  );

  blk_enc #(
    .LANES(ENC_LANES)
  ) u_enc (
    .clk(enc_clk),
    .rst(core_rst),
    .in_valid(blk_valid),
    .in_pix(blk_pix),
    .in_addr(blk_addr),
    .in_ready(blk_ready),
    .out_valid(wq_valid),
    .out_word(wq_data),
    .out_addr(wq_addr),
    .out_ready(wq_ready),
    .busy_valid(enc_busy_valid),
    .busy_addr(enc_busy_addr),
    .idle(enc_idle)
  );

  // MERGE DECODER
  logic              merge_dec_clk;
  logic              mr_word_valid;
  logic [WORD_W-1:0] mr_word;
  logic [1:0]        merge_dec_stage;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      merge_dec_stage <= 2'b00;
    end else begin
      merge_dec_stage <= {merge_dec_stage[0], mr_word_valid};
    end
  end

  cg_cell u_cg_merge_dec (
    .clk(core_clk),
    .en(core_rst | mr_word_valid | (|merge_dec_stage)),
    .scan_en(scan_en),
    .gclk(merge_dec_clk)
  );

  blk_dec u_merge_dec (
    .clk(merge_dec_clk),
    .rst(core_rst),
    .in_valid(mr_word_valid),
    .in_word(mr_word),
    .out_valid(mr_pix_valid),
    .out_pix(mr_pix)
  );

  // BANK ARBITER
  logic                         arb_clk;
  logic                         arb_busy;
  logic                         rr_valid;
  logic [ADDR_W-1:0]            rr_addr;
  logic                         rr_rvalid;
  logic [WORD_W-1:0]            rr_rdata;
  logic [BANKS-1:0]             bank_men;
  logic [BANKS-1:0]             bank_wen;
  logic [BANKS*BANK_ADDR_W-1:0] bank_addr;
  logic [BANKS*WORD_W-1:0]      bank_wdata;
  logic [BANKS*WORD_W-1:0]      bank_rdata;

  cg_cell u_cg_arb (
    .clk(core_clk),
    .en(core_rst | wq_valid | mr_valid | rr_valid | clear_start | arb_busy),
    .scan_en(scan_en),
    .gclk(arb_clk)
  );

  bank_arb u_arb (
    .clk(arb_clk),
    .rst(core_rst),
    .wq_valid(wq_valid),
    .wq_addr(wq_addr),
    .wq_data(wq_data),
    .wq_ready(wq_ready),
    .mr_valid(mr_valid),
    .mr_addr(mr_addr),
    .mr_ready(mr_ready),
    .mr_rvalid(mr_word_valid),
    .mr_rdata(mr_word),
    .rr_valid(rr_valid),
    .rr_addr(rr_addr),
    .rr_rvalid(rr_rvalid),
    .rr_rdata(rr_rdata),
    .clear_start(clear_start),
    .clear_word(clear_word),
    .clear_busy(clear_busy),
    .hold(mbist_hold),
    .bank_men(bank_men),
    .bank_wen(bank_wen),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .busy(arb_busy)
  );

  // FRAME BANKS
  bank_slice #(
    .INDEX(0)
  ) u_slice0 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .addr(bank_addr[0*BANK_ADDR_W +: BANK_ADDR_W]),
    .wdata(bank_wdata[0*WORD_W +: WORD_W]),
    .rdata(bank_rdata[0*WORD_W +: WORD_W]),
    .bist_en(bist_en[0]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(slice_fail[0])
  );

  bank_slice #(
    .INDEX(1)
  ) u_slice1 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .addr(bank_addr[1*BANK_ADDR_W +: BANK_ADDR_W]),
    .wdata(bank_wdata[1*WORD_W +: WORD_W]),
    .rdata(bank_rdata[1*WORD_W +: WORD_W]),
    .bist_en(bist_en[1]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(slice_fail[1])
  );

  bank_slice #(
    .INDEX(2)
  ) u_slice2 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .addr(bank_addr[2*BANK_ADDR_W +: BANK_ADDR_W]),
    .wdata(bank_wdata[2*WORD_W +: WORD_W]),
    .rdata(bank_rdata[2*WORD_W +: WORD_W]),
    .bist_en(bist_en[2]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(slice_fail[2])
  );

  bank_slice #(
    .INDEX(3)
  ) u_slice3 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .men(bank_men[3]),
    .wen(bank_wen[3]),
    .addr(bank_addr[3*BANK_ADDR_W +: BANK_ADDR_W]),
    .wdata(bank_wdata[3*WORD_W +: WORD_W]),
    .rdata(bank_rdata[3*WORD_W +: WORD_W]),
    .bist_en(bist_en[3]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(slice_fail[3])
  );

  bank_slice #(
    .INDEX(4)
  ) u_slice4 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .men(bank_men[4]),
    .wen(bank_wen[4]),
    .addr(bank_addr[4*BANK_ADDR_W +: BANK_ADDR_W]),
    .wdata(bank_wdata[4*WORD_W +: WORD_W]),
    .rdata(bank_rdata[4*WORD_W +: WORD_W]),
    .bist_en(bist_en[4]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(slice_fail[4])
  );

  bank_slice #(
    .INDEX(5)
  ) u_slice5 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .men(bank_men[5]),
    .wen(bank_wen[5]),
    .addr(bank_addr[5*BANK_ADDR_W +: BANK_ADDR_W]),
    .wdata(bank_wdata[5*WORD_W +: WORD_W]),
    .rdata(bank_rdata[5*WORD_W +: WORD_W]),
    .bist_en(bist_en[5]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(slice_fail[5])
  );

  bank_slice #(
    .INDEX(6)
  ) u_slice6 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .men(bank_men[6]),
    .wen(bank_wen[6]),
    .addr(bank_addr[6*BANK_ADDR_W +: BANK_ADDR_W]),
    .wdata(bank_wdata[6*WORD_W +: WORD_W]),
    .rdata(bank_rdata[6*WORD_W +: WORD_W]),
    .bist_en(bist_en[6]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(slice_fail[6])
  );

  bank_slice #(
    .INDEX(7)
  ) u_slice7 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .men(bank_men[7]),
    .wen(bank_wen[7]),
    .addr(bank_addr[7*BANK_ADDR_W +: BANK_ADDR_W]),
    .wdata(bank_wdata[7*WORD_W +: WORD_W]),
    .rdata(bank_rdata[7*WORD_W +: WORD_W]),
    .bist_en(bist_en[7]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(slice_fail[7])
  );

  bank_slice #(
    .INDEX(8)
  ) u_slice8 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .men(bank_men[8]),
    .wen(bank_wen[8]),
    .addr(bank_addr[8*BANK_ADDR_W +: BANK_ADDR_W]),
    .wdata(bank_wdata[8*WORD_W +: WORD_W]),
    .rdata(bank_rdata[8*WORD_W +: WORD_W]),
    .bist_en(bist_en[8]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(slice_fail[8])
  );

  bank_slice #(
    .INDEX(9)
  ) u_slice9 (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .men(bank_men[9]),
    .wen(bank_wen[9]),
    .addr(bank_addr[9*BANK_ADDR_W +: BANK_ADDR_W]),
    .wdata(bank_wdata[9*WORD_W +: WORD_W]),
    .rdata(bank_rdata[9*WORD_W +: WORD_W]),
    .bist_en(bist_en[9]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(slice_fail[9])
  );

  // REFRESH AND PANEL
  refresh u_refresh (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .disp_on(disp_on),
    .hsw(hsw),
    .hbp(hbp),
    .hfp(hfp),
    .vsw(vsw),
    .vbp(vbp),
    .vfp(vfp),
    .hold(mem_hold),
    .rr_valid(rr_valid),
    .rr_addr(rr_addr),
    .rr_rvalid(rr_rvalid),
    .rr_rdata(rr_rdata),
    .bist_en(bist_en[11]),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_addr(bist_addr[LINE_ADDR_W-1:0]),
    .bist_wdata(bist_wdata[LINE_W-1:0]),
    .bist_rdata(buf_b_rdata),
    .pix_d(pix_d),
    .pix_hs(pix_hs),
    .pix_vs(pix_vs),
    .pix_de(pix_de),
    .pix_clk(pix_clk),
    .te(te)
  );

endmodule
