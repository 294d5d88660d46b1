`timescale 1ns / 1ps

module pix_fifo_tb;

  import ddic_pkg::*;

  localparam int MAX_ENTRIES = 1 << 17;

  // CLOCKS
  real          write_period = 20.0;
  real          read_period = 11.574;
  bit           write_stopped = 1'b0;
  logic         wclk = 1'b0;
  logic         rclk = 1'b0;

  initial begin
    #3.3;
    forever begin
      #(write_period / 2.0);
      if (!write_stopped) begin
        wclk = ~wclk;
      end
    end
  end

  initial begin
    forever begin
      #(read_period / 2.0);
      rclk = ~rclk;
    end
  end

  // DEVICE
  logic               wrst = 1'b1;
  logic               rrst = 1'b1;
  logic               wr_en = 1'b0;
  logic [ENTRY_W-1:0] wr_data = '0;
  logic [7:0]         overflow_count;
  logic               overflow_flag;
  logic               count_clear = 1'b0;
  logic               rd_valid;
  logic [ENTRY_W-1:0] rd_data;
  logic               rd_en = 1'b0;

  pix_fifo u_fifo (
    .wclk           (wclk),
    .wrst           (wrst),
    .wr_en          (wr_en),
    .wr_data        (wr_data),
    .overflow_count (overflow_count),
    .overflow_flag  (overflow_flag),
    .count_clear    (count_clear),
    .rclk           (rclk),
    .rrst           (rrst),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_en          (rd_en)
  );

  // WRITER
  // Every offered entry carries its number number in the data field.
  real                write_chance = 0.7;
  bit                 writing = 1'b0;
  int                 offered = 0;
  logic [ENTRY_W-1:0] sent [MAX_ENTRIES];
  realtime            sent_time [MAX_ENTRIES];

  function automatic logic [ENTRY_W-1:0] random_entry(int number);
    int choice;
    logic [1:0] kind;
    logic start;
    choice = $urandom_range(99);
    start = 1'b0;
    if (choice < 60) begin
      kind = KIND_PIX;
    end else if (choice < 72) begin
      kind = KIND_PIX;
      start = 1'b1;
    end else if (choice < 80) begin
      kind = KIND_END;
    end else if (choice < 90) begin
      kind = KIND_COLS;
    end else begin
      kind = KIND_ROWS;
    end
    if (number == 0) begin
      kind = KIND_COLS;
    end
    return {kind, start, 2'($urandom_range(2)), 48'(number)};
  endfunction

  initial begin
    forever begin
      @(posedge wclk);
      #1;
      wr_en = 1'b0;
      if (writing && !wrst && ($urandom_range(999) < int'(write_chance * 1000.0))) begin
        wr_en = 1'b1;
        wr_data = random_entry(offered);
        sent[offered] = wr_data;
        sent_time[offered] = $realtime;
        offered++;
      end
    end
  end

  // READER AND CHECKS
  real     read_chance = 0.9;
  int      popped = 0;
  int      last_number = -1;
  int      errors = 0;
  bit      count_gaps = 1'b1;
  int      gaps = 0;
  bit      after_reset = 1'b0;
  realtime reset_time = 0;
  realtime stale_until = 0;
  int      pops_since_reset = 0;
  logic [ENTRY_W-1:0] held_data;
  bit      held = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors < 12) begin
      $display("%0t: %s", $realtime, message);
    end
  endtask

  function automatic bit is_pass(logic [ENTRY_W-1:0] entry);
    return (entry[52:51] == KIND_COLS) || (entry[52:51] == KIND_ROWS)
           || ((entry[52:51] == KIND_PIX) && entry[50]);
  endfunction

  always @(posedge rclk) begin
    if (!rrst && rd_valid) begin
      if (held && (rd_data !== held_data)) begin
        fail("data changed while waiting");
      end
      held <= !rd_en;
      held_data <= rd_data;
    end else begin
      held <= 1'b0;
    end

    if (!rrst && rd_valid && rd_en) begin
      automatic int number = int'(rd_data[47:0]);
      popped <= popped + 1;
      pops_since_reset <= pops_since_reset + 1;
      if (number >= offered || rd_data !== sent[number]) begin
        fail($sformatf("entry %0d corrupted", number));
      end else if (number <= last_number) begin
        fail($sformatf("entry %0d after %0d", number, last_number));
      end else if (after_reset && ($realtime > stale_until) && (sent_time[number] < reset_time)) begin
        fail($sformatf("entry %0d written before the reset", number));
      end else if (number != last_number + 1) begin
        if (count_gaps) begin
          gaps <= gaps + number - last_number - 1;
        end else if (!after_reset || (sent_time[number] < reset_time)) begin
          fail($sformatf("entry %0d lost before %0d", last_number + 1, number));
        end
      end
      if (after_reset && (sent_time[number] > reset_time)) begin
        if (!is_pass(rd_data)) begin
          fail($sformatf("entry %0d after a reset is no window or start", number));
        end
        after_reset <= 1'b0;
      end
      last_number <= number;
    end
  end

  initial begin
    forever begin
      @(posedge rclk);
      #1;
      rd_en = ($urandom_range(999) < int'(read_chance * 1000.0));
    end
  end

  // RESETS
  task automatic mark_reset(bit write_side);
    reset_time = $realtime;
    stale_until = write_side ? $realtime + 8.0 * read_period + 3.0 * write_period : $realtime;
    after_reset = 1'b1;
    pops_since_reset = 0;
  endtask

  task automatic pulse_write_reset(int cycles);
    @(posedge wclk);
    #1;
    wrst = 1'b1;
    mark_reset(1'b1);
    repeat (cycles) @(posedge wclk);
    #1;
    wrst = 1'b0;
  endtask

  task automatic pulse_read_reset(int cycles);
    @(posedge rclk);
    #1;
    rrst = 1'b1;
    mark_reset(1'b0);
    repeat (cycles) @(posedge rclk);
    #1;
    rrst = 1'b0;
  endtask

  task automatic check_resumed(string label);
    if (pops_since_reset == 0) begin
      fail($sformatf("no entries after %s", label));
    end
  endtask

  // SEQUENCE
  initial begin
    int base_overflow;

    #400;
    @(posedge wclk);
    #1;
    wrst = 1'b0;
    @(posedge rclk);
    #1;
    rrst = 1'b0;
    #400;

    // Normal traffic, then a slow reader that overflows, then a drain
    wr_data = '0;
    writing = 1'b1;
    #20000;
    read_chance = 0.2;
    #4000;
    writing = 1'b0;
    read_chance = 1.0;
    #2000;
    if (popped + int'(overflow_count) != offered) begin
      fail($sformatf("%0d popped + %0d dropped != %0d offered", popped, overflow_count, offered));
    end
    gaps = gaps + offered - 1 - last_number;
    last_number = offered - 1;
    if (gaps != int'(overflow_count) || !overflow_flag || overflow_count == 0) begin
      fail($sformatf("%0d lost against overflow count %0d flag %0d", gaps, overflow_count, overflow_flag));
    end
    $display("overflow phase: %0d offered, %0d popped, %0d dropped", offered, popped, overflow_count);

    @(posedge wclk);
    #1;
    count_clear = 1'b1;
    @(posedge wclk);
    #1;
    count_clear = 1'b0;
    @(posedge wclk);
    if (overflow_count != 0 || overflow_flag) begin
      fail("overflow not cleared");
    end

    // Resets of each side alone in mid traffic
    count_gaps = 1'b0;
    read_chance = 0.9;
    writing = 1'b1;
    for (int round = 0; round < 120; round++) begin
      #($urandom_range(300, 3000));
      case ($urandom_range(2))
        0: pulse_write_reset($urandom_range(1, 12));
        1: pulse_read_reset($urandom_range(1, 12));
        default: begin
          fork
            pulse_write_reset($urandom_range(8, 12));
            pulse_read_reset($urandom_range(14, 20));
          join
        end
      endcase
      #2000;
      check_resumed($sformatf("reset round %0d", round));
    end

    // Core side reset while the link clock is stopped
    write_stopped = 1'b1;
    #500;
    pulse_read_reset(10);
    #3000;
    if (rd_valid) begin
      fail("entries offered while the handshake cannot finish");
    end
    write_stopped = 1'b0;
    #3000;
    check_resumed("reset with the link clock stopped");

    // Link clock faster than the core clock
    write_period = 9.0;
    read_period = 13.0;
    read_chance = 1.0;
    write_chance = 0.5;
    for (int round = 0; round < 40; round++) begin
      #($urandom_range(300, 3000));
      if ($urandom_range(1) == 0) begin
        pulse_write_reset($urandom_range(1, 12));
      end else begin
        pulse_read_reset($urandom_range(1, 12));
      end
      #2000;
      check_resumed($sformatf("fast link reset round %0d", round));
    end
    writing = 1'b0;
    #2000;

    $display("pix_fifo: %0d offered, %0d popped", offered, popped);
    if (errors == 0) begin
      $display("PIX_FIFO PASS");
    end else begin
      $display("PIX_FIFO FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
