`timescale 1ns / 1ps

module ring_tb;

  // CLOCKS AND RESETS
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_n = 1'b0;
  bit   link_clk_on = 1'b1;

  always #50 ring_clk = ~ring_clk;
  always #5.787 core_clk = ~core_clk;

  // The link clock stops low, as a bridge stops it between bursts.
  initial begin
    #3.1;
    forever begin
      #10;
      if (link_clk_on || link_clk) begin
        link_clk = ~link_clk;
      end
    end
  end

  logic ring_rst;
  logic core_rst;
  logic link_rst;
  logic ctrl_link_rst;
  logic ctrl_core_rst;
  logic other_core_rst = 1'b0;
  logic other_link_rst = 1'b0;

  rst_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_req   (1'b0),
    .test_mode (1'b0),
    .rst_n_pad (rst_n),
    .rst       (ring_rst)
  );

  rst_sync u_rst_core (
    .clk       (core_clk),
    .rst_req   (ctrl_core_rst | other_core_rst),
    .test_mode (1'b0),
    .rst_n_pad (rst_n),
    .rst       (core_rst)
  );

  rst_sync u_rst_link (
    .clk       (link_clk),
    .rst_req   (ctrl_link_rst | other_link_rst),
    .test_mode (1'b0),
    .rst_n_pad (rst_n),
    .rst       (link_rst)
  );

  // DEVICE
  logic         ring_frame = 1'b0;
  logic         ring_in = 1'b0;
  logic         ring_out;
  logic [124:0] core_cfg;
  logic [14:0]  core_status = 15'h1234;
  logic [0:0]   link_cfg;
  logic [40:0]  link_status = 41'h1_55_44_33_22_11;

  ring u_ring (
    .clk           (ring_clk),
    .rst           (ring_rst),
    .scan_en       (1'b0),
    .ring_frame    (ring_frame),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .ctrl_link_rst (ctrl_link_rst),
    .ctrl_core_rst (ctrl_core_rst),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .core_cfg      (core_cfg),
    .core_status   (core_status),
    .link_clk      (link_clk),
    .link_rst      (link_rst),
    .link_cfg      (link_cfg),
    .link_status   (link_status)
  );

  // PULSE COUNTS
  int clear_pulses = 0;
  int bist_pulses = 0;
  int count_clear_pulses = 0;
  int ring_edges = 0;
  int gated_edges = 0;

  always @(posedge core_clk) begin
    if (core_cfg[123]) begin
      clear_pulses <= clear_pulses + 1;
    end
    if (core_cfg[124]) begin
      bist_pulses <= bist_pulses + 1;
    end
  end

  always @(posedge link_clk) begin
    if (link_cfg[0]) begin
      count_clear_pulses <= count_clear_pulses + 1;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
  end

  // LINK COUNTERS
  // Off until the stopped-clock cases, because the earlier checks hold link_status fixed.
  bit count_model = 1'b0;

  localparam logic [40:0] BURST_COUNTS = 41'h0_01_01_01_01_01;   // each counter steps by one

  always @(posedge link_clk) begin
    if (count_model && link_cfg[0]) begin
      link_status <= '0;
    end
  end

  always @(posedge u_ring.gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  // HOST
  int          errors = 0;
  logic [23:0] last_response = 24'd0;
  bit          response_known = 1'b1;
  string       step = "";

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("%0t: %s%s", $realtime, step, message);
    end
  endtask

  // A frame of any length; the response to the last executed frame comes back on ring_out.
  task automatic frame(input logic [1:0] op, input logic [5:0] address, input logic [15:0] data,
                       input int length);
    logic [23:0] bits;
    logic [23:0] got;
    bits = {op, address, data};
    got = '0;
    @(negedge ring_clk);
    ring_frame = 1'b1;
    for (int index = 0; index < length; index++) begin
      ring_in = (index < 24) ? bits[23 - index] : 1'b1;
      @(posedge ring_clk);
      #5;
      if (index < 24) begin
        got[23 - index] = ring_out;
      end
      @(negedge ring_clk);
    end
    ring_frame = 1'b0;
    ring_in = 1'b0;
    if (length >= 24 && response_known && got !== last_response) begin
      fail($sformatf("response %06x, expected %06x", got, last_response));
    end
    if (length == 24 && op != 2'b11) begin
      last_response = {op, address, (op == 2'b00) ? 16'd0 : data};
      response_known = 1'b1;
    end
    repeat (2) @(posedge ring_clk);
    #5;
    if (ring_out !== 1'b0) begin
      fail("ring_out not low between frames");
    end
    repeat ($urandom_range(0, 3)) @(posedge ring_clk);
  endtask

  task automatic write_register(input logic [5:0] address, input logic [15:0] data);
    frame(2'b01, address, data, 24);
  endtask

  task automatic check_register(input logic [5:0] address, input logic [15:0] expected);
    frame(2'b00, address, 16'd0, 24);
    last_response[15:0] = expected;
    frame(2'b11, 6'd0, 16'd0, 24);
  endtask

  // Reads back to back, each value checked in the response of the next frame
  // The closing frame reads ID, so a wrong value is not reported again by the next frame.
  task automatic check_link_registers(input logic [5:0] addresses [$], input logic [40:0] counts);
    foreach (addresses[index]) begin
      frame(2'b00, addresses[index], 16'd0, 24);
      last_response[15:0] = link_register(addresses[index], counts);
    end
    frame(2'b00, 6'h00, 16'd0, 24);
    last_response[15:0] = 16'hD51C;
  endtask

  function automatic logic [15:0] link_register(input logic [5:0] address,
                                                 input logic [40:0] counts);
    case (address)
      6'h18:   return {14'd0, core_status[0], counts[40]};
      6'h19:   return {8'd0, counts[7:0]};
      6'h1A:   return {8'd0, counts[15:8]};
      6'h1B:   return {8'd0, counts[23:16]};
      6'h1C:   return {8'd0, counts[31:24]};
      6'h1D:   return {8'd0, counts[39:32]};
      default: return 16'd0;
    endcase
  endfunction

  // LINK CLOCK
  // The count changes on a link_clk edge, as a counter flop would.
  task automatic count_burst();
    @(posedge link_clk);
    link_status <= (link_status + BURST_COUNTS) | {1'b1, 40'd0};
  endtask

  task automatic stop_link_clk(input int cycles);
    repeat (cycles) @(posedge link_clk);
    link_clk_on = 1'b0;
    @(negedge link_clk);
  endtask

  // CORE VIEW
  function automatic logic [124:0] core_word(input logic [15:0] values [6'h20]);
    return {2'b00, values[6'h12][10:0], values[6'h11][10:0], values[6'h10][11:0],
            values[6'h0A][7:0], values[6'h09], values[6'h08], values[6'h07][7:0], values[6'h06][7:0],
            values[6'h05][7:0], values[6'h04][7:0], values[6'h03][7:0], values[6'h02][7:0],
            values[6'h01][0]};
  endfunction

  task automatic check_core(input logic [124:0] expected, input string label);
    #2000;
    if (core_cfg !== expected) begin
      fail($sformatf("%s: core word %h, expected %h", label, core_cfg, expected));
    end
  endtask

  localparam logic [124:0] CORE_RESET_WORD = {
    2'b00, 11'd2047, 11'd0, 12'hFFF, 24'd0, 16'd256,
    8'd5, 8'd6, 8'd2, 8'd20, 8'd30, 8'd10, 1'b0
  };

  // SEQUENCE
  logic [5:0] link_addresses [$] = '{6'h18, 6'h19, 6'h1A, 6'h1B, 6'h1C, 6'h1D};

  logic [15:0] reset_values [6'h20];
  logic [15:0] mask [6'h20];
  logic [15:0] values [6'h20];
  int          pulses;

  initial begin
    for (int address = 0; address < 32; address++) begin
      reset_values[address] = 16'd0;
      mask[address] = 16'd0;
    end
    reset_values[6'h02] = 16'd10;
    reset_values[6'h03] = 16'd30;
    reset_values[6'h04] = 16'd20;
    reset_values[6'h05] = 16'd2;
    reset_values[6'h06] = 16'd6;
    reset_values[6'h07] = 16'd5;
    reset_values[6'h08] = 16'd256;
    reset_values[6'h10] = 16'hFFF;
    reset_values[6'h12] = 16'd2047;
    mask[6'h01] = 16'h0007;
    for (int address = 2; address <= 7; address++) begin
      mask[address] = 16'h00FF;
    end
    mask[6'h08] = 16'hFFFF;
    mask[6'h09] = 16'hFFFF;
    mask[6'h0A] = 16'h00FF;
    mask[6'h10] = 16'h0FFF;
    mask[6'h11] = 16'h07FF;
    mask[6'h12] = 16'h07FF;
    values = reset_values;

    #1000;
    rst_n = 1'b1;
    #2000;

    // Reset values, status copies and unlisted addresses
    check_register(6'h00, 16'hD51C);
    for (int address = 1; address < 64; address++) begin
      logic [15:0] expected;
      expected = (address < 32) ? reset_values[address] : 16'd0;
      case (address)
        6'h14: expected = {core_status[14:3], 1'b0, core_status[2] && core_status[14:3] == 0,
                           core_status[2], core_status[1]};
        6'h18: expected = {14'd0, core_status[0], link_status[40]};
        6'h19: expected = {8'd0, link_status[7:0]};
        6'h1A: expected = {8'd0, link_status[15:8]};
        6'h1B: expected = {8'd0, link_status[23:16]};
        6'h1C: expected = {8'd0, link_status[31:24]};
        6'h1D: expected = {8'd0, link_status[39:32]};
        default: ;
      endcase
      check_register(6'(address), expected);
    end
    check_core(core_word(values), "after reset");

    // Writes and read back, every address
    for (int round = 0; round < 3; round++) begin
      for (int address = 0; address < 64; address++) begin
        logic [15:0] data;
        data = 16'($urandom);
        if (address == 6'h01) begin
          data = data & 16'hFFF9;
        end
        if (address == 6'h0B || address == 6'h13) begin
          data = data & 16'hFFFC;
        end
        write_register(6'(address), data);
        if (address < 32 && mask[address] != 0) begin
          values[address] = data & mask[address];
        end
      end
      for (int address = 1; address < 19; address++) begin
        if (mask[address] != 0) begin
          check_register(6'(address), values[address]);
        end
      end
      check_core(core_word(values), $sformatf("write round %0d", round));
    end

    // Commands arrive once each as one-cycle pulses
    write_register(6'h0B, 16'h0001);
    write_register(6'h13, 16'h0001);
    write_register(6'h0B, 16'h0002);
    write_register(6'h0B, 16'h0003);
    #3000;
    if (clear_pulses != 2 || bist_pulses != 1 || count_clear_pulses != 2) begin
      fail($sformatf("pulses: clear %0d bist %0d counter clear %0d", clear_pulses, bist_pulses,
                     count_clear_pulses));
    end

    // Frames of the wrong length are ignored
    write_register(6'h02, 16'h0011);
    values[6'h02] = 16'h0011;
    frame(2'b01, 6'h02, 16'h0022, 23);
    frame(2'b01, 6'h02, 16'h0033, 25);
    frame(2'b01, 6'h02, 16'h0044, 1);
    check_register(6'h02, 16'h0011);

    // Core reset alone keeps the programmed word once it ends, and a command waits for it
    core_status = 15'h7FF4;
    write_register(6'h01, 16'h0005);
    values[6'h01] = 16'h0005;
    #2000;
    if (!core_rst) begin
      fail("core not in reset");
    end
    check_register(6'h18, {12'd0, 1'b1, 1'b0, 1'b0, link_status[40]});
    write_register(6'h0B, 16'h0001);
    check_register(6'h18, {12'd0, 1'b1, 1'b0, 1'b1, link_status[40]});
    if (core_cfg !== CORE_RESET_WORD) begin
      fail("core word not at its reset value during the core reset");
    end
    write_register(6'h01, 16'h0001);
    values[6'h01] = 16'h0001;
    check_core(core_word(values), "after core reset");
    if (clear_pulses != 3) begin
      fail("clear command written during the core reset was not delivered");
    end
    check_register(6'h18, {12'd0, 1'b0, 1'b0, core_status[0], link_status[40]});

    // Link reset alone
    link_status = 41'h0_01_02_03_04_05;
    write_register(6'h01, 16'h0003);
    #2000;
    check_register(6'h18, {12'd0, 1'b0, 1'b1, core_status[0], link_status[40]});
    write_register(6'h0B, 16'h0002);
    write_register(6'h01, 16'h0001);
    #2000;
    if (count_clear_pulses != 3) begin
      fail("counter clear written during the link reset was not delivered");
    end
    check_register(6'h1B, 16'h0003);

    // Domain resets from outside the ring
    other_core_rst = 1'b1;
    #3000;
    if (core_cfg !== CORE_RESET_WORD) begin
      fail("core word not at its reset value during an outside core reset");
    end
    other_core_rst = 1'b0;
    check_core(core_word(values), "after outside core reset");
    other_link_rst = 1'b1;
    write_register(6'h0B, 16'h0002);
    #3000;
    other_link_rst = 1'b0;
    #3000;
    if (count_clear_pulses != 4) begin
      fail("counter clear written during an outside link reset was not delivered");
    end

    // Ring reset frame: registers to their reset values, the core word sent again
    frame(2'b10, 6'h00, 16'h1234, 24);
    values = reset_values;
    for (int address = 1; address < 19; address++) begin
      if (mask[address] != 0) begin
        check_register(6'(address), values[address]);
      end
    end
    check_core(core_word(values), "after ring reset frame");

    // Frames are ignored while the ring is in reset
    response_known = 1'b0;
    fork
      begin
        #150;
        rst_n = 1'b0;
        #1200;
        rst_n = 1'b1;
      end
      write_register(6'h03, 16'h0077);
    join
    last_response = 24'd0;
    response_known = 1'b1;
    #1000;
    check_register(6'h03, 16'd30);

    // A frame whose first bit comes on the first edge out of reset is taken
    @(posedge ring_clk);
    rst_n = 1'b0;
    #1000;
    @(posedge ring_clk);
    #20;
    rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    last_response = 24'd0;
    check_register(6'h00, 16'hD51C);

    // Counts and a counter clear with link_clk running
    step = "link_clk running: ";
    count_model = 1'b1;
    pulses = count_clear_pulses;
    write_register(6'h0B, 16'h0002);
    check_link_registers(link_addresses, 41'd0);
    if (count_clear_pulses != pulses + 1) begin
      fail("counter clear not delivered once");
    end
    count_burst();
    repeat (8) @(posedge link_clk);
    #600;
    check_link_registers('{6'h19, 6'h1B, 6'h1D}, link_status);
    check_link_registers('{6'h18, 6'h1A, 6'h1C}, link_status);
    pulses = count_clear_pulses;
    write_register(6'h0B, 16'h0002);
    check_link_registers(link_addresses, 41'd0);
    if (count_clear_pulses != pulses + 1) begin
      fail("counter clear not delivered once");
    end

    // link_clk stops 8 cycles after the last count of a burst
    for (int trial = 0; trial < 24; trial++) begin
      logic [40:0] counts;
      int          trial_errors [3];
      trial_errors[0] = errors;
      step = $sformatf("trial %0d, counts of a burst: ", trial);
      repeat (trial) @(posedge link_clk);
      count_burst();
      stop_link_clk(8);
      counts = link_status;
      #600;
      if (trial % 2 == 0) begin
        check_link_registers('{6'h19, 6'h1B, 6'h1D}, counts);
      end else begin
        check_link_registers('{6'h18, 6'h1A, 6'h1C}, counts);
      end

      // Counter clear while link_clk is stopped
      trial_errors[1] = errors;
      step = $sformatf("trial %0d, clear while stopped: ", trial);
      pulses = count_clear_pulses;
      write_register(6'h0B, 16'h0002);
      check_link_registers(link_addresses, 41'd0);

      // The first read ends shortly after the restart, while the clear is still on its way.
      trial_errors[2] = errors;
      step = $sformatf("trial %0d, restart: ", trial);
      @(negedge ring_clk);
      fork
        begin
          #(2500 - 70 * (trial % 12));
          link_clk_on = 1'b1;
          repeat (16) @(posedge link_clk);
          if (count_clear_pulses != pulses + 1) begin
            fail("counter clear not delivered within 16 link cycles of the restart");
          end
        end
        check_link_registers(link_addresses, 41'd0);
      join
      if (count_clear_pulses != pulses + 1) begin
        fail("counter clear not delivered once");
      end
      if (errors != trial_errors[0]) begin
        $display("link_clk stopped, trial %0d: errors %0d in the counts, %0d in the clear, %0d %s",
                 trial, trial_errors[1] - trial_errors[0], trial_errors[2] - trial_errors[1],
                 errors - trial_errors[2], "at the restart");
      end
    end
    step = "";

    $display("ring: clock enabled on %0d of %0d edges", gated_edges, ring_edges);
    if (errors == 0) begin
      $display("RING PASS");
    end else begin
      $display("RING FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
