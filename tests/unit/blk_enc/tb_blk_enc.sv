module tb_blk_enc;
  import ddic_pkg::*;

  parameter int LANES = 2;

  localparam int GROUPS = (BLOCK_PIX + LANES - 1) / LANES;
  localparam int DEPTH = (GROUPS + 12) / GROUPS + 1;
  localparam int MAX_BLOCKS = 1 << 16;
  localparam int MAX_WORDS = 1 << 15;
  localparam int FULL_RATE_BLOCKS = 2000;

  // VECTORS
  logic [BLOCK_W-1:0] block_pix [MAX_BLOCKS];
  logic [WORD_W-1:0] block_word [MAX_BLOCKS];
  logic [BLOCK_W-1:0] block_round [MAX_BLOCKS];
  logic [WORD_W-1:0] decode_word [MAX_WORDS];
  logic [BLOCK_W-1:0] decode_pix [MAX_WORDS];
  int blocks;
  int words;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ENCODER
  logic in_valid = 1'b0;
  logic [BLOCK_W-1:0] in_pix = '0;
  logic [ADDR_W-1:0] in_addr = '0;
  logic in_ready;
  logic out_valid;
  logic [WORD_W-1:0] out_word;
  logic [ADDR_W-1:0] out_addr;
  logic out_ready = 1'b0;
  logic [DEPTH-1:0] busy_valid;
  logic [DEPTH*ADDR_W-1:0] busy_addr;
  logic idle;

  blk_enc #(.LANES(LANES)) u_enc (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_pix     (in_pix),
    .in_addr    (in_addr),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_word   (out_word),
    .out_addr   (out_addr),
    .out_ready  (out_ready),
    .busy_valid (busy_valid),
    .busy_addr  (busy_addr),
    .idle       (idle)
  );

  // DECODERS
  // u_dec decodes the decoder vectors, u_round every word the encoder delivers.
  logic dec_valid = 1'b0;
  logic [WORD_W-1:0] dec_word = '0;
  logic dec_out_valid;
  logic [BLOCK_W-1:0] dec_out_pix;
  logic round_out_valid;
  logic [BLOCK_W-1:0] round_out_pix;

  blk_dec u_dec (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (dec_valid),
    .in_word   (dec_word),
    .out_valid (dec_out_valid),
    .out_pix   (dec_out_pix)
  );

  blk_dec u_round (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (out_valid && out_ready),
    .in_word   (out_word),
    .out_valid (round_out_valid),
    .out_pix   (round_out_pix)
  );

  // SCOREBOARD
  int errors = 0;
  int sent = 0;
  int received = 0;
  int decoded_sent = 0;
  int decoded = 0;
  int rounds = 0;
  int mode1_words = 0;
  int stall_cycles = 0;
  int max_held = 0;
  longint last_accept = -1;
  longint first_accept = -1;
  longint first_latency = -1;
  logic [ADDR_W-1:0] held [$];
  int round_expected [$];
  int decode_expected [$];
  logic [1:0] dec_history = '0;
  logic [1:0] round_history = '0;
  logic stalled = 1'b0;
  logic [WORD_W-1:0] stalled_word;
  logic [ADDR_W-1:0] stalled_addr;

  function automatic logic [ADDR_W-1:0] address_of(int n);
    return ADDR_W'(n * 7 + 3);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      int count;

      // busy export against the blocks held
      count = 0;
      for (int s = 0; s < DEPTH; s++) begin
        count += int'(busy_valid[s]);
      end
      if (count != held.size()) begin
        fail($sformatf("busy export shows %0d blocks, %0d held", count, held.size()));
      end
      foreach (held[n]) begin
        logic found;
        found = 1'b0;
        for (int s = 0; s < DEPTH; s++) begin
          if (busy_valid[s] && busy_addr[ADDR_W*s +: ADDR_W] == held[n]) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("held block %h missing from the busy export", held[n]));
        end
      end
      if (idle != (held.size() == 0)) begin
        fail("idle disagrees with the blocks held");
      end
      if (held.size() > max_held) begin
        max_held = held.size();
      end

      // output held while stalled
      if (stalled && !(out_valid && out_word == stalled_word && out_addr == stalled_addr)) begin
        fail("output changed while stalled");
      end
      stalled <= out_valid && !out_ready;
      stalled_word <= out_word;
      stalled_addr <= out_addr;
      if (out_valid && !out_ready) begin
        stall_cycles++;
      end

      // accepted blocks, at full rate while the output is always ready
      if (in_valid && in_ready) begin
        if (sent < FULL_RATE_BLOCKS && last_accept >= 0 && cycle - last_accept != 64'(GROUPS)) begin
          fail($sformatf("block %0d accepted %0d cycles after the previous one", sent, cycle - last_accept));
        end
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        last_accept = cycle;
        held.push_back(in_addr);
        sent++;
      end

      // words in acceptance order
      if (out_valid && out_ready) begin
        if (received >= sent) begin
          fail("word without a block");
        end else begin
          if (first_latency < 0) begin
            first_latency = cycle - first_accept;
          end
          if (out_word !== block_word[received]) begin
            fail($sformatf("block %0d word %h, expected %h", received, out_word, block_word[received]));
          end
          if (out_addr !== address_of(received)) begin
            fail($sformatf("block %0d address %h, expected %h", received, out_addr, address_of(received)));
          end
          if (out_word[63:60] != 4'd0) begin
            mode1_words++;
          end
          void'(held.pop_front());
          round_expected.push_back(received);
          received++;
        end
      end

      // decoders, exactly two cycles after their words
      dec_history <= {dec_history[0], dec_valid};
      round_history <= {round_history[0], out_valid && out_ready};
      if (dec_out_valid != dec_history[1]) begin
        fail("decoder valid not two cycles after its word");
      end
      if (round_out_valid != round_history[1]) begin
        fail("round trip valid not two cycles after its word");
      end
      if (dec_valid) begin
        decode_expected.push_back(decoded_sent - 1);
      end
      if (dec_out_valid) begin
        int n;
        n = decode_expected.pop_front();
        if (dec_out_pix !== decode_pix[n]) begin
          fail($sformatf("word %h decoded to %h, expected %h", decode_word[n], dec_out_pix, decode_pix[n]));
        end
        decoded++;
      end
      if (round_out_valid) begin
        int n;
        n = round_expected.pop_front();
        if (round_out_pix !== block_round[n]) begin
          fail($sformatf("block %0d decoded to %h, expected %h", n, round_out_pix, block_round[n]));
        end
        rounds++;
      end
    end
  end

  // STAGE LOADS
  // The bench keeps its own timetable of accepted blocks. A register t stages
  // down the pixel feed loads on ages t to t + GROUPS - 1 and keeps its value
  // on every other cycle: feed_line[t] for t up to 5, and lane stage s at
  // 5 + s (mode 0) and 6 + s (mode 1). Their load enables are compared with
  // the timetable too, since a stage that reloads the value it holds changes
  // nothing but its clock.
  localparam int FEED_STAGES = 6;
  localparam int LANE0_STAGE = 5;
  localparam int STAGES = LANE0_STAGE + 5;

  logic [STAGES+GROUPS-2:0] timetable = '0;
  logic [STAGES-1:0] expected_load;
  logic [LANES*PIX_W-1:0] last_feed [FEED_STAGES];
  logic [FEED_STAGES-1:0] last_feed_load = '1;

  always_comb begin
    for (int t = 0; t < STAGES; t++) begin
      expected_load[t] = |timetable[t +: GROUPS];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      timetable <= '0;
    end else begin
      timetable <= {timetable[STAGES+GROUPS-3:0], in_valid && in_ready};
      if (u_enc.load !== expected_load) begin
        fail($sformatf("stage loads %b, timetable %b", u_enc.load, expected_load));
      end
      for (int i = 0; i < FEED_STAGES; i++) begin
        if (!last_feed_load[i] && u_enc.feed_line[i] != last_feed[i]) begin
          fail($sformatf("feed_line[%0d] changed on a cycle that loads nothing", i));
        end
      end
    end
    last_feed <= u_enc.feed_line;
    last_feed_load <= rst ? '1 : expected_load[FEED_STAGES-1:0];
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [3:0] changed0;
    logic [3:0] changed1;

    lane_hold u_hold0 (
      .clk           (clk),
      .load          (expected_load[LANE0_STAGE +: 4]),
      .magnitude     (u_enc.g_lane[j].u_lane0.magnitude),
      .distance      (u_enc.g_lane[j].u_lane0.distance),
      .pair_odd      (u_enc.g_lane[j].u_lane0.pair_odd),
      .pair_distance (u_enc.g_lane[j].u_lane0.pair_distance),
      .index         (u_enc.g_lane[j].u_lane0.index),
      .error         (u_enc.g_lane[j].u_lane0.error),
      .changed       (changed0)
    );

    lane_hold u_hold1 (
      .clk           (clk),
      .load          (expected_load[LANE0_STAGE+1 +: 4]),
      .magnitude     (u_enc.g_lane[j].u_lane1.magnitude),
      .distance      (u_enc.g_lane[j].u_lane1.distance),
      .pair_odd      (u_enc.g_lane[j].u_lane1.pair_odd),
      .pair_distance (u_enc.g_lane[j].u_lane1.pair_distance),
      .index         (u_enc.g_lane[j].u_lane1.index),
      .error         (u_enc.g_lane[j].u_lane1.error),
      .changed       (changed1)
    );

    always @(posedge clk) begin
      if (!rst) begin
        if (u_enc.g_lane[j].u_lane0.load !== expected_load[LANE0_STAGE +: 4]) begin
          fail($sformatf("lane %0d mode 0 loads %b, timetable %b", j, u_enc.g_lane[j].u_lane0.load, expected_load[LANE0_STAGE +: 4]));
        end
        if (u_enc.g_lane[j].u_lane1.load !== expected_load[LANE0_STAGE+1 +: 4]) begin
          fail($sformatf("lane %0d mode 1 loads %b, timetable %b", j, u_enc.g_lane[j].u_lane1.load, expected_load[LANE0_STAGE+1 +: 4]));
        end
        if (changed0 != '0) begin
          fail($sformatf("lane %0d mode 0 stages %b changed on a cycle that loads nothing", j, changed0));
        end
        if (changed1 != '0) begin
          fail($sformatf("lane %0d mode 1 stages %b changed on a cycle that loads nothing", j, changed1));
        end
      end
    end
  end

  // STIMULUS
  // The first blocks run back to back with the output always ready. Later
  // segments of 500 blocks mix input gaps, random output stalls and rare
  // long stalls.
  initial begin
    string path;
    int gap_percent;
    int ready_percent;
    int long_stall;
    int segment;
    int offered;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=DIR");
    end
    if (!$value$plusargs("blocks=%d", blocks) || !$value$plusargs("words=%d", words)) begin
      $fatal(1, "no +blocks=N or +words=N");
    end
    $readmemh({path, "/enc_pix.hex"}, block_pix, 0, blocks - 1);
    $readmemh({path, "/enc_word.hex"}, block_word, 0, blocks - 1);
    $readmemh({path, "/enc_round.hex"}, block_round, 0, blocks - 1);
    $readmemh({path, "/dec_word.hex"}, decode_word, 0, words - 1);
    $readmemh({path, "/dec_pix.hex"}, decode_pix, 0, words - 1);

    repeat (8) @(negedge clk);
    rst = 1'b0;

    gap_percent = 0;
    ready_percent = 100;
    long_stall = 0;
    segment = 0;
    offered = -1;
    while (received < blocks || decoded < words) begin
      @(negedge clk);

      if (sent >= FULL_RATE_BLOCKS + 500 * segment) begin
        segment++;
        gap_percent = $urandom_range(0, 2) * 25;
        ready_percent = 40 + $urandom_range(0, 6) * 10;
      end

      if (long_stall > 0) begin
        long_stall--;
        out_ready = 1'b0;
      end else if (sent >= FULL_RATE_BLOCKS && $urandom_range(0, 999) == 0) begin
        long_stall = $urandom_range(20, 200);
        out_ready = 1'b0;
      end else begin
        out_ready = $urandom_range(0, 99) < ready_percent;
      end

      // An offered block stays on the inputs until it is accepted.
      if (!(in_valid && offered == sent)) begin
        if (sent < blocks && $urandom_range(0, 99) >= gap_percent) begin
          in_valid = 1'b1;
          in_pix = block_pix[sent];
          in_addr = address_of(sent);
          offered = sent;
        end else begin
          in_valid = 1'b0;
        end
      end

      if (decoded_sent < words && $urandom_range(0, 3) != 0) begin
        dec_valid = 1'b1;
        dec_word = decode_word[decoded_sent];
        decoded_sent++;
      end else begin
        dec_valid = 1'b0;
      end

      if (cycle > 64'(blocks) * 64 + 100000) begin
        fail("timeout");
        break;
      end
    end

    repeat (4) @(negedge clk);
    $display("LANES %0d: %0d blocks (%0d mode 1), %0d decoder words, %0d round trips, %0d cycles",
             LANES, received, mode1_words, decoded, rounds, cycle);
    $display("LANES %0d: block interval %0d cycles, first word %0d cycles after acceptance, %0d blocks held at most (DEPTH %0d), %0d stall cycles",
             LANES, GROUPS, first_latency, max_held, DEPTH, stall_cycles);
    if (errors == 0 && received == blocks && decoded == words && rounds == blocks) begin
      $display("TEST PASSED");
    end else begin
      $display("TEST FAILED: %0d errors", errors);
    end
    $finish;
  end

endmodule
