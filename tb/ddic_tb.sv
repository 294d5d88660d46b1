`timescale 1ns / 1ps

module ddic_tb;

  // SIZES AND LIMITS
  localparam int COMMANDS = 65536;
  localparam int VERSIONS = 16384;
  localparam int ENTRIES = 131072;
  localparam int FITS = 32;
  localparam int BLOCK_COLUMNS = 120;
  localparam int BLOCKS = BLOCK_COLUMNS * 160;
  localparam int NEVER = 'hFFFFF;
  localparam int PRINT_LIMIT = 20;
  localparam realtime LAG_NS = 8000.0;            // a version older than this must be on the panel
  localparam realtime SETTLE_NS = 10000.0;        // display state after a CTRL or reset change
  localparam realtime BUSY_MARGIN_NS = 3000.0;    // status crossing plus output pipeline
  localparam realtime LINK_DELAY_NS = 2.0;        // launch after each link_clk edge
  localparam realtime RING_DELAY_NS = 20.0;       // launch after the rising ring_clk edge

  // OPCODES
  localparam logic [7:0] LINK_WORD = 8'h00;
  localparam logic [7:0] LINK_IDLE = 8'h01;
  localparam logic [7:0] LINK_CLOCK = 8'h02;
  localparam logic [7:0] RING_WRITE = 8'h03;
  localparam logic [7:0] RING_READ = 8'h04;
  localparam logic [7:0] POLL = 8'h05;
  localparam logic [7:0] RING_RAW = 8'h06;
  localparam logic [7:0] RING_RESET_FRAME = 8'h07;
  localparam logic [7:0] WAIT_NS = 8'h08;
  localparam logic [7:0] WAIT_LINE = 8'h09;
  localparam logic [7:0] RST_N = 8'h0A;
  localparam logic [7:0] CHECK = 8'h0B;
  localparam logic [7:0] LINK_MARK_BEGIN = 8'h0C;
  localparam logic [7:0] LINK_MARK_END = 8'h0D;
  localparam logic [7:0] FIGURE_OVERFLOWS = 8'h0E;
  localparam logic [7:0] FIGURE_LATENCY = 8'h0F;
  localparam logic [7:0] NOTE = 8'h10;
  localparam logic [7:0] END = 8'h11;
  localparam logic [7:0] WATCHDOG = 8'h12;
  localparam logic [7:0] SHOWN = 8'h13;

  // RING FRAME OPS
  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_RESET = 2'b10;
  localparam logic [1:0] OP_IGNORED = 2'b11;
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_OVF = 6'h1D;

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
  real core_period;
  bit link_run = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 11.574;
    #1.3;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The byte clock stops low, between two of its cycles.
  initial begin
    #3.1;
    forever begin
      if (link_run) begin
        link_clk = 1'b1;
        #10.0;
        link_clk = 1'b0;
        #10.0;
      end else begin
        @(link_run);
      end
    end
  end

  initial begin
    #7.7;
    forever #50.0 ring_clk = ~ring_clk;
  end

  // ERRORS
  int errors = 0;
  int pixel_errors = 0;
  string first_error = "";
  int segments_checked = 0;
  int segments_skipped = 0;
  int lines_checked = 0;
  int proven_count = 0;
  int frames_sent = 0;
  int resets_checked = 0;

  // Pixel mismatches and all others are printed up to their own limit.
  function automatic void fail(string text, bit pixel = 1'b0);
    int count;
    errors++;
    if (pixel)
      pixel_errors++;
    count = pixel ? pixel_errors : errors - pixel_errors;
    if (errors == 1)
      first_error = text;
    if (count <= PRINT_LIMIT)
      $display("MISMATCH at %0.3f us: %s", $realtime / 1000.0, text);
    if (count == PRINT_LIMIT)
      $display("further %s mismatches are counted, not printed", pixel ? "pixel" : "other");
  endfunction

  task automatic finish_run();
    $display("checked %0d block segments on %0d panel lines (%0d lower segments without their upper line), %0d ring frames",
             segments_checked, lines_checked, segments_skipped, frames_sent);
    $display("%0d block versions seen on the panel after their due time", proven_count);
    $display("core resets with pix_clk checked low: %0d", resets_checked);
    if (segments_checked == 0)
      fail("no active pixel was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches, first: %s", errors, first_error);
      $error("%0d mismatches", errors);
    end
    $finish;
  endtask

  // STIMULUS AND EXPECTED VERSIONS
  string test_name;
  logic [63:0] stimulus [COMMANDS];
  logic [255:0] version_words [VERSIONS];
  realtime event_time [COMMANDS];
  logic [7:0] version_flags [VERSIONS];
  int version_block [VERSIONS];
  int version_avail [VERSIONS];
  int version_due [VERSIONS];
  logic [191:0] version_pixels [VERSIONS];
  // Versions of each block in emission order: block_entries[block_start[b] .. block_start[b+1]-1].
  // Arrays of queues are avoided because Verilator mixes up the queues of a large array.
  int block_start [BLOCKS + 1];
  int block_entries [ENTRIES];
  int version_entry [VERSIONS];
  int shown_min [BLOCKS];
  // An entry is proven once the panel showed it while it was the newest overdue version of its block.
  bit proven_upper [ENTRIES];
  bit proven_lower [ENTRIES];

  task automatic load_case();
    int count;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    foreach (stimulus[i])
      stimulus[i] = {END, 56'd0};
    foreach (version_words[i])
      version_words[i] = {8'hFF, 248'd0};
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".versions.hex"}, version_words);
    foreach (event_time[i])
      event_time[i] = -1.0;

    count = 0;
    for (int v = 0; v < VERSIONS; v++) begin
      if (version_words[v][255:248] == 8'hFF)
        break;
      version_flags[v] = version_words[v][255:248];
      version_block[v] = int'(version_words[v][247:232]);
      version_avail[v] = int'(version_words[v][231:212]);
      version_due[v] = int'(version_words[v][211:192]);
      version_pixels[v] = version_words[v][191:0];
      count++;
    end

    // Index table
    foreach (block_start[b])
      block_start[b] = 0;
    for (int v = 0; v < count; v++)
      if (version_flags[v][1])
        for (int b = 1; b <= BLOCKS; b++)
          block_start[b]++;
      else
        block_start[version_block[v] + 1]++;
    for (int b = 1; b <= BLOCKS; b++)
      block_start[b] += block_start[b - 1];
    if (block_start[BLOCKS] > ENTRIES) begin
      fail("too many block versions for the bench tables");
      finish_run();
    end
    foreach (shown_min[b])
      shown_min[b] = block_start[b];
    for (int v = 0; v < count; v++)
      if (version_flags[v][1]) begin
        version_entry[v] = -1;
        for (int b = 0; b < BLOCKS; b++) begin
          block_entries[shown_min[b]] = v;
          shown_min[b]++;
        end
      end else begin
        version_entry[v] = shown_min[version_block[v]];
        block_entries[shown_min[version_block[v]]] = v;
        shown_min[version_block[v]]++;
      end
    foreach (shown_min[b])
      shown_min[b] = block_start[b];
    foreach (proven_upper[e]) begin
      proven_upper[e] = 1'b0;
      proven_lower[e] = 1'b0;
    end
    $display("test %s: %0d block versions", test_name, count);
  endtask

  // SHADOW REGISTERS
  logic [15:0] shadow [64];
  realtime settle_until = 0.0;
  bit reset_done = 1'b0;

  function automatic void shadow_reset();
    foreach (shadow[i])
      shadow[i] = '0;
    shadow[2] = 16'd10;
    shadow[3] = 16'd30;
    shadow[4] = 16'd20;
    shadow[5] = 16'd2;
    shadow[6] = 16'd6;
    shadow[7] = 16'd5;
  endfunction

  function automatic bit display_on_expected();
    return rst_n === 1'b1 && shadow[1][0] && !shadow[1][2];
  endfunction

  function automatic int hsw();
    return int'(shadow[2][7:0]);
  endfunction

  function automatic int hbp();
    return int'(shadow[3][7:0]);
  endfunction

  function automatic int vsw();
    return int'(shadow[5][7:0]);
  endfunction

  function automatic int vbp();
    return int'(shadow[6][7:0]);
  endfunction

  function automatic int line_length();
    return hsw() + hbp() + 480 + int'(shadow[4][7:0]);
  endfunction

  function automatic int frame_lines();
    return vsw() + vbp() + 320 + int'(shadow[7][7:0]);
  endfunction

  function automatic void settle(realtime deadline);
    if (deadline > settle_until || $realtime >= settle_until)
      settle_until = deadline;
  endfunction

  // PANEL MONITOR
  bit synced = 1'b0;
  int h = 0;
  int v = 0;
  logic previous_hs = 1'b1;
  logic previous_vs = 1'b1;
  bit check_enabled = 1'b1;
  logic [95:0] segment;
  bit segment_started = 1'b0;                     // its first pixel was taken with checking on
  int upper_fits [BLOCK_COLUMNS][FITS];
  int upper_count [BLOCK_COLUMNS];
  int upper_row [BLOCK_COLUMNS];
  int upper_overdue [BLOCK_COLUMNS];
  realtime unsynced_since = 0.0;
  int line_segments = 0;
  bit black_watch = 1'b0;
  realtime nonblack [$];

  function automatic void forget_upper();
    foreach (upper_row[i])
      upper_row[i] = -1;
  endfunction

  function automatic bit version_sent(int g, realtime now);
    realtime t;
    t = event_time[version_avail[g]];
    return t >= 0.0 && t <= now;
  endfunction

  function automatic bit version_overdue(int g, realtime now);
    realtime t;
    if (version_due[g] == NEVER)
      return 1'b0;
    t = event_time[version_due[g]];
    return t >= 0.0 && t + LAG_NS < now;
  endfunction

  task automatic check_segment(int line, int column, logic [95:0] shown, realtime now);
    int row;
    int block;
    int first;
    int last;
    int floor_entry;
    int overdue;
    int newest;
    bit lower;
    int fits [FITS];
    int count;

    row = line / 2;
    lower = line[0];
    block = row * BLOCK_COLUMNS + column;
    first = block_start[block];
    last = block_start[block + 1];
    count = 0;
    newest = -1;
    overdue = -1;
    if (first == last) begin
      fail($sformatf("line %0d block (%0d,%0d) shown before any write or clear", line, column, row));
      return;
    end

    if (!lower) begin
      floor_entry = shown_min[block];
      for (int e = first; e < last; e++) begin
        if (version_overdue(block_entries[e], now))
          overdue = e;
        if (overdue > floor_entry)
          floor_entry = overdue;
        if (version_sent(block_entries[e], now))
          newest = e;
      end
      for (int e = floor_entry; e < last; e++) begin
        int g;
        g = block_entries[e];
        if (!version_sent(g, now))
          continue;
        if ((version_flags[g][0] || version_pixels[g][95:0] == shown) && count < FITS) begin
          fits[count] = e;
          count++;
        end
      end
      upper_fits[column] = fits;
      upper_count[column] = count;
      upper_row[column] = row;
      upper_overdue[column] = overdue;
    end else begin
      if (upper_row[column] != row) begin
        segments_skipped++;
        return;
      end
      overdue = upper_overdue[column];
      for (int i = 0; i < upper_count[column]; i++) begin
        int g;
        g = block_entries[upper_fits[column][i]];
        newest = upper_fits[column][i];
        if (version_flags[g][0] || version_pixels[g][191:96] == shown) begin
          fits[count] = upper_fits[column][i];
          count++;
        end
      end
      upper_row[column] = -1;
    end

    segments_checked++;
    line_segments++;
    if (count == 0) begin
      if (newest < 0)
        fail($sformatf("line %0d block (%0d,%0d): shown %h, no version left that may be shown",
                       line, column, row, shown), 1'b1);
      else
        fail($sformatf("line %0d block (%0d,%0d): shown %h, newest version %0d of %0d has %h",
                       line, column, row, shown, newest - first, last - first,
                       lower ? version_pixels[block_entries[newest]][191:96]
                             : version_pixels[block_entries[newest]][95:0]), 1'b1);
      return;
    end
    shown_min[block] = fits[0];
    if (overdue >= 0 && fits[0] == overdue) begin
      if (!proven_upper[overdue] && !proven_lower[overdue])
        proven_count++;
      if (lower)
        proven_lower[overdue] = 1'b1;
      else
        proven_upper[overdue] = 1'b1;
    end
  endtask

  // Each block version of the range that no later version replaces must have been proven on both
  // lines, so that a case fails when its lines were refreshed too early to show it.
  task automatic check_shown(int first_version, int last_version);
    int required;
    int missing;
    required = 0;
    missing = 0;
    for (int g = first_version; g < last_version; g++) begin
      int entry;
      int block;
      entry = version_entry[g];
      block = version_block[g];
      if (version_flags[g][1] || version_flags[g][0] || version_due[g] == NEVER)
        continue;
      if (entry + 1 < block_start[block + 1])
        continue;
      required++;
      if (!proven_upper[entry] || !proven_lower[entry]) begin
        missing++;
        if (missing <= 4)
          fail($sformatf("block (%0d,%0d) version %0d was not on the panel after its due time (upper %b, lower %b)",
                         block % BLOCK_COLUMNS, block / BLOCK_COLUMNS, g, proven_upper[entry], proven_lower[entry]));
      end
    end
    if (required == 0)
      fail($sformatf("versions %0d to %0d hold no block that must reach the panel", first_version, last_version - 1));
    $display("%0d of %0d final block versions (%0d to %0d) seen on the panel after their due time",
             required - missing, required, first_version, last_version - 1);
  endtask

  task automatic sample_panel();
    logic hs;
    logic vs;
    logic de;
    logic [23:0] data;
    bit settled;
    bit frame_anchor;
    bit sync_anchor;
    bit hs_expected;
    bit vs_expected;
    bit de_expected;
    int first_active;

    hs = pix_hs;
    vs = pix_vs;
    de = pix_de;
    data = pix_d;
    settled = $realtime >= settle_until;

    if (black_watch && de === 1'b1 && data !== 24'd0)
      nonblack.push_back($realtime);

    if (!reset_done || !display_on_expected()) begin
      synced = 1'b0;
      unsynced_since = $realtime;
      previous_hs = hs;
      previous_vs = vs;
      return;
    end

    frame_anchor = previous_hs === 1'b1 && hs === 1'b0 && previous_vs === 1'b1 && vs === 1'b0;
    sync_anchor = previous_hs === 1'b1 && hs === 1'b0 && previous_vs === 1'b0 && vs === 1'b1;
    previous_hs = hs;
    previous_vs = vs;

    // Counters
    if (synced) begin
      h++;
      if (h == line_length()) begin
        h = 0;
        if (line_segments > 0)
          lines_checked++;
        line_segments = 0;
        v++;
        if (v == frame_lines())
          v = 0;
      end
    end else if (frame_anchor || sync_anchor) begin
      synced = 1'b1;
      h = 0;
      v = frame_anchor ? 0 : vsw();
      line_segments = 0;
      forget_upper();
    end

    if (!synced) begin
      if (settled && $realtime - unsynced_since > 2.0 * 8.0 * core_period * line_length()
          && $realtime - settle_until > 2.0 * 8.0 * core_period * line_length()) begin
        fail("display expected on, but no frame or vsync edge was seen");
        unsynced_since = $realtime;
      end
      return;
    end

    // Timing against the programmed registers
    first_active = vsw() + vbp();
    hs_expected = h >= hsw();
    vs_expected = v >= vsw();
    de_expected = h >= hsw() + hbp() && h < hsw() + hbp() + 480 && v >= first_active && v < first_active + 320;
    if (hs !== hs_expected || vs !== vs_expected || de !== de_expected) begin
      if (settled)
        fail($sformatf("panel line %0d pixel %0d: hs %b vs %b de %b, expected %b %b %b",
                       v, h, hs, vs, de, hs_expected, vs_expected, de_expected));
      synced = 1'b0;
      unsynced_since = $realtime;
      return;
    end
    if (settled && h == hsw() + hbp() + 240 && te !== !(v >= first_active && v < first_active + 320))
      fail($sformatf("te %b on panel line %0d", te, v));

    // Pixels
    if (de_expected && check_enabled) begin
      int column;
      column = h - hsw() - hbp();
      if (column % 4 == 0)
        segment_started = 1'b1;
      segment[24 * (column % 4) +: 24] = data;
      if (column % 4 == 3 && segment_started)
        check_segment(v - first_active, column / 4, segment, $realtime);
    end
  endtask

  always @(posedge pix_clk)
    sample_panel();

  // Outputs of a display that is off, checked at the ring clock rate
  always @(posedge ring_clk) begin
    if (reset_done && rst_n === 1'b1 && !shadow[1][2] && !shadow[1][0] && $realtime >= settle_until)
      if (pix_hs !== 1'b1 || pix_vs !== 1'b1 || pix_de !== 1'b0 || pix_d !== 24'd0)
        fail($sformatf("display off, but hs %b vs %b de %b data %h", pix_hs, pix_vs, pix_de, pix_d));
  end

  // PIXEL CLOCK DURING CORE RESET
  int reset_edges = 0;
  bit reset_counted = 1'b0;
  bit reset_reported = 1'b0;
  bit frame_closing = 1'b0;                      // from a frame edge to its shadow update

  // A request reaches pix_clk through two synchronizer flops and the pix_clk register. One more
  // edge is allowed for a request that changes next to a core edge.
  always @(posedge core_clk) begin
    if (rst_n === 1'b1 && !shadow[1][2]) begin
      reset_counted = 1'b0;
      reset_reported = 1'b0;
    end
    if ((rst_n !== 1'b1 || shadow[1][2]) && !frame_closing)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges >= 4 && !reset_counted) begin
      resets_checked++;
      reset_counted = 1'b1;
    end
  end

  // Only the first mismatch of each reset is reported, because a stuck pix_clk would fill the
  // print limit.
  always @(negedge core_clk) begin
    if (reset_edges >= 4 && pix_clk !== 1'b0 && !reset_reported) begin
      fail($sformatf("pix_clk %b while the core is in reset", pix_clk));
      reset_reported = 1'b1;
    end
  end

  // PIXEL CLOCK AND OUTPUT PHASE
  realtime pix_rise = -1.0;
  realtime pix_fall = -1.0;
  realtime output_change = -1.0;
  realtime hs_fall = -1.0;
  int worst_latency = -1;
  int latency_lines = 0;

  always @(pix_d or pix_hs or pix_vs or pix_de)
    output_change = $realtime;

  always @(negedge pix_clk)
    pix_fall = $realtime;

  always @(posedge pix_clk) begin
    if (reset_done && display_on_expected() && $realtime >= settle_until && pix_rise >= 0.0) begin
      if ($realtime - pix_rise > 8.0 * core_period + 0.01 || $realtime - pix_rise < 8.0 * core_period - 0.01)
        fail($sformatf("pix_clk period %0.3f ns", $realtime - pix_rise));
      if ($realtime - pix_fall > 4.0 * core_period + 0.01 || $realtime - pix_fall < 4.0 * core_period - 0.01)
        fail($sformatf("pix_clk low for %0.3f ns", $realtime - pix_fall));
      if (output_change > pix_rise && (output_change > pix_fall + 0.001 || output_change < pix_fall - 0.001))
        fail($sformatf("panel outputs changed at %0.3f us, away from the pix_clk falling edge", output_change / 1000.0));
    end
    pix_rise = $realtime;
  end

  always @(negedge pix_hs)
    hs_fall = $realtime;

  // Line start is 8 cycles before the pads show pixel HSW+HBP, counted from the pads' hs edge.
  always @(posedge pix_de) begin
    if (reset_done && synced && display_on_expected() && $realtime >= settle_until && hs_fall >= 0.0) begin
      int cycles;
      cycles = $rtoi(($realtime - hs_fall) / core_period + 0.5) - 8 * (hsw() + hbp()) + 8;
      latency_lines++;
      if (cycles > worst_latency)
        worst_latency = cycles;
    end
  end

  // LINK DRIVER
  int link_low_cycles = 100;
  bit mark_open = 1'b0;
  realtime mark_first = -1.0;
  realtime mark_last = -1.0;

  // Counts the rising edges at which the chip samples link_valid low. The driver reads it
  // a moment after the edge, once this block has run.
  always @(posedge link_clk)
    link_low_cycles = link_valid ? 0 : link_low_cycles + 1;

  task automatic link_word(logic [31:0] word, bit last);
    @(posedge link_clk);
    #(0.1);
    if (!link_valid) begin
      while (link_low_cycles < 16) begin
        @(posedge link_clk);
        #(0.1);
      end
    end
    if (mark_open && mark_first < 0.0)
      mark_first = $realtime - 0.1;
    #(LINK_DELAY_NS - 0.1);
    link_valid = 1'b1;
    link_d = {word[27:24], word[19:16], word[11:8], word[3:0]};
    @(negedge link_clk);
    #(LINK_DELAY_NS);
    link_d = {word[31:28], word[23:20], word[15:12], word[7:4]};
    if (last) begin
      @(posedge link_clk);
      mark_last = $realtime;
      #(LINK_DELAY_NS);
      link_valid = 1'b0;
      link_d = '0;
    end
  endtask

  task automatic link_clock(bit run);
    if (!run) begin
      @(posedge link_clk);
      #(0.1);
      while (link_low_cycles < 8) begin
        @(posedge link_clk);
        #(0.1);
      end
      @(negedge link_clk);
      link_run = 1'b0;
    end else begin
      link_run = 1'b1;
    end
  endtask

  // RING AGENT
  bit ring_busy = 1'b0;
  logic [21:0] background [$];
  logic [23:0] response_expected;
  logic [23:0] response_mask;
  bit response_known = 1'b0;
  realtime black_busy = -1.0;

  task automatic ring_frame_bits(input logic [47:0] bits, input int length,
                                 output logic [23:0] captured, output realtime executed);
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
    captured = '0;
    @(posedge ring_clk);
    #(RING_DELAY_NS);
    ring_frame = 1'b1;
    ring_in = bits[length - 1];
    for (int i = 1; i <= length; i++) begin
      @(posedge ring_clk);
      #(RING_DELAY_NS);
      if (i < length) begin
        ring_in = bits[length - 1 - i];
      end else begin
        ring_frame = 1'b0;
        ring_in = 1'b0;
      end
      @(negedge ring_clk);
      if (i <= 24)
        captured[24 - i] = ring_out;
    end
    @(posedge ring_clk);
    executed = $realtime;

    // A frame that releases the core reset does so at this edge, while the caller updates the
    // shadow registers half a ring cycle later, so the reset check pauses in between.
    frame_closing = 1'b1;
    @(negedge ring_clk);
    if (rst_n === 1'b1 && ring_out !== 1'b0)
      fail("ring_out is not 0 outside a frame");
    frames_sent++;
    ring_busy = 1'b0;
    frame_closing = 1'b0;
  endtask

  task automatic ring_effects(logic [1:0] op, logic [5:0] addr, logic [15:0] data, realtime executed);
    logic [15:0] previous_ctrl;
    if (op == OP_RESET) begin
      shadow_reset();
      settle(executed + SETTLE_NS);
    end else if (op == OP_WRITE) begin
      if (addr == ADDR_CTRL) begin
        previous_ctrl = shadow[1];
        shadow[1] = data & 16'h0007;
        if (previous_ctrl[0] != shadow[1][0] || previous_ctrl[2] != shadow[1][2])
          settle(executed + SETTLE_NS);
      end else if (addr >= 6'h02 && addr <= 6'h07) begin
        shadow[addr] = data & 16'h00FF;
        if (display_on_expected())
          settle(executed + SETTLE_NS + 2.0 * 8.0 * core_period * line_length());
      end
    end
  endtask

  // One 24-bit frame; the response of the previous executed frame is checked and returned.
  task automatic ring_op(input logic [1:0] op, input logic [5:0] addr, input logic [15:0] data,
                         input logic [15:0] data_mask, output logic [23:0] previous,
                         output realtime executed);
    logic [23:0] captured;
    bit executes;
    executes = rst_n === 1'b1 && op != OP_IGNORED;
    while (background.size() > 0)
      @(posedge ring_clk);
    ring_frame_bits({24'd0, op, addr, op == OP_WRITE ? data : 16'd0}, 24, captured, executed);
    if (response_known && ((captured ^ response_expected) & response_mask) != 24'd0)
      fail($sformatf("ring response %h, expected %h under mask %h", captured, response_expected, response_mask));
    previous = captured;
    response_known = executes && op != OP_RESET;
    response_expected = {op, addr, data};
    response_mask = {8'hFF, data_mask};
    if (executes)
      ring_effects(op, addr, data, executed);
  endtask

  // Background writes keep their issue order, so they run from one queue.
  task automatic ring_background(logic [21:0] request);
    logic [23:0] captured;
    bit executes;
    realtime executed;
    executes = rst_n === 1'b1;
    ring_frame_bits({24'd0, OP_WRITE, request}, 24, captured, executed);
    if (response_known && ((captured ^ response_expected) & response_mask) != 24'd0)
      fail($sformatf("ring response %h, expected %h under mask %h", captured, response_expected, response_mask));
    response_known = executes;
    response_expected = {OP_WRITE, request};
    response_mask = 24'hFFFFFF;
    if (executes)
      ring_effects(OP_WRITE, request[21:16], request[15:0], executed);
  endtask

  initial begin
    forever begin
      @(posedge ring_clk);
      while (background.size() > 0) begin
        ring_background(background[0]);
        void'(background.pop_front());
      end
    end
  end

  task automatic ring_read(logic [5:0] addr, output logic [15:0] value, output realtime executed);
    logic [23:0] previous;
    realtime fetched;
    ring_op(OP_READ, addr, 16'd0, 16'd0, previous, executed);
    ring_op(OP_READ, ADDR_ID, 16'hD51C, 16'hFFFF, previous, fetched);
    value = previous[15:0];
  endtask

  task automatic check_black(realtime from_time, realtime to_time);
    while (nonblack.size() > 0 && nonblack[0] < from_time)
      void'(nonblack.pop_front());
    if (nonblack.size() > 0 && nonblack[0] <= to_time)
      fail($sformatf("pixel not black at %0.3f us while BIST or memory clear was busy", nonblack[0] / 1000.0));
    while (nonblack.size() > 0 && nonblack[0] <= to_time)
      void'(nonblack.pop_front());
  endtask

  task automatic poll(logic [63:0] command);
    logic [15:0] mask;
    logic [15:0] value;
    logic [5:0] addr;
    int busy_bit;
    realtime deadline;
    logic [15:0] read_value;
    realtime executed;

    mask = command[55:40];
    value = command[39:24];
    addr = command[21:16];
    busy_bit = int'(command[15:12]) - 1;
    deadline = $realtime + 1000.0 * real'(command[11:0]);
    if (busy_bit >= 0) begin
      black_watch = 1'b1;
    end else begin
      black_busy = -1.0;
    end
    forever begin
      ring_read(addr, read_value, executed);
      if (busy_bit >= 0) begin
        if (read_value[busy_bit]) begin
          if (black_busy >= 0.0)
            check_black(black_busy + 1000.0, executed - BUSY_MARGIN_NS);
          black_busy = executed;
        end else begin
          black_busy = -1.0;
        end
      end
      if ((read_value & mask) == value)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("register %h stayed %h, waiting for %h under mask %h", addr, read_value, value, mask));
        break;
      end
    end
  endtask

  // COMMANDS
  task automatic run_command(int index);
    logic [63:0] command;
    logic [7:0] opcode;
    logic [23:0] previous;
    logic [15:0] value;
    realtime executed;

    command = stimulus[index];
    opcode = command[63:56];
    if (opcode != POLL || command[15:12] == 4'd0) begin
      if (opcode != LINK_WORD && opcode != NOTE) begin
        black_watch = 1'b0;
        black_busy = -1.0;
        nonblack.delete();
      end
    end

    case (opcode)
      LINK_WORD:
        link_word(command[31:0], command[32]);
      LINK_IDLE:
        repeat (int'(command[31:0])) @(posedge link_clk);
      LINK_CLOCK:
        link_clock(command[0]);
      RING_WRITE:
        if (command[40]) begin
          background.push_back(command[21:0]);
        end else begin
          ring_op(OP_WRITE, command[21:16], command[15:0], 16'hFFFF, previous, executed);
        end
      RING_READ: begin
        ring_op(OP_READ, command[21:16], command[15:0], command[47:32], previous, executed);
        ring_op(OP_READ, ADDR_ID, 16'hD51C, 16'hFFFF, previous, executed);
      end
      POLL:
        poll(command);
      RING_RAW: begin
        logic [23:0] captured;
        int length;
        length = int'(command[53:48]);
        while (background.size() > 0)
          @(posedge ring_clk);
        ring_frame_bits(command[47:0], length, captured, executed);
        if (response_known) begin
          for (int i = 0; i < length && i < 24; i++)
            if (response_mask[23 - i] && captured[23 - i] !== response_expected[23 - i]) begin
              fail($sformatf("ring response bit %0d during a %0d-bit frame", 23 - i, length));
              break;
            end
        end
        response_known = 1'b0;
      end
      RING_RESET_FRAME:
        ring_op(OP_RESET, 6'd0, 16'd0, 16'd0, previous, executed);
      WAIT_NS:
        #(real'(command[31:0]));
      WAIT_LINE:
        while (!(synced && v >= int'(command[15:0])))
          @(posedge pix_clk);
      RST_N: begin
        @(posedge ring_clk);
        #(RING_DELAY_NS);
        rst_n = command[0];
        settle($realtime + SETTLE_NS);
        response_known = 1'b0;
        if (!command[0])
          shadow_reset();
        else
          @(posedge ring_clk);
      end
      CHECK: begin
        check_enabled = command[0];
        segment_started = 1'b0;
        forget_upper();
      end
      LINK_MARK_BEGIN: begin
        mark_open = 1'b1;
        mark_first = -1.0;
      end
      LINK_MARK_END: begin
        real rate;
        mark_open = 1'b0;
        rate = real'(command[31:0]) * 1000.0 / (mark_last - mark_first);
        $display("FIGURE link_mpx_s %0.2f", rate);
      end
      FIGURE_OVERFLOWS: begin
        ring_read(ADDR_OVF, value, executed);
        $display("FIGURE fifo_overflows %0d", value[7:0]);
        if (value[7:0] != 8'd0)
          fail($sformatf("%0d FIFO entries dropped", value[7:0]));
      end
      FIGURE_LATENCY: begin
        if (latency_lines == 0)
          fail("no line start was measured");
        $display("FIGURE refresh_latency_cycles %0d", worst_latency);
      end
      NOTE:
        $display("step %0d at %0.3f us", command[15:0], $realtime / 1000.0);
      SHOWN:
        check_shown(int'(command[39:20]), int'(command[19:0]));
      WATCHDOG:
        fork
          begin
            automatic realtime limit = 1000.0 * real'(command[31:0]);
            #(limit);
            fail($sformatf("watchdog: the run did not end within %0.0f us", limit / 1000.0));
            finish_run();
          end
        join_none
      default: begin
        fail($sformatf("unknown command %h at %0d", command, index));
        finish_run();
      end
    endcase
    event_time[index] = $realtime;
  endtask

  // RUN
  initial begin
    shadow_reset();
    forget_upper();
    foreach (shown_min[i])
      shown_min[i] = 0;
    load_case();

    // Power-on reset. The first frame starts a few ring cycles after the release, because the
    // access in the very first cycle after a reset belongs to the resets run.
    #1500.0;
    @(posedge ring_clk);
    #(RING_DELAY_NS);
    rst_n = 1'b1;
    settle($realtime + SETTLE_NS);
    repeat (4) @(posedge ring_clk);
    reset_done = 1'b1;

    for (int index = 0; index < COMMANDS; index++) begin
      if (stimulus[index][63:56] == END)
        break;
      run_command(index);
    end
    #2000.0;
    finish_run();
  end

endmodule
