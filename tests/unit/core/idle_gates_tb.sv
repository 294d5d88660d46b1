`timescale 1ns / 1ps

module idle_gates_tb;

  ddic_tb bench ();

  // STEPS OF THE IDLE CASE
  localparam logic [7:0] NOTE = 8'h10;
  localparam int REFRESH_ALONE = 4;
  localparam int FINAL_CHECKS = 5;
  localparam realtime FLUSH_NS = 20000.0;         // the idle flush of line 4 may still run
  localparam longint MIN_CYCLES = 20000;

  int first = -1;
  int last = -1;

  initial begin
    #1000.0;
    for (int i = 0; i < $size(bench.stimulus); i++) begin
      if (bench.stimulus[i][63:56] == NOTE && int'(bench.stimulus[i][15:0]) == REFRESH_ALONE) begin
        first = i;
      end
      if (bench.stimulus[i][63:56] == NOTE && int'(bench.stimulus[i][15:0]) == FINAL_CHECKS) begin
        last = i;
      end
    end
  end

  // UNIT CLOCKS WITH REFRESH ALONE
  // Link, gather, encoder, merge decoder and BIST have nothing to do, so their gates stay closed.
  localparam int UNITS = 5;
  localparam string NAMES [UNITS] = '{"pkt", "blk_gather", "blk_enc", "merge blk_dec", "mbist"};

  bit idle = 1'b0;
  longint cycles = 0;
  int edges [UNITS];

  always @(posedge bench.core_clk) begin
    idle <= first >= 0 && last >= 0 && bench.event_time[first] >= 0.0
            && $realtime > bench.event_time[first] + FLUSH_NS && bench.event_time[last] < 0.0;
    if (idle) begin
      cycles++;
    end
  end

  always @(posedge bench.dut.u_core.pkt_clk) if (idle) edges[0]++;
  always @(posedge bench.dut.u_core.gather_clk) if (idle) edges[1]++;
  always @(posedge bench.dut.u_core.enc_clk) if (idle) edges[2]++;
  always @(posedge bench.dut.u_core.merge_dec_clk) if (idle) edges[3]++;
  always @(posedge bench.dut.u_core.mbist_clk) if (idle) edges[4]++;

  final begin
    int errors;
    errors = 0;
    if (cycles < MIN_CYCLES) begin
      $display("ERROR: %0d core cycles of refresh alone, at least %0d expected", cycles, MIN_CYCLES);
      errors++;
    end
    foreach (edges[u]) begin
      $display("%s: %0d clock edges in %0d core cycles of refresh alone", NAMES[u], edges[u], cycles);
      if (edges[u] != 0) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("IDLE GATES PASS");
    end else begin
      $display("IDLE GATES FAIL %0d errors", errors);
    end
  end

endmodule
