`timescale 1ns / 1ps

module ddic_xcheck_tb;

  // TIMING
  localparam realtime CORE_PERIOD_NS = 11.574;
  localparam realtime LINK_PERIOD_NS = 20.0;
  localparam realtime RING_PERIOD_NS = 100.0;
  localparam realtime CORE_START_NS = 1.3;
  localparam realtime LINK_START_NS = 3.1;
  localparam realtime RING_START_NS = 7.7;
  localparam realtime RELEASE_NS = 10 * RING_PERIOD_NS + RING_START_NS + 2.5;  // 10 ring cycles, off every clock edge
  localparam int SETTLE_CYCLES = 4;                 // two synchronizer flops and the output flop, plus one
  localparam realtime IDLE_NS = 5000.0;
  localparam realtime DISPLAY_NS = 520000.0;        // through the first upper and lower active lines
  localparam realtime DISPLAY_TIMEOUT_NS = 3000.0;
  localparam realtime RING_DELAY_NS = 20.0;         // launch after the rising ring_clk edge

  // RING FRAME
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [15:0] DISP_ON = 16'h0001;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] link_d = '0;
  logic link_valid = 1'b0;
  logic ring_frame = 1'b0;
  logic ring_in = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  wire te;
  wire ring_out;
  wire [23:0] pix_d;
  wire pix_hs;
  wire pix_vs;
  wire pix_de;
  wire pix_clk;
  wire [1:0] scan_out;

  ddic dut (
    .link_d(link_d),
    .link_clk(link_clk),
    .link_valid(link_valid),
    .te(te),
    .pix_d(pix_d),
    .pix_hs(pix_hs),
    .pix_vs(pix_vs),
    .pix_de(pix_de),
    .pix_clk(pix_clk),
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_frame(ring_frame),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // The start offsets keep the edges of the three clocks apart, as on the board.
  initial begin
    #CORE_START_NS;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #LINK_START_NS;
    forever #(LINK_PERIOD_NS / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #RING_START_NS;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // WATCHED OUTPUTS
  localparam int WATCHED = 8;
  localparam int RING_OUT_INDEX = 5;

  wire [WATCHED-1:0] watched = {scan_out, ring_out, pix_clk, pix_de, pix_vs, pix_hs, te};

  function automatic string watched_name(int index);
    case (index)
      0: return "te";
      1: return "pix_hs";
      2: return "pix_vs";
      3: return "pix_de";
      4: return "pix_clk";
      5: return "ring_out";
      6: return "scan_out[0]";
      default: return "scan_out[1]";
    endcase
  endfunction

  // Checking starts SETTLE_CYCLES after rst_n falls, inside the reset and not after its release.
  // An output flop without its reset takes a value at the first pixel edge after the release and
  // would pass unnoticed otherwise.
  function automatic realtime check_from(int index);
    if (index == RING_OUT_INDEX)
      return RING_START_NS + SETTLE_CYCLES * RING_PERIOD_NS;
    return CORE_START_NS + SETTLE_CYCLES * CORE_PERIOD_NS;
  endfunction

  // UNKNOWN CHECK
  string first_unknown = "";
  realtime first_unknown_ns = 0.0;
  realtime known_since_ns [WATCHED];
  bit unknown_last [WATCHED];
  int transitions [WATCHED];
  logic [WATCHED-1:0] watched_last;
  int pix_d_unknown_samples = 0;

  initial begin
    for (int i = 0; i < WATCHED; i++)
      unknown_last[i] = 1'b1;
  end

  always @(core_clk) begin
    for (int i = 0; i < WATCHED; i++) begin
      if ($isunknown(watched[i])) begin
        unknown_last[i] = 1'b1;
        if ($realtime >= check_from(i) && first_unknown == "") begin
          first_unknown = watched_name(i);
          first_unknown_ns = $realtime;
        end
      end else if (unknown_last[i]) begin
        unknown_last[i] = 1'b0;
        known_since_ns[i] = $realtime;
      end else if (watched[i] !== watched_last[i]) begin
        transitions[i]++;
      end
    end
    watched_last = watched;
    if ($realtime >= check_from(0) && $isunknown(pix_d))
      pix_d_unknown_samples++;
  end

  // DOMAIN RESETS
  // Read from inside the core for the figures only. The verdict rests on the pads.
  realtime reset_known_ns [3];
  realtime reset_released_ns [3];
  bit reset_seen [3];
  wire [2:0] domain_reset = {dut.u_core.ring_rst, dut.u_core.link_rst, dut.u_core.core_rst};

  initial begin
    for (int i = 0; i < 3; i++) begin
      reset_known_ns[i] = -1.0;
      reset_released_ns[i] = -1.0;
    end
  end

  always @(domain_reset) begin
    for (int i = 0; i < 3; i++) begin
      if (domain_reset[i] === 1'b1 && !reset_seen[i]) begin
        reset_seen[i] = 1'b1;
        reset_known_ns[i] = $realtime;
      end
      if (domain_reset[i] === 1'b0 && reset_seen[i] && reset_released_ns[i] < 0.0)
        reset_released_ns[i] = $realtime;
    end
  end

  // RING WRITE
  realtime frame_end_ns = -1.0;
  realtime display_on_ns = -1.0;

  task automatic ring_write(logic [5:0] address, logic [15:0] data);
    logic [23:0] frame;

    frame = {OP_WRITE, address, data};
    @(posedge ring_clk);
    #RING_DELAY_NS;
    ring_frame = 1'b1;
    for (int i = 23; i >= 0; i--) begin
      ring_in = frame[i];
      @(posedge ring_clk);
      #RING_DELAY_NS;
    end
    ring_frame = 1'b0;
    ring_in = 1'b0;
    @(posedge ring_clk);
    frame_end_ns = $realtime;
  endtask

  always @(negedge pix_vs) begin
    if (frame_end_ns >= 0.0 && display_on_ns < 0.0)
      display_on_ns = $realtime;
  end

  // REPORT
  task automatic report();
    realtime core_known;
    string domain_names [3];

    for (int i = 0; i < WATCHED; i++) begin
      if (unknown_last[i])
        $display("UNKNOWN %s at the end of the run", watched_name(i));
      else
        $display("KNOWN %-12s from %9.3f ns, %0d transitions", watched_name(i), known_since_ns[i],
                 transitions[i]);
    end

    core_known = 0.0;
    for (int i = 0; i < WATCHED; i++) begin
      if (i != RING_OUT_INDEX && known_since_ns[i] > core_known)
        core_known = known_since_ns[i];
    end
    $display("FIGURE core_outputs_known_ns %.3f (%.1f core_clk cycles)",
             core_known, (core_known - CORE_START_NS) / CORE_PERIOD_NS);
    $display("FIGURE ring_out_known_ns %.3f (%.1f ring_clk cycles)",
             known_since_ns[RING_OUT_INDEX],
             (known_since_ns[RING_OUT_INDEX] - RING_START_NS) / RING_PERIOD_NS);

    domain_names[0] = "core";
    domain_names[1] = "link";
    domain_names[2] = "ring";
    for (int i = 0; i < 3; i++) begin
      $display("FIGURE %s_reset asserted %.3f ns, released %.3f ns after rst_n rose", domain_names[i],
               reset_known_ns[i], reset_released_ns[i] - RELEASE_NS);
    end

    if (display_on_ns >= 0.0)
      $display("FIGURE disp_on_to_pix_vs_ns %.3f", display_on_ns - frame_end_ns);
    if (pix_d_unknown_samples != 0)
      $display("NOTE pix_d unknown in %0d samples", pix_d_unknown_samples);
  endtask

  // SEQUENCE
  initial begin
    #RELEASE_NS;
    rst_n = 1'b1;

    #IDLE_NS;
    ring_write(ADDR_CTRL, DISP_ON);

    #DISPLAY_NS;
    report();
    if (first_unknown != "")
      $display("XCHECK FAIL %s unknown at %.3f ns", first_unknown, first_unknown_ns);
    else if (display_on_ns < 0.0 || display_on_ns - frame_end_ns > DISPLAY_TIMEOUT_NS)
      $display("XCHECK FAIL pix_vs did not fall within %.0f ns of the CTRL write", DISPLAY_TIMEOUT_NS);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
