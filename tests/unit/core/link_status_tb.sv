`timescale 1ns / 1ps

module link_status_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   link_clk_on = 1'b1;

  initial begin
    #1.3;
    forever #5.787 core_clk = ~core_clk;
  end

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

  initial begin
    #7.7;
    forever #50 ring_clk = ~ring_clk;
  end

  // CHIP
  logic        rst_n = 1'b0;
  logic [15:0] link_d = '0;
  logic        link_valid = 1'b0;
  logic        ring_frame = 1'b0;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic        te;
  logic [23:0] pix_d;
  logic        pix_hs;
  logic        pix_vs;
  logic        pix_de;
  logic        pix_clk;
  logic [1:0]  scan_out;

  ddic dut (
    .link_d     (link_d),
    .link_clk   (link_clk),
    .link_valid (link_valid),
    .te         (te),
    .pix_d      (pix_d),
    .pix_hs     (pix_hs),
    .pix_vs     (pix_vs),
    .pix_de     (pix_de),
    .pix_clk    (pix_clk),
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_frame (ring_frame),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  // HOST
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("%0t: %s", $realtime, message);
  endtask

  // Pins change 10 ns after the rising edge, and ring_out is sampled 90 ns after it.
  task automatic ring_frame_io(input logic [23:0] bits, output logic [23:0] response);
    @(posedge ring_clk);
    #10;
    ring_frame = 1'b1;
    ring_in = bits[23];
    for (int index = 23; index >= 0; index--) begin
      @(posedge ring_clk);
      #10;
      if (index > 0) begin
        ring_in = bits[index - 1];
      end else begin
        ring_frame = 1'b0;
        ring_in = 1'b0;
      end
      #80;
      response[index] = ring_out;
    end
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic write_register(input logic [5:0] address, input logic [15:0] data);
    logic [23:0] response;
    ring_frame_io({2'b01, address, data}, response);
  endtask

  // The read is executed at the end of its own frame and returned in the next one, which reads ID.
  task automatic read_register(input logic [5:0] address, output logic [15:0] value);
    logic [23:0] response;
    ring_frame_io({2'b00, address, 16'd0}, response);
    ring_frame_io({2'b00, 6'h00, 16'd0}, response);
    if (response[23:16] != {2'b00, address}) begin
      fail($sformatf("response %06x to a read of %02x", response, address));
    end
    value = response[15:0];
  endtask

  // LINK
  // One cycle carries four bytes, the low nibbles from the rising edge and the high ones from
  // the falling edge.
  task automatic send_cycle(input logic [7:0] bytes [4]);
    @(posedge link_clk);
    #2;
    link_valid = 1'b1;
    link_d = {bytes[3][3:0], bytes[2][3:0], bytes[1][3:0], bytes[0][3:0]};
    @(negedge link_clk);
    #2;
    link_d = {bytes[3][7:4], bytes[2][7:4], bytes[1][7:4], bytes[0][7:4]};
    @(posedge link_clk);
    #2;
    link_valid = 1'b0;
    link_d = '0;
  endtask

  // SEQUENCE
  localparam int BURSTS = 8;

  logic [15:0] value;
  logic [7:0]  eotp [4];

  initial begin
    // Power-up
    #1000;
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    value = 16'hFFFF;
    for (int poll = 0; poll < 20 && value[3:2] != 2'b00; poll++) begin
      read_register(6'h18, value);
    end
    if (value[3:2] != 2'b00) begin
      fail($sformatf("STATUS %04x, link and core still in reset", value));
    end
    write_register(6'h02, 16'd10);
    write_register(6'h03, 16'd30);
    write_register(6'h04, 16'd20);
    write_register(6'h05, 16'd2);
    write_register(6'h06, 16'd6);
    write_register(6'h07, 16'd5);
    write_register(6'h08, 16'd256);
    write_register(6'h09, 16'h0000);
    write_register(6'h0A, 16'h0000);
    write_register(6'h0B, 16'h0001);
    #2000;
    value = 16'hFFFF;
    for (int poll = 0; poll < 100 && value[1]; poll++) begin
      read_register(6'h18, value);
    end
    if (value[1]) begin
      fail("memory clear still busy");
    end
    write_register(6'h01, 16'h0001);

    // EoTp bursts with one header bit flipped, link_clk stopped 8 cycles after each
    // Each burst comes 3 link cycles later than the one before, so its last count meets the
    // crossing at another phase.
    eotp = '{8'h08, 8'h0F, 8'h1F, 8'h01};
    for (int burst = 1; burst <= BURSTS; burst++) begin
      link_clk_on = 1'b1;
      repeat (16 + 3 * burst) @(posedge link_clk);
      send_cycle(eotp);
      repeat (8) @(posedge link_clk);
      link_clk_on = 1'b0;
      @(negedge link_clk);
      #600;
      read_register(6'h19, value);
      if (value != 16'(burst)) begin
        fail($sformatf("burst %0d: ECC1 %0d about 3 us after link_clk stopped, expected %0d",
                       burst, value, burst));
      end
      #4000;
    end

    link_clk_on = 1'b1;
    if (errors == 0) begin
      $display("LINK STATUS PASS");
    end else begin
      $display("LINK STATUS FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
