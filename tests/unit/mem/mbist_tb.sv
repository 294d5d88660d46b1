`timescale 1ns / 1ps

module mbist_tb;
  import ddic_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic bist_clk;
  logic arb_clk;
  longint cycle = 0;

  always #5.787 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // BIST CONTROLLER
  logic        start = 1'b0;
  logic [11:0] sel;
  logic [10:0] addr_lo;
  logic [10:0] addr_hi;
  logic        busy;
  logic        done;
  logic [11:0] fail;
  logic        hold;
  logic [11:0] bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [10:0] bist_addr;
  logic [63:0] bist_wdata;
  logic        bist_check;
  logic [63:0] bist_expect;
  logic        bist_clear;
  logic [9:0]  slice_fail;
  logic [31:0] buf_a_rdata;
  logic [31:0] buf_b_rdata;

  cg_cell u_cg_bist (
    .clk     (clk),
    .en      (start | busy | hold | rst),
    .scan_en (scan_en),
    .gclk    (bist_clk)
  );

  mbist u_mbist (
    .clk         (bist_clk),
    .rst         (rst),
    .start       (start),
    .sel         (sel),
    .addr_lo     (addr_lo),
    .addr_hi     (addr_hi),
    .busy        (busy),
    .done        (done),
    .fail        (fail),
    .hold        (hold),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .slice_fail  (slice_fail),
    .buf_a_rdata (buf_a_rdata),
    .buf_b_rdata (buf_b_rdata)
  );

  // FUNCTIONAL TRAFFIC
  // Random bank and buffer traffic keeps running, so the wrapper checks see accesses next to
  // every BIST_EN edge unless hold keeps them away.
  logic         wq_valid;
  logic [14:0]  wq_addr;
  logic [63:0]  wq_data;
  logic         wq_ready;
  logic         mr_valid;
  logic [14:0]  mr_addr;
  logic         mr_ready;
  logic         rr_valid;
  logic [14:0]  rr_addr;
  logic         arb_busy;
  logic [9:0]   bank_men;
  logic [9:0]   bank_wen;
  logic [109:0] bank_addr;
  logic [639:0] bank_wdata;
  logic [639:0] bank_rdata;
  logic         line_write;
  logic         line_read;
  logic [8:0]   line_addr;
  int           refused_reads = 0;

  cg_cell u_cg_arb (
    .clk     (clk),
    .en      (arb_busy | rst),
    .scan_en (scan_en),
    .gclk    (arb_clk)
  );

  bank_arb u_arb (
    .clk         (arb_clk),
    .rst         (rst),
    .wq_valid    (wq_valid),
    .wq_addr     (wq_addr),
    .wq_data     (wq_data),
    .wq_ready    (wq_ready),
    .mr_valid    (mr_valid),
    .mr_addr     (mr_addr),
    .mr_ready    (mr_ready),
    .mr_rvalid   (),
    .mr_rdata    (),
    .rr_valid    (rr_valid),
    .rr_addr     (rr_addr),
    .rr_rvalid   (),
    .rr_rdata    (),
    .clear_start (1'b0),
    .clear_word  (64'd0),
    .clear_busy  (),
    .hold        (hold),
    .bank_men    (bank_men),
    .bank_wen    (bank_wen),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata),
    .busy        (arb_busy)
  );

  function automatic logic [14:0] any_block();
    int n;
    n = $urandom_range(BLOCKS_X * V_ACTIVE / 2 - 1);
    return {4'(n % BANKS), 11'(n / BANKS)};
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      wq_valid <= 1'b0;
      mr_valid <= 1'b0;
      rr_valid <= 1'b0;
      line_write <= 1'b0;
      line_read <= 1'b0;
    end else begin
      if (!wq_valid || wq_ready) begin
        wq_valid <= $urandom_range(99) < 40;
        wq_addr <= any_block();
        wq_data <= {$urandom, $urandom};
      end
      if (!mr_valid || mr_ready) begin
        mr_valid <= $urandom_range(99) < 20;
        mr_addr <= any_block();
      end
      rr_valid <= $urandom_range(99) < 20;
      rr_addr <= any_block();
      line_write <= $urandom_range(99) < 30;
      line_read <= $urandom_range(99) < 30;
      line_addr <= 9'($urandom);
    end
  end

  always @(posedge clk) begin
    if (rr_valid && hold) begin
      refused_reads++;
    end
  end

  // SRAMS
  for (genvar b = 0; b < BANKS; b++) begin : g_slice
    bank_slice #(.INDEX(b)) u_slice (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .men         (bank_men[b]),
      .wen         (bank_wen[b]),
      .addr        (bank_addr[b*11 +: 11]),
      .wdata       (bank_wdata[b*64 +: 64]),
      .rdata       (bank_rdata[b*64 +: 64]),
      .bist_en     (bist_en[b]),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (slice_fail[b])
    );
  end

  sram_line u_buf_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_men      (line_write & ~hold),
    .a_wen      (1'b1),
    .a_addr     (line_addr),
    .a_wdata    (32'(cycle)),
    .b_men      (line_read & ~hold),
    .b_ren      (1'b1),
    .b_addr     (line_addr),
    .b_rdata    (),
    .bist_en    (bist_en[10]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr[8:0]),
    .bist_wdata (bist_wdata[31:0]),
    .a_rdata    (buf_a_rdata)
  );

  sram_line u_buf_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_men      (line_read & ~hold),
    .a_wen      (1'b1),
    .a_addr     (~line_addr),
    .a_wdata    (~32'(cycle)),
    .b_men      (line_write & ~hold),
    .b_ren      (1'b1),
    .b_addr     (~line_addr),
    .b_rdata    (),
    .bist_en    (bist_en[11]),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr[8:0]),
    .bist_wdata (bist_wdata[31:0]),
    .a_rdata    (buf_b_rdata)
  );

  // MONITORS
  int errors = 0;
  int operations [12];
  longint hold_rise;
  longint hold_fall;
  longint first_enable;
  longint last_enable;
  longint first_switch;
  longint started;
  bit hold_last = 1'b0;
  logic [11:0] enable_seen = '0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int s = 0; s < 12; s++) begin
        if (bist_en[s] && bist_men) begin
          operations[s]++;
        end
      end
      if ($countones(bist_en) > 2 || (bist_en != '0 && (bist_en & ~(12'b11 << (2 * (u_mbist.pair)))) != '0)) begin
        $display("ERROR cycle %0d: BIST_EN %b is not within one pair", cycle, bist_en);
        errors++;
      end
      if (hold && !hold_last) begin
        hold_rise = cycle;
      end
      if (!hold && hold_last) begin
        hold_fall = cycle;
      end
      if (bist_en != '0) begin
        if (first_enable < 0) begin
          first_enable = cycle;
        end
        last_enable = cycle;
      end
      if (first_switch < 0 && enable_seen != '0 && bist_en != enable_seen) begin
        first_switch = cycle;
      end
      hold_last = hold;
      enable_seen = bist_en;
    end
  end

  // ACCESS NEXT TO BIST_EN
  // The same rule as the wrapper assertions, kept here as a counted check that also runs in reset.
  logic [11:0] sram_access;
  logic [11:0] access_last = '0;
  logic [11:0] enable_last = '0;
  int          access_errors = 0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sram_access[b] = bank_men[b] | (bist_en[b] & bist_men);
    end
    for (int s = BANKS; s < 12; s++) begin
      sram_access[s] = ((line_write | line_read) & ~hold) | (bist_en[s] & bist_men);
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < 12; s++) begin
      if (((bist_en[s] ^ enable_last[s]) & (sram_access[s] | access_last[s])) === 1'b1) begin
        if (access_errors < 20) begin
          $display("ERROR cycle %0d: SRAM %0d accessed next to a BIST_EN change (rst %0d)", cycle, s, rst);
        end
        access_errors++;
        errors++;
      end
    end
    access_last <= sram_access;
    enable_last <= bist_en;
  end

  // SEQUENCE
  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic bist(input string name, input logic [11:0] select, input int lo, input int hi, input logic [11:0] expected_fail,
                      input bit quiet = 1'b0);
    longint began;
    int line_hi;
    int expected;
    int count;
    for (int s = 0; s < 12; s++) begin
      operations[s] = 0;
    end
    hold_rise = -1;
    hold_fall = -1;
    first_enable = -1;
    last_enable = -1;
    first_switch = -1;
    sel = select;
    addr_lo = 11'(lo);
    addr_hi = 11'(hi);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    began = cycle;
    started = began;
    wait (done);
    run(3);
    if (busy || fail != expected_fail) begin
      $display("ERROR %s: busy %0d fail %b expected %b", name, busy, fail, expected_fail);
      errors++;
    end
    line_hi = hi > 511 ? 511 : hi;
    for (int s = 0; s < 12; s++) begin
      count = s < BANKS ? hi - lo + 1 : line_hi - lo + 1;
      expected = (select[s] && count > 0) ? 20 * count : 0;
      if (operations[s] != expected) begin
        $display("ERROR %s: SRAM %0d saw %0d operations, expected %0d", name, s, operations[s], expected);
        errors++;
      end
    end
    if (first_enable >= 0 && (first_enable != hold_rise + 2 || hold_fall != last_enable + 2)) begin
      $display("ERROR %s: hold %0d..%0d around BIST_EN %0d..%0d", name, hold_rise, hold_fall, first_enable, last_enable);
      errors++;
    end
    if (first_enable < 0 && hold_rise >= 0) begin
      $display("ERROR %s: hold without BIST", name);
      errors++;
    end
    if (!quiet) begin
      $display("%s: %0d cycles, fail %b, hold %0d..%0d, BIST_EN %0d..%0d", name, cycle - began, fail, hold_rise, hold_fall, first_enable, last_enable);
    end
  endtask

  // RESET DURING BIST
  // rst_n is held low for at least 800 ns, which is 70 core cycles.
  localparam int RESET_CYCLES = 70;

  task automatic reset_during(input string name, input logic [11:0] select, input int offset, input logic [11:0] short_fail);
    sel = select;
    addr_lo = 11'd0;
    addr_hi = 11'd2047;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (offset) @(negedge clk);
    rst = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    run(8);
    if (busy || done || fail != '0 || hold || bist_en != '0 || bist_men) begin
      $display("ERROR %s, reset at %0d: busy %0d done %0d fail %b hold %0d BIST_EN %b after reset",
               name, offset, busy, done, fail, hold, bist_en);
      errors++;
    end
    bist($sformatf("%s, new run after reset at %0d", name, offset), select, 0, 15, short_fail, 1'b1);
  endtask

  // The offsets cover the start, the first BIST_EN change and a few points inside the March.
  task automatic reset_sweep(input string name, input logic [11:0] select, input logic [11:0] full_fail,
                             input logic [11:0] short_fail);
    int switch_at;
    int offsets [$];
    int errors_before;
    int latest;

    bist({name, ", full range"}, select, 0, 2047, full_fail);
    run(100);
    switch_at = int'(first_switch - started);
    for (int offset = 0; offset <= 24; offset++) begin
      offsets.push_back(offset);
    end
    for (int offset = switch_at - 6; offset <= switch_at + 6; offset++) begin
      offsets.push_back(offset);
    end
    offsets.push_back(101);
    offsets.push_back(1009);
    offsets.push_back(5003);
    if (switch_at > 20011) begin
      offsets.push_back(20011);
      offsets.push_back(2 * switch_at + 3);
    end

    errors_before = errors;
    latest = 0;
    foreach (offsets[index]) begin
      reset_during(name, select, offsets[index], short_fail);
      run(20);
      latest = offsets[index] > latest ? offsets[index] : latest;
    end
    $display("%s: %0d resets at offsets 0 to %0d, first BIST_EN change at %0d, %0d errors",
             name, offsets.size(), latest, switch_at, errors - errors_before);
  endtask

`ifdef STUCK_CELLS
  localparam logic [11:0] FULL_FAIL = 12'b1101_0100_1000;
  localparam logic [11:0] PART_FAIL = 12'b1000_0000_1000;
  localparam logic [11:0] SHORT_FAIL = 12'b1000_0000_1000;
`else
  localparam logic [11:0] FULL_FAIL = 12'd0;
  localparam logic [11:0] PART_FAIL = 12'd0;
  localparam logic [11:0] SHORT_FAIL = 12'd0;
`endif

  initial begin
`ifdef STUCK_CELLS
    g_slice[3].u_slice.u_bank.u_sram.stuck_addr = 5;
    g_slice[3].u_slice.u_bank.u_sram.stuck_bit = 17;
    g_slice[3].u_slice.u_bank.u_sram.stuck_value = 1'b1;
    g_slice[6].u_slice.u_bank.u_sram.stuck_addr = 1500;
    g_slice[6].u_slice.u_bank.u_sram.stuck_bit = 2;
    g_slice[6].u_slice.u_bank.u_sram.stuck_value = 1'b1;
    g_slice[8].u_slice.u_bank.u_sram.stuck_addr = 2047;
    g_slice[8].u_slice.u_bank.u_sram.stuck_bit = 63;
    g_slice[8].u_slice.u_bank.u_sram.stuck_value = 1'b0;
    u_buf_a.u_sram.stuck_addr = 511;
    u_buf_a.u_sram.stuck_bit = 0;
    u_buf_a.u_sram.stuck_value = 1'b1;
    u_buf_b.u_sram.stuck_addr = 7;
    u_buf_b.u_sram.stuck_bit = 30;
    u_buf_b.u_sram.stuck_value = 1'b0;
`endif
    run(10);
    rst = 1'b0;
    run(200);

    bist("full range, all SRAMs", 12'hFFF, 0, 2047, FULL_FAIL);
    run(500);
    bist("banks 3 and 6 and buffer B, 0 to 600", 12'h848, 0, 600, PART_FAIL);
    run(500);
    bist("banks 3 and 6, 6 to 1499", 12'h048, 6, 1499, 12'd0);
    run(100);
    bist("nothing selected", 12'h000, 0, 2047, 12'd0);
    run(100);
    bist("buffers only, 600 to 700", 12'hC00, 600, 700, 12'd0);
    run(100);
    bist("empty range", 12'hFFF, 9, 8, 12'd0);
    run(100);

    reset_sweep("reset during BIST, banks", 12'h3FF, FULL_FAIL & 12'h3FF, SHORT_FAIL & 12'h3FF);
    run(100);
    reset_sweep("reset during BIST, buffers", 12'hC00, FULL_FAIL & 12'hC00, SHORT_FAIL & 12'hC00);
    run(100);
    bist("all SRAMs after the resets", 12'hFFF, 0, 2047, FULL_FAIL);
    run(100);

    $display("refresh requests refused under hold %0d", refused_reads);
    if (errors == 0) begin
      $display("MBIST PASS");
    end else begin
      $display("MBIST FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
