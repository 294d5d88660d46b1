`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 2;
  localparam int LIMIT = 32768;           // longest stream in cycles
  localparam int MARGIN = 256;            // pattern bits beyond the longest chain
  localparam int SEARCH = 256;            // delays tried on either side after a mismatch
  localparam realtime HALF_PERIOD_NS = 25.0;
  localparam realtime DRIVE_NS = 5.0;     // after the falling edge
  localparam realtime SAMPLE_NS = 19.0;   // after the drive, 1 ns before the rising edge

  // DUT PORTS
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  ddic dut (
    .core_clk(clock),
    .link_clk(clock),
    .ring_clk(clock),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .link_valid(1'b0),
    .link_d(16'h0000),
    .ring_frame(1'b0),
    .ring_in(1'b0),
    .ring_out(),
    .pix_clk(),
    .pix_de(),
    .pix_hs(),
    .pix_vs(),
    .pix_d(),
    .te()
  );

  always #(HALF_PERIOD_NS) clock = ~clock;

  // STREAMS
  bit driven [CHAINS][LIMIT];
  logic seen [CHAINS][LIMIT];
  int expected [CHAINS];
  int pattern;
  int cycles;

  // A run of 0s, a run of 1s, alternate bits, then a 32-bit LFSR seeded per chain.
  function automatic void fill(int chain);
    logic [31:0] state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
    for (int j = 0; j < cycles; j++) begin
      if (j < 64) begin
        driven[chain][j] = 1'b0;
      end else if (j < 128) begin
        driven[chain][j] = 1'b1;
      end else if (j < 160) begin
        driven[chain][j] = j[0];
      end else begin
        driven[chain][j] = state[0];
        state = (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endfunction

  function automatic int differences(int chain, int delay);
    int count = 0;
    for (int j = 0; j < pattern; j++) begin
      if (j + delay >= 0 && j + delay < cycles && seen[chain][j + delay] !== driven[chain][j]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int first_difference(int chain, int delay);
    for (int j = 0; j < pattern; j++) begin
      if (seen[chain][j + delay] !== driven[chain][j]) begin
        return j;
      end
    end
    return -1;
  endfunction

  // SHIFT
  initial begin
    int longest;
    int failures;
    int count;
    int shift;
    int best;
    int fewest;
    int other;

    longest = 0;
    failures = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("shift%0d=%%d", chain), shift)) begin
        $display("SCAN FAIL no +shift%0d given", chain);
        $finish;
      end
      expected[chain] = shift;
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    pattern = longest + MARGIN;
    cycles = pattern + longest + SEARCH;
    if (cycles > LIMIT) begin
      $display("SCAN FAIL %0d cycles exceed the stream limit of %0d", cycles, LIMIT);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      fill(chain);
    end

    for (int j = 0; j < cycles; j++) begin
      #(DRIVE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = driven[chain][j];
      end
      #(SAMPLE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][j] = scan_out[chain];
      end
      #(2 * HALF_PERIOD_NS - DRIVE_NS - SAMPLE_NS);
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = differences(chain, expected[chain]);
      if (count == 0) begin
        $display("scan chain %0d PASS delay %0d cycles, %0d bits", chain, expected[chain], pattern);
      end else begin
        best = expected[chain];
        fewest = count;
        for (int delay = expected[chain] - SEARCH; delay <= expected[chain] + SEARCH; delay++) begin
          other = differences(chain, delay);
          if (delay > 0 && other < fewest) begin
            best = delay;
            fewest = other;
          end
        end
        $display("scan chain %0d FAIL %0d of %0d bits differ at delay %0d, first at bit %0d; closest delay %0d with %0d differing",
                 chain, count, pattern, expected[chain], first_difference(chain, expected[chain]), best, fewest);
        failures++;
      end
    end
    $display("SCAN %s after %0d cycles", failures ? "FAIL" : "PASS", cycles);
    $finish;
  end

endmodule
