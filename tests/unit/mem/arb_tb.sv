`timescale 1ns / 1ps

module arb_tb;
  import ddic_pkg::*;

  localparam int BLOCKS = BLOCKS_X * V_ACTIVE / 2;
  localparam int HOT = 12;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic arb_clk;
  longint cycle = 0;

  always #5.787 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic         wq_valid;
  logic [14:0]  wq_addr;
  logic [63:0]  wq_data;
  logic         wq_ready;
  logic         mr_valid;
  logic [14:0]  mr_addr;
  logic         mr_ready;
  logic         mr_rvalid;
  logic [63:0]  mr_rdata;
  logic         rr_valid;
  logic [14:0]  rr_addr;
  logic         rr_rvalid;
  logic [63:0]  rr_rdata;
  logic         clear_start;
  logic [63:0]  clear_word;
  logic         clear_busy;
  logic         hold;
  logic [9:0]   bank_men;
  logic [9:0]   bank_wen;
  logic [109:0] bank_addr;
  logic [639:0] bank_wdata;
  logic [639:0] bank_rdata;
  logic         busy;

  cg_cell u_cg_arb (
    .clk     (clk),
    .en      (busy | rst),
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
    .mr_rvalid   (mr_rvalid),
    .mr_rdata    (mr_rdata),
    .rr_valid    (rr_valid),
    .rr_addr     (rr_addr),
    .rr_rvalid   (rr_rvalid),
    .rr_rdata    (rr_rdata),
    .clear_start (clear_start),
    .clear_word  (clear_word),
    .clear_busy  (clear_busy),
    .hold        (hold),
    .bank_men    (bank_men),
    .bank_wen    (bank_wen),
    .bank_addr   (bank_addr),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata),
    .busy        (busy)
  );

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
      .bist_en     (1'b0),
      .bist_men    (1'b0),
      .bist_wen    (1'b0),
      .bist_addr   (11'd0),
      .bist_wdata  (64'd0),
      .bist_check  (1'b0),
      .bist_expect (64'd0),
      .bist_clear  (1'b0),
      .bist_fail   ()
    );
  end

  // STIMULUS CONTROL
  int write_rate = 0;
  int merge_rate = 0;
  int refresh_rate = 0;
  int hold_rate = 0;
  bit hot_only = 1'b0;
  bit readback = 1'b0;
  int readback_index = 0;
  logic [14:0] hot [HOT];

  function automatic logic [14:0] block_addr(input int n);
    return {4'(n % BANKS), 11'(n / BANKS)};
  endfunction

  function automatic logic [14:0] pick();
    if (hot_only) begin
      return hot[$urandom_range(HOT - 1)];
    end
    return block_addr($urandom_range(BLOCKS - 1));
  endfunction

  // SOURCES
  // Every request comes from a flop, as in the core.
  always @(posedge clk) begin
    if (rst) begin
      wq_valid <= 1'b0;
      mr_valid <= 1'b0;
      rr_valid <= 1'b0;
      hold <= 1'b0;
    end else begin
      if (!wq_valid || wq_ready) begin
        wq_valid <= $urandom_range(99) < write_rate;
        wq_addr <= pick();
        wq_data <= {$urandom, $urandom};
      end
      if (readback) begin
        if (!mr_valid || mr_ready) begin
          mr_valid <= readback_index < BLOCKS;
          mr_addr <= block_addr(readback_index);
          readback_index <= readback_index + 1;
        end
      end else if (!mr_valid || mr_ready) begin
        mr_valid <= $urandom_range(99) < merge_rate;
        mr_addr <= pick();
      end
      rr_valid <= $urandom_range(99) < refresh_rate;
      rr_addr <= pick();
      if (hold) begin
        hold <= $urandom_range(99) < 90;
      end else begin
        hold <= $urandom_range(999) < hold_rate;
      end
    end
  end

  // REFERENCE
  // A read returns the newest word accepted into the queue before its grant cycle. Memory clear
  // writes are taken from the bank ports because they bypass the queue.
  logic [63:0] ref_mem [1 << 15];
  logic [63:0] rr_expect [$];
  logic [63:0] mr_expect [$];
  longint      rr_due [$];
  longint      mr_due [$];
  int errors = 0;
  int reads_checked = 0;
  int forwarded = 0;
  int forwarded_multi = 0;
  int same_cycle = 0;
  int clear_writes = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (rr_valid && !hold) begin
        rr_expect.push_back(ref_mem[rr_addr]);
        rr_due.push_back(cycle + 3);
        if (wq_valid && wq_ready && wq_addr == rr_addr) begin
          same_cycle++;
        end
      end
      if (mr_valid && mr_ready) begin
        mr_expect.push_back(ref_mem[mr_addr]);
        mr_due.push_back(cycle + 3);
      end
      for (int p = 0; p < 2; p++) begin
        if (u_arb.read_go[p] && u_arb.hit[p]) begin
          forwarded++;
          if ($countones(u_arb.match[p]) > 1) begin
            forwarded_multi++;
          end
        end
      end
      if (wq_valid && wq_ready) begin
        ref_mem[wq_addr] <= wq_data;
      end
      if (u_arb.clear_busy && !(u_arb.count != 0)) begin
        for (int b = 0; b < BANKS; b++) begin
          if (bank_men[b] && bank_wen[b]) begin
            ref_mem[{4'(b), bank_addr[b*11 +: 11]}] <= bank_wdata[b*64 +: 64];
            clear_writes++;
          end
        end
      end
      if (rr_rvalid) begin
        if (rr_expect.size() == 0) begin
          $display("ERROR cycle %0d: refresh data without request", cycle);
          errors++;
        end else begin
          if (rr_due[0] != cycle || rr_expect[0] != rr_rdata) begin
            $display("ERROR cycle %0d: refresh read due %0d got %h expected %h", cycle, rr_due[0], rr_rdata, rr_expect[0]);
            errors++;
          end
          void'(rr_expect.pop_front());
          void'(rr_due.pop_front());
          reads_checked++;
        end
      end else if (rr_due.size() != 0 && rr_due[0] <= cycle) begin
        $display("ERROR cycle %0d: refresh data missing", cycle);
        errors++;
        void'(rr_expect.pop_front());
        void'(rr_due.pop_front());
      end
      if (mr_rvalid) begin
        if (mr_expect.size() == 0) begin
          $display("ERROR cycle %0d: merge data without request", cycle);
          errors++;
        end else begin
          if (mr_due[0] != cycle || mr_expect[0] != mr_rdata) begin
            $display("ERROR cycle %0d: merge read due %0d got %h expected %h", cycle, mr_due[0], mr_rdata, mr_expect[0]);
            errors++;
          end
          void'(mr_expect.pop_front());
          void'(mr_due.pop_front());
          reads_checked++;
        end
      end
    end
  end

  // BANK ACCESS COUNT
  int bank_accesses = 0;
  int hold_cycles = 0;

  always @(posedge clk) begin
    if (!rst) begin
      bank_accesses <= bank_accesses + $countones(bank_men);
      if (hold) begin
        hold_cycles <= hold_cycles + 1;
      end
    end
  end

  // WRITE REGISTER LOADS
  int refill_behind = 0;                          // from the slot behind a leaving head
  int refill_empty = 0;                           // an entry accepted into an empty queue
  int refill_passing = 0;                         // an entry accepted as the last queued write leaves

  always @(posedge clk) begin
    if (!rst) begin
      if (u_arb.refill_slot) begin
        refill_behind <= refill_behind + 1;
      end
      if (u_arb.refill_new && u_arb.count == 0) begin
        refill_empty <= refill_empty + 1;
      end
      if (u_arb.refill_new && u_arb.count != 0) begin
        refill_passing <= refill_passing + 1;
      end
    end
  end

  // SEQUENCE
  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic settle();
    write_rate = 0;
    merge_rate = 0;
    refresh_rate = 0;
    hold_rate = 0;
    wait (!hold);
    run(2);
    wait (!busy && !wq_valid && !mr_valid && !rr_valid);
    run(4);
  endtask

  task automatic read_back(input string name);
    int errors_before;
    errors_before = errors;
    readback_index = 0;
    readback = 1'b1;
    wait (readback_index > BLOCKS);
    readback = 1'b0;
    settle();
    $display("%s: read back %0d blocks, %0d errors", name, BLOCKS, errors - errors_before);
  endtask

  longint clear_begin;
  longint clear_end;
  int wq_taken_in_clear = 0;

  always @(posedge clk) begin
    if (clear_busy && wq_valid && wq_ready) begin
      wq_taken_in_clear++;
    end
  end

  initial begin
    clear_start = 1'b0;
    clear_word = 64'h0123_4567_89AB_CDEF;
    for (int i = 0; i < HOT; i++) begin
      hot[i] = {4'(i % 3), 11'(i * 7 % 5)};
    end
    run(10);
    rst = 1'b0;
    run(5);

    // Memory clear with refresh reads and blocked writes
    refresh_rate = 3;
    write_rate = 50;
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    clear_begin = cycle;
    wait (!clear_busy);
    clear_end = cycle;
    settle();
    $display("clear: %0d cycles, %0d clear writes, %0d writes accepted while busy", clear_end - clear_begin, clear_writes, wq_taken_in_clear);
    if (clear_writes != BLOCKS || wq_taken_in_clear != 0) begin
      errors++;
    end
    read_back("after clear");

    // Hot blocks, every source busy, hold episodes
    hot_only = 1'b1;
    write_rate = 70;
    merge_rate = 50;
    refresh_rate = 30;
    hold_rate = 5;
    run(200000);
    settle();

    // Whole frame, lighter traffic
    hot_only = 1'b0;
    write_rate = 60;
    merge_rate = 30;
    refresh_rate = 10;
    hold_rate = 2;
    run(100000);
    settle();
    read_back("after traffic");

    // Clear arriving with a full queue
    hot_only = 1'b1;
    write_rate = 100;
    refresh_rate = 50;
    run(50);
    clear_word = 64'h0FED_CBA9_8765_4321;
    clear_writes = 0;
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    wait (!clear_busy);
    settle();
    read_back("after second clear");
    if (clear_writes != BLOCKS) begin
      errors++;
    end

    $display("reads checked %0d, forwarded %0d (from two or more queued writes %0d), write and read of one block in one cycle %0d", reads_checked, forwarded, forwarded_multi, same_cycle);
    $display("bank accesses %0d, hold cycles %0d", bank_accesses, hold_cycles);
    $display("write register loads: %0d behind the head, %0d into an empty queue, %0d as the last write leaves", refill_behind, refill_empty, refill_passing);
    if (refill_behind == 0 || refill_empty == 0 || refill_passing == 0) begin
      errors++;
    end
    if (rr_expect.size() != 0 || mr_expect.size() != 0) begin
      errors++;
    end
    if (errors == 0) begin
      $display("ARB PASS");
    end else begin
      $display("ARB FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
