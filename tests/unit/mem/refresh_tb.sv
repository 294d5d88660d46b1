`timescale 1ns / 1ps

module refresh_tb;
  import ddic_pkg::*;

  localparam int BLOCKS = BLOCKS_X * V_ACTIVE / 2;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #5.787 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic        disp_on = 1'b0;
  logic [7:0]  hsw = 8'd10;
  logic [7:0]  hbp = 8'd30;
  logic [7:0]  hfp = 8'd20;
  logic [7:0]  vsw = 8'd2;
  logic [7:0]  vbp = 8'd6;
  logic [7:0]  vfp = 8'd5;
  logic        hold = 1'b0;
  logic        scan_en = 1'b0;
  logic        rr_valid;
  logic [14:0] rr_addr;
  logic        rr_rvalid;
  logic [63:0] rr_rdata;
  logic [31:0] bist_rdata;
  logic [23:0] pix_d;
  logic        pix_hs;
  logic        pix_vs;
  logic        pix_de;
  logic        pix_clk;
  logic        te;

  refresh u_refresh (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .disp_on    (disp_on),
    .hsw        (hsw),
    .hbp        (hbp),
    .hfp        (hfp),
    .vsw        (vsw),
    .vbp        (vbp),
    .vfp        (vfp),
    .hold       (hold),
    .rr_valid   (rr_valid),
    .rr_addr    (rr_addr),
    .rr_rvalid  (rr_rvalid),
    .rr_rdata   (rr_rdata),
    .bist_en    (1'b0),
    .bist_men   (1'b0),
    .bist_wen   (1'b0),
    .bist_addr  (9'd0),
    .bist_wdata (32'd0),
    .bist_rdata (bist_rdata),
    .pix_d      (pix_d),
    .pix_hs     (pix_hs),
    .pix_vs     (pix_vs),
    .pix_de     (pix_de),
    .pix_clk    (pix_clk),
    .te         (te)
  );

  // FRAME MEMORY
  // The bank path is modelled by its interface timing: data exactly three cycles after the request cycle.
  logic [63:0] frame [BLOCKS];
  logic        stage1_valid;
  logic        stage2_valid;
  logic [63:0] stage1_word;
  logic [63:0] stage2_word;
  int errors = 0;
  int reads = 0;
  longint last_read = 0;

  function automatic int block_of(input logic [14:0] addr);
    int bank;
    int word;
    bank = int'(addr[14:11]);
    word = int'(addr[10:0]);
    return (word / WORDS_PER_ROW) * BLOCKS_X + (word % WORDS_PER_ROW) * BANKS + bank;
  endfunction

  always @(posedge clk) begin
    stage1_valid <= rr_valid;
    stage2_valid <= stage1_valid;
    rr_rvalid <= stage2_valid;
    stage2_word <= stage1_word;
    rr_rdata <= stage2_word;
    if (rr_valid) begin
      if (rr_addr[14:11] >= 4'(BANKS) || rr_addr[10:0] >= 11'(BLOCKS / BANKS)) begin
        $display("ERROR cycle %0d: read address %h outside the frame", cycle, rr_addr);
        errors++;
      end else begin
        stage1_word <= frame[block_of(rr_addr)];
      end
      if (reads != 0 && cycle - last_read < 32) begin
        $display("ERROR cycle %0d: reads %0d cycles apart", cycle, cycle - last_read);
        errors++;
      end
      if (hold) begin
        $display("ERROR cycle %0d: read while hold", cycle);
        errors++;
      end
      reads++;
      last_read = cycle;
    end
  end

  task automatic fill_frame();
    for (int i = 0; i < BLOCKS; i++) begin
      frame[i] = {$urandom, $urandom};
    end
  endtask

  // EXPECTED PIXELS
  function automatic logic [23:0] decoded(input logic [63:0] word, input int i);
    logic [23:0] pixel;
    int k;
    int a;
    int b;
    k = int'(word[3*i +: 3]);
    for (int c = 0; c < 3; c++) begin
      a = int'(word[42 + 6*c +: 6]);
      b = int'(word[24 + 6*c +: 6]);
      a = a * 4 + a / 16;
      b = b * 4 + b / 16;
      pixel[8*c +: 8] = 8'((a * (7 - k) + b * k + 3) / 7);
    end
    return pixel;
  endfunction

  // HOLD RECORD
  // A block row that saw hold may be black. A row that began under hold must be black.
  bit row_touched [V_ACTIVE / 2];
  bit row_blank [V_ACTIVE / 2];

  always @(posedge clk) begin
    if (u_refresh.v_region == 2'd2) begin
      if (hold) begin
        row_touched[u_refresh.v_count / 2] = 1'b1;
      end
      if (u_refresh.line_start && u_refresh.next_upper) begin
        row_blank[u_refresh.next_v_count / 2] = hold;
        row_touched[u_refresh.next_v_count / 2] = hold;
      end
    end
  end

  // BUFFER B UNDER HOLD
  // Hold keeps refresh off both ports of buffer B, so that BIST may take the buffer two cycles later.
  always @(posedge clk) begin
    if (!rst && hold && (u_refresh.u_buf_b.u_sram.A_MEN || u_refresh.u_buf_b.u_sram.B_MEN)) begin
      $display("ERROR cycle %0d: buffer B enabled under hold", cycle);
      errors++;
    end
  end

  // CLOCK GATES
  localparam int GATES = 3;
  localparam string GATE_NAMES [GATES] = '{"decoder", "buffer B port A", "buffer B port B"};
  int gate_edges [GATES];

  always @(posedge u_refresh.dec_clk) gate_edges[0]++;
  always @(posedge u_refresh.u_buf_b.a_clk) gate_edges[1]++;
  always @(posedge u_refresh.u_buf_b.b_clk) gate_edges[2]++;

  // LATENCY
  // Line start is the edge at which the counter reaches the first active pixel.
  longint line_start;
  bit     line_upper;
  bit     waiting_de = 1'b0;
  bit     latency_on = 1'b1;
  int     latency_upper = 0;
  int     latency_lower = 0;
  int     latency_lines = 0;

  always @(posedge clk) begin
    if (waiting_de && pix_de) begin
      waiting_de = 1'b0;
      latency_lines++;
      if (line_upper) begin
        latency_upper = latency_upper > int'(cycle - 1 - line_start) ? latency_upper : int'(cycle - 1 - line_start);
      end else begin
        latency_lower = latency_lower > int'(cycle - 1 - line_start) ? latency_lower : int'(cycle - 1 - line_start);
      end
      if (cycle - 1 - line_start != 8) begin
        $display("ERROR cycle %0d: first pixel %0d cycles after line start", cycle, cycle - 1 - line_start);
        errors++;
      end
    end
    if (!rst && latency_on && u_refresh.line_start) begin
      line_start = cycle;
      line_upper = u_refresh.next_upper;
      waiting_de = 1'b1;
    end
  end

  // PIXEL CLOCK PHASE
  logic [28:0] pads_last;
  logic        pix_clk_last;

  always @(posedge clk) begin
    if (!rst && {pix_d, pix_hs, pix_vs, pix_de, te} != pads_last && !(pix_clk_last && !pix_clk)) begin
      $display("ERROR cycle %0d: panel output changed away from the falling pixel clock", cycle);
      errors++;
    end
    pads_last <= {pix_d, pix_hs, pix_vs, pix_de, te};
    pix_clk_last <= pix_clk;
  end

  // PANEL MONITOR
  // Samples on the rising pixel clock, as the panel does.
  bit monitor_on = 1'b0;
  bit line_open = 1'b0;
  bit frame_open = 1'b0;
  bit hs_last = 1'b1;
  bit vs_line_last = 1'b1;
  bit te_at_line;
  int line_pixels;
  int hs_pixels;
  int de_pixels;
  int de_first;
  int frame_lines;
  int vs_lines;
  int de_lines;
  int de_line_first;
  int frames_checked = 0;
  int lines_checked = 0;
  longint pixels_checked = 0;
  longint black_pixels = 0;

  task automatic close_line();
    int expected_total;
    expected_total = int'(hsw) + int'(hbp) + H_ACTIVE + int'(hfp);
    if (line_pixels != expected_total || hs_pixels != int'(hsw)
        || (de_pixels != 0 && (de_pixels != H_ACTIVE || de_first != int'(hsw) + int'(hbp)))
        || te_at_line != (de_pixels == 0)) begin
      $display("ERROR cycle %0d: line of %0d pixels, hs %0d, de %0d from %0d, te %0d", cycle, line_pixels, hs_pixels, de_pixels, de_first, te_at_line);
      errors++;
    end
    if (de_pixels != 0) begin
      if (de_line_first < 0) begin
        de_line_first = frame_lines - 1;
      end
      de_lines++;
    end
    lines_checked++;
  endtask

  task automatic close_frame();
    int expected_total;
    expected_total = int'(vsw) + int'(vbp) + V_ACTIVE + int'(vfp);
    if (frame_lines != expected_total || vs_lines != int'(vsw) || de_lines != V_ACTIVE || de_line_first != int'(vsw) + int'(vbp)) begin
      $display("ERROR cycle %0d: frame of %0d lines, vs %0d, de %0d from %0d", cycle, frame_lines, vs_lines, de_lines, de_line_first);
      errors++;
    end
    frames_checked++;
  endtask

  always @(posedge pix_clk) begin
    if (monitor_on) begin
      if (!pix_hs && hs_last) begin
        if (line_open) begin
          close_line();
        end
        if (!pix_vs && vs_line_last) begin
          if (frame_open) begin
            close_frame();
          end
          frame_open = 1'b1;
          frame_lines = 0;
          vs_lines = 0;
          de_lines = 0;
          de_line_first = -1;
        end
        line_open = 1'b1;
        line_pixels = 0;
        hs_pixels = 0;
        de_pixels = 0;
        de_first = -1;
        te_at_line = te;
        vs_line_last = pix_vs;
        frame_lines++;
        if (!pix_vs) begin
          vs_lines++;
        end
      end
      if (line_open) begin
        if (!pix_hs) begin
          hs_pixels++;
        end
        if (pix_de) begin
          if (de_first < 0) begin
            de_first = line_pixels;
          end
          if (frame_open) begin
            check_pixel(de_pixels, de_lines);
          end
          de_pixels++;
        end else if (pix_d != '0) begin
          $display("ERROR cycle %0d: data outside active pixels", cycle);
          errors++;
        end
        line_pixels++;
      end
    end
    hs_last = pix_hs;
  end

  task automatic check_pixel(input int x, input int y);
    logic [23:0] expected;
    int row;
    row = y / 2;
    expected = decoded(frame[row * BLOCKS_X + x / 4], (y % 2) * 4 + x % 4);
    pixels_checked++;
    if (pix_d == '0 && (row_touched[row] || expected == '0)) begin
      black_pixels++;
    end else if (pix_d != expected || row_blank[row]) begin
      $display("ERROR cycle %0d: pixel (%0d, %0d) is %h, expected %h", cycle, x, y, pix_d, expected);
      errors++;
    end
  endtask

  task automatic monitor_restart();
    monitor_on = 1'b0;
    line_open = 1'b0;
    frame_open = 1'b0;
    vs_line_last = 1'b1;
  endtask

  // DISPLAY START
  // The panel monitor finds frames by pix_vs, which never falls with VSW = 0, so the first lines
  // after disp_on rises are checked here pixel clock by pixel clock against the programmed timing.
  int start_reads [BLOCKS];
  bit start_reading = 1'b0;
  int starts_checked = 0;

  always @(posedge clk) begin
    if (start_reading && rr_valid && block_of(rr_addr) < BLOCKS) begin
      start_reads[block_of(rr_addr)]++;
    end
  end

  task automatic set_timing(input int h_sync, input int h_back, input int h_front, input int v_sync, input int v_back, input int v_front);
    hsw = 8'(h_sync);
    hbp = 8'(h_back);
    hfp = 8'(h_front);
    vsw = 8'(v_sync);
    vbp = 8'(v_back);
    vfp = 8'(v_front);
  endtask

  task automatic off_check(input string name, input int cycles);
    int active = 0;
    repeat (cycles) begin
      @(posedge clk);
      if (!pix_hs_ok()) begin
        active++;
      end
    end
    if (active != 0) begin
      $display("ERROR cycle %0d: %s: panel outputs active or frame memory read in %0d of %0d cycles with the display off", cycle, name, active, cycles);
      errors++;
    end
  endtask

  // Compares the pixel clocks sampled from disp_on with the frame that the timing gives, the frame
  // beginning offset pixel clocks after disp_on. Returns the number of wrong pixel clocks.
  function automatic int start_wrong(input string name, input logic [27:0] samples [$], input longint sample_cycles [$], input int offset, input bit report);
    int line_length;
    int pixel;
    int line;
    int h;
    int x;
    int y;
    int wrong = 0;
    bit active_line;
    bit active;
    bit hs_wrong;
    bit vs_wrong;
    bit de_wrong;
    bit d_wrong;
    logic [23:0] shown;
    logic [23:0] expected;

    line_length = int'(hsw) + int'(hbp) + H_ACTIVE + int'(hfp);
    for (int sample = offset; sample < samples.size(); sample++) begin
      pixel = sample - offset;
      line = pixel / line_length;
      h = pixel % line_length;
      y = line - int'(vsw) - int'(vbp);
      x = h - int'(hsw) - int'(hbp);
      active_line = y >= 0 && y < V_ACTIVE;
      active = active_line && x >= 0 && x < H_ACTIVE;
      expected = active ? decoded(frame[(y / 2) * BLOCKS_X + x / 4], (y % 2) * 4 + x % 4) : '0;
      shown = samples[sample][27:4];

      hs_wrong = samples[sample][3] != (h >= int'(hsw));
      vs_wrong = samples[sample][2] != (line >= int'(vsw));
      de_wrong = samples[sample][1] != active || samples[sample][0] != !active_line;
      d_wrong = shown !== expected;
      if (!(hs_wrong || vs_wrong || de_wrong || d_wrong)) begin
        continue;
      end
      wrong++;
      if (!report || wrong > 6) begin
        continue;
      end

      if (vs_wrong) begin
        $display("ERROR cycle %0d: %s: pix_vs %0b in line %0d of the frame with VSW %0d, but pix_vs is low only in the VSW sync lines", sample_cycles[sample], name, samples[sample][2], line, vsw);
      end
      if (hs_wrong) begin
        $display("ERROR cycle %0d: %s: pix_hs %0b at pixel clock %0d of line %0d with HSW %0d, but pix_hs is low only in the first HSW pixel clocks", sample_cycles[sample], name, samples[sample][3], h, line, hsw);
      end
      if (de_wrong) begin
        $display("ERROR cycle %0d: %s: pix_de %0b, te %0b at pixel clock %0d of line %0d, expected %0b, %0b for a frame of VSW sync, VBP back porch, then active lines from disp_on", sample_cycles[sample], name, samples[sample][1], samples[sample][0], h, line, active, !active_line);
      end
      if (d_wrong && active) begin
        $display("ERROR cycle %0d: %s: pixel (%0d, %0d) is %h, expected %h, pixel %0d of block (%0d, %0d) decoded", sample_cycles[sample], name, x, y, shown, expected, (y % 2) * 4 + x % 4, x / 4, y / 2);
      end else if (d_wrong) begin
        $display("ERROR cycle %0d: %s: pix_d %h outside active pixels", sample_cycles[sample], name, shown);
      end
    end
    return wrong;
  endfunction

  // Call in the cycle that raises disp_on. The frame may begin one pixel clock late with the
  // outputs still idle, because no block may be read before disp_on rises.
  task automatic check_start(input string name, input int lines);
    logic [27:0] samples [$];
    longint sample_cycles [$];
    int offset = 0;
    int wrong;
    int rows;
    int blocks_wrong = 0;
    int first_wrong = -1;

    foreach (start_reads[b]) begin
      start_reads[b] = 0;
    end
    start_reading = 1'b1;

    // Pixel clocks from the first output edge with disp_on set
    @(negedge pix_clk);
    repeat ((int'(vsw) + int'(vbp) + lines) * (int'(hsw) + int'(hbp) + H_ACTIVE + int'(hfp)) + 1) begin
      @(posedge pix_clk);
      samples.push_back({pix_d, pix_hs, pix_vs, pix_de, te});
      sample_cycles.push_back(cycle);
    end
    start_reading = 1'b0;

    // One idle pixel clock first
    wrong = start_wrong(name, samples, sample_cycles, 0, 1'b0);
    if (wrong != 0 && samples[0][27:1] == {24'd0, 2'b11, 1'b0}) begin
      if (start_wrong(name, samples, sample_cycles, 1, 1'b0) < wrong) begin
        offset = 1;
      end
    end
    wrong = start_wrong(name, samples, sample_cycles, offset, 1'b1);
    errors += wrong;

    // Each block of the rows shown read once, and only the next row's reads begun
    rows = lines / 2;
    foreach (start_reads[b]) begin
      if (b < rows * BLOCKS_X ? start_reads[b] != 1 : b >= (rows + 1) * BLOCKS_X && start_reads[b] != 0) begin
        blocks_wrong++;
        first_wrong = first_wrong < 0 ? b : first_wrong;
      end
    end
    if (blocks_wrong != 0) begin
      $display("ERROR cycle %0d: %s: for the first %0d lines each block of block rows 0 to %0d must be read once and no later row but the next, yet %0d blocks differ, first block (%0d, %0d) read %0d times", cycle, name, lines, rows - 1, blocks_wrong, first_wrong % BLOCKS_X, first_wrong / BLOCKS_X, start_reads[first_wrong]);
      errors++;
    end
    $display("%s: %0d lines from disp_on, %0d wrong pixel clocks, frame from pixel clock %0d", name, lines, wrong, offset);
    starts_checked++;
  endtask

  // Display on with the given timing, first lines checked, then off in block row 2 and on again
  task automatic start_twice(input int h_sync, input int h_back, input int h_front, input int v_sync, input int v_back, input int v_front);
    string name;
    name = $sformatf("start %0d %0d %0d %0d %0d %0d", h_sync, h_back, h_front, v_sync, v_back, v_front);

    // Off in mid-line, so that no line start is left without its first pixel
    run(H_ACTIVE * 4);
    @(negedge clk);
    disp_on = 1'b0;
    run(16);
    set_timing(h_sync, h_back, h_front, v_sync, v_back, v_front);
    off_check(name, 200);

    // With no blanking in a line pix_de never falls, so the latency check cannot find the first pixel.
    latency_on = h_sync + h_back + h_front != 0;
    @(negedge clk);
    disp_on = 1'b1;
    check_start(name, 4);
    run((int'(hsw) + int'(hbp) + H_ACTIVE + int'(hfp)) * 8 + 800);
    @(negedge clk);
    disp_on = 1'b0;
    run(16);
    off_check({name, " off"}, 200);
    @(negedge clk);
    disp_on = 1'b1;
    check_start({name, " again"}, 4);
  endtask

  // Core reset in an active line. The configuration copy returns to its reset word with the reset,
  // and the ring's word with disp_on arrives some microseconds after the reset ends.
  task automatic reset_restart(input int h_sync, input int h_back, input int h_front, input int v_sync, input int v_back, input int v_front);
    string name;
    name = $sformatf("core reset %0d %0d %0d %0d %0d %0d", h_sync, h_back, h_front, v_sync, v_back, v_front);

    // Off in mid-line, so that no line start is left without its first pixel
    run(H_ACTIVE * 4);
    @(negedge clk);
    disp_on = 1'b0;
    run(16);
    set_timing(h_sync, h_back, h_front, v_sync, v_back, v_front);
    off_check(name, 200);
    latency_on = 1'b1;
    @(negedge clk);
    disp_on = 1'b1;
    check_start({name, " before"}, 2);
    run((int'(hsw) + int'(hbp) + H_ACTIVE + int'(hfp)) * 8 * 8);
    wait (pix_de);
    run(16);

    @(negedge clk);
    rst = 1'b1;
    disp_on = 1'b0;
    set_timing(10, 30, 20, 2, 6, 5);
    run(400);
    @(negedge clk);
    rst = 1'b0;
    run(16);
    off_check({name, " reset word"}, 300);

    // Timing and disp_on in one word
    @(negedge clk);
    set_timing(h_sync, h_back, h_front, v_sync, v_back, v_front);
    disp_on = 1'b1;
    check_start(name, 4);
  endtask

  // SEQUENCE
  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic frames(input int count);
    int target;
    target = frames_checked + count;
    wait (frames_checked == target);
  endtask

  // With the display off every gate is closed, and scan_en opens each of them on every edge.
  task automatic gate_check(input bit scan, input int cycles);
    @(negedge clk);
    scan_en = scan;
    foreach (gate_edges[g]) begin
      gate_edges[g] = 0;
    end
    repeat (cycles) @(negedge clk);
    scan_en = 1'b0;
    foreach (gate_edges[g]) begin
      if (gate_edges[g] != (scan ? cycles : 0)) begin
        $display("ERROR: %s clock pulsed %0d times in %0d cycles with scan_en %0d", GATE_NAMES[g], gate_edges[g], cycles, scan);
        errors++;
      end
    end
  endtask

  task automatic idle_check(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (!pix_hs_ok()) begin
        errors++;
      end
    end
  endtask

  function automatic bit pix_hs_ok();
    return pix_hs && pix_vs && !pix_de && pix_d == '0 && !rr_valid;
  endfunction

  task automatic restart(input int h_sync, input int h_back, input int h_front, input int v_sync, input int v_back, input int v_front);
    longint on_cycle;
    disp_on = 1'b0;
    monitor_restart();
    run(16);
    idle_check(2000);
    hsw = 8'(h_sync);
    hbp = 8'(h_back);
    hfp = 8'(h_front);
    vsw = 8'(v_sync);
    vbp = 8'(v_back);
    vfp = 8'(v_front);
    @(negedge clk);
    disp_on = 1'b1;
    on_cycle = cycle;
    wait (!pix_vs);
    if (cycle - on_cycle > 9) begin
      $display("ERROR: frame started %0d cycles after disp_on", cycle - on_cycle);
      errors++;
    end
    monitor_on = 1'b1;
  endtask

  initial begin
    fill_frame();
    run(20);
    rst = 1'b0;
    idle_check(200);

    // Clock gates while the display is off
    gate_check(1'b0, 100);
    gate_check(1'b1, 100);
    gate_check(1'b0, 100);

    // Default timing, two frames, new content between them
    restart(10, 30, 20, 2, 6, 5);
    frames(1);
    fill_frame();
    frames(1);
    $display("default timing: %0d frames, %0d lines, %0d pixels checked", frames_checked, lines_checked, pixels_checked);

    // Hold for part of a block row, then across two rows
    wait (u_refresh.v_region == 2'd2 && u_refresh.v_count == 9'd40);
    run(1500);
    hold = 1'b1;
    run(700);
    hold = 1'b0;
    wait (u_refresh.v_count == 9'd101);
    run(3000);
    hold = 1'b1;
    run(9000);
    hold = 1'b0;

    // Hold just after a block read, while its lower pixels are on their way to buffer B
    wait (u_refresh.v_region == 2'd2 && u_refresh.v_count == 9'd160);
    do begin
      @(posedge clk);
    end while (!rr_valid);
    run(2);
    hold = 1'b1;
    run(400);
    hold = 1'b0;
    frames(1);
    $display("hold: %0d black pixels accepted in touched rows", black_pixels);

    // Zero porches
    restart(1, 0, 0, 1, 0, 0);
    frames(2);

    // Odd widths
    restart(3, 9, 5, 1, 2, 1);
    frames(1);
    fill_frame();
    frames(1);

    // Display start with no sync or back porch in either direction
    monitor_restart();
    start_twice(0, 0, 0, 0, 0, 0);
    start_twice(0, 0, 30, 0, 0, 0);
    start_twice(0, 0, 0, 0, 0, 2);
    start_twice(0, 0, 30, 0, 0, 2);
    start_twice(1, 0, 30, 0, 0, 2);
    start_twice(0, 1, 0, 0, 0, 0);

    // Core reset with the display on and no vertical sync
    reset_restart(5, 7, 9, 0, 0, 1);
    reset_restart(0, 7, 9, 0, 0, 1);

    $display("frames %0d, lines %0d, pixels %0d, bank reads %0d", frames_checked, lines_checked, pixels_checked, reads);
    $display("FIGURE refresh_latency_cycles %0d", latency_upper > latency_lower ? latency_upper : latency_lower);
    $display("first pixel after line start: upper lines %0d, lower lines %0d cycles over %0d lines", latency_upper, latency_lower, latency_lines);
    if (errors == 0 && frames_checked == 7 && starts_checked == 16) begin
      $display("REFRESH PASS");
    end else begin
      $display("REFRESH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
