`timescale 1ns / 1ps

module gather_tb;
  import ddic_pkg::*;

  localparam int ENC_DEPTH = 6;
  localparam int FIFO_DEPTH = 16;
  localparam int STIM_MAX = 262144;
  localparam int JOB_MAX = 65536;
  localparam real CORE_NS = 11.574;

  // SETTINGS
  string case_dir;
  int idle_setting;
  int strict;
  int chaos_setting;
  int seed;
  int busy_at_end;
  real link_ns;

  // CLOCKS AND RESET
  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst = 1'b1;
  logic [1:0] chaos;
  logic link_running = 1'b0;

  always #(CORE_NS / 2.0) clk = ~clk;

  always begin
    #(link_ns / 2.0);
    link_clk = ~link_clk;
  end

  // EXPECTED DATA
  logic [95:0] stim [STIM_MAX];
  logic [215:0] jobs [JOB_MAX];
  logic [15:0] reads [JOB_MAX];
  int stim_count;
  int job_count;
  int read_count;

  // DUT SIGNALS
  logic rd_valid;
  logic [ENTRY_W-1:0] rd_data;
  logic rd_en;
  logic [15:0] idle_time;
  logic hold;
  logic mr_valid;
  logic [ADDR_W-1:0] mr_addr;
  logic mr_ready;
  logic mr_rvalid;
  logic [BLOCK_W-1:0] mr_rpix;
  logic blk_valid;
  logic [BLOCK_W-1:0] blk_pix;
  logic [ADDR_W-1:0] blk_addr;
  logic blk_ready;
  logic [ENC_DEPTH-1:0] enc_busy_valid;
  logic [ENC_DEPTH*ADDR_W-1:0] enc_busy_addr;
  logic busy;
  logic [LINE_W-1:0] bist_rdata;
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic [LINE_ADDR_W-1:0] bist_addr = '0;
  logic [LINE_W-1:0] bist_wdata = '0;
  logic bist_hold = 1'b0;
  logic stress_hold;

  logic wq_valid;
  logic [BLOCK_W-1:0] wq_pix;
  logic [ADDR_W-1:0] wq_addr;
  logic wq_ready;
  logic enc_idle;
  logic mem_idle;

  // UNIT CLOCK GATE
  // The unit runs on a gated clock as in the core, so a state change outside busy shows up here.
  logic gate_enable;
  logic gate_latch;
  logic unit_clk;
  longint gated_cycles;

  assign gate_enable = rst || busy || rd_valid || hold;

  always_latch begin
    if (!clk) begin
      gate_latch = gate_enable;
    end
  end

  assign unit_clk = clk && gate_latch;

  blk_gather #(
    .ENC_DEPTH (ENC_DEPTH)
  ) dut (
    .clk            (unit_clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_en          (rd_en),
    .idle_time      (idle_time),
    .hold           (hold),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_rdata     (bist_rdata),
    .mr_valid       (mr_valid),
    .mr_addr        (mr_addr),
    .mr_ready       (mr_ready),
    .mr_rvalid      (mr_rvalid),
    .mr_rpix        (mr_rpix),
    .blk_valid      (blk_valid),
    .blk_pix        (blk_pix),
    .blk_addr       (blk_addr),
    .blk_ready      (blk_ready),
    .enc_busy_valid (enc_busy_valid),
    .enc_busy_addr  (enc_busy_addr),
    .busy           (busy)
  );

  enc_model #(
    .DEPTH (ENC_DEPTH)
  ) u_enc (
    .clk        (clk),
    .rst        (rst),
    .chaos      (chaos),
    .in_valid   (blk_valid),
    .in_pix     (blk_pix),
    .in_addr    (blk_addr),
    .in_ready   (blk_ready),
    .out_valid  (wq_valid),
    .out_pix    (wq_pix),
    .out_addr   (wq_addr),
    .out_ready  (wq_ready),
    .busy_valid (enc_busy_valid),
    .busy_addr  (enc_busy_addr),
    .idle       (enc_idle)
  );

  mem_model u_mem (
    .clk       (clk),
    .rst       (rst),
    .chaos     (chaos),
    .wq_valid  (wq_valid),
    .wq_addr   (wq_addr),
    .wq_pix    (wq_pix),
    .wq_ready  (wq_ready),
    .mr_valid  (mr_valid),
    .mr_addr   (mr_addr),
    .mr_ready  (mr_ready),
    .mr_rvalid (mr_rvalid),
    .mr_rpix   (mr_rpix),
    .idle      (mem_idle)
  );

  // FIFO STAND-IN
  // Each side sees the other's pointer two of its own cycles late, as through Gray synchronizers.
  logic [ENTRY_W-1:0] fifo [FIFO_DEPTH];
  int writes;
  int pops;
  int pops_seen [2];
  int writes_seen [2];
  int next_stim;
  int gap_left;
  int overflows;
  int max_fill;
  longint stall_cycles;

  always @(posedge link_clk) begin
    pops_seen[1] <= pops_seen[0];
    pops_seen[0] <= pops;
    if (link_running && next_stim < stim_count) begin
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end else if (writes - pops_seen[1] < FIFO_DEPTH) begin
        fifo[writes % FIFO_DEPTH] <= stim[next_stim][ENTRY_W-1:0];
        writes <= writes + 1;
        next_stim <= next_stim + 1;
        gap_left <= int'(stim[next_stim + 1][70:53]);
      end else if (strict != 0) begin
        overflows <= overflows + 1;
        next_stim <= next_stim + 1;
        gap_left <= int'(stim[next_stim + 1][70:53]);
      end else begin
        stall_cycles <= stall_cycles + 1;
      end
    end
  end

  assign rd_valid = writes_seen[1] > pops;
  assign rd_data = fifo[pops % FIFO_DEPTH];

  always @(posedge clk) begin
    writes_seen[1] <= writes_seen[0];
    writes_seen[0] <= writes;
    if (rd_valid && rd_en) begin
      pops <= pops + 1;
    end
    if (writes_seen[1] - pops > max_fill) begin
      max_fill <= writes_seen[1] - pops;
    end
  end

  // RATE
  longint cycle;
  longint first_pop_cycle;
  longint last_pop_cycle;
  longint pixels_taken;
  realtime first_push_time;
  realtime last_push_time;
  longint pixels_pushed;

  // The longest wait of an entry held back by a flush, from the previous entry taken.
  longint flush_wait_max;

  always @(posedge clk) begin
    if (rd_valid && rd_en && pops > 0 && stim[pops][94:71] != stim[pops - 1][94:71]) begin
      if (cycle - last_pop_cycle > flush_wait_max) begin
        flush_wait_max <= cycle - last_pop_cycle;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!gate_latch) begin
      gated_cycles <= gated_cycles + 1;
    end
    if (rd_valid && rd_en) begin
      if (pops == 0) begin
        first_pop_cycle <= cycle;
      end
      last_pop_cycle <= cycle;
      if (rd_data[52:51] == KIND_PIX) begin
        pixels_taken <= pixels_taken + longint'(rd_data[49:48]);
      end
    end
  end

  always @(posedge link_clk) begin
    if (link_running && next_stim < stim_count && gap_left == 0 && writes - pops_seen[1] < FIFO_DEPTH) begin
      if (writes == 0) begin
        first_push_time = $realtime;
      end
      last_push_time = $realtime;
      if (stim[next_stim][52:51] == KIND_PIX) begin
        pixels_pushed += longint'(stim[next_stim][49:48]);
      end
    end
  end

  // HOLD PULSES
  int hold_left;
  int hold_wait;

  assign hold = stress_hold || bist_hold;

  always @(posedge clk) begin
    if (rst || chaos != 2'd1) begin
      stress_hold <= 1'b0;
      hold_left <= 0;
      hold_wait <= 300;
    end else if (hold_left > 0) begin
      hold_left <= hold_left - 1;
      stress_hold <= hold_left > 1;
    end else if (hold_wait > 0) begin
      hold_wait <= hold_wait - 1;
    end else begin
      stress_hold <= 1'b1;
      hold_left <= 3 + int'($urandom_range(40));
      hold_wait <= 200 + int'($urandom_range(800));
    end
  end

  // CHECKS
  int errors;
  int jobs_seen;
  int reads_seen;
  longint last_progress;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    if (!rst) begin
      if (wq_valid && wq_ready) begin
        if (jobs_seen >= job_count) begin
          report_error($sformatf("extra job for block %04x", wq_addr));
        end else if (wq_addr != jobs[jobs_seen][214:200] || wq_pix != jobs[jobs_seen][191:0]) begin
          report_error($sformatf("job %0d: block %04x pixels %048x, expected block %04x mask %02x pixels %048x",
                                 jobs_seen, wq_addr, wq_pix, jobs[jobs_seen][214:200],
                                 jobs[jobs_seen][199:192], jobs[jobs_seen][191:0]));
        end
        jobs_seen <= jobs_seen + 1;
        last_progress <= cycle;
      end

      if (mr_valid && mr_ready) begin
        if (reads_seen >= read_count) begin
          report_error($sformatf("extra merge read of block %04x", mr_addr));
        end else if (mr_addr != reads[reads_seen][14:0]) begin
          report_error($sformatf("merge read %0d of block %04x, expected %04x", reads_seen, mr_addr,
                                 reads[reads_seen][14:0]));
        end
        for (int k = 0; k < ENC_DEPTH; k++) begin
          if (enc_busy_valid[k] && enc_busy_addr[ADDR_W*k +: ADDR_W] == mr_addr) begin
            report_error($sformatf("merge read of block %04x while it is in the encoder", mr_addr));
          end
        end
        reads_seen <= reads_seen + 1;
      end

      if (rd_valid && rd_en && jobs_seen < int'(stim[pops][94:71])) begin
        report_error($sformatf("entry %0d taken with %0d blocks out of the encoder, %0d flushed before it",
                               pops, jobs_seen, stim[pops][94:71]));
      end

      if (hold && (dut.u_buf_a.a_men || dut.u_buf_a.b_men)) begin
        report_error("buffer A access while hold is high");
      end
      if (hold && rd_en) begin
        report_error("entry taken while hold is high");
      end
      if (strict != 0 && overflows > 0 && errors == 0) begin
        report_error("FIFO overflow at link rate");
      end
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    if (!$value$plusargs("idle_time=%d", idle_setting)) idle_setting = 8;
    if (!$value$plusargs("strict=%d", strict)) strict = 0;
    if (!$value$plusargs("chaos=%d", chaos_setting)) chaos_setting = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("busy_at_end=%d", busy_at_end)) busy_at_end = 0;
    if (!$value$plusargs("link_ns=%f", link_ns)) link_ns = 20.0;
    void'($urandom(seed));
    chaos = 2'(chaos_setting);
    idle_time = 16'(idle_setting);

    for (int i = 0; i < STIM_MAX; i++) stim[i] = '0;
    for (int i = 0; i < JOB_MAX; i++) jobs[i] = '0;
    for (int i = 0; i < JOB_MAX; i++) reads[i] = '0;
    $readmemh({case_dir, "/stim.hex"}, stim);
    $readmemh({case_dir, "/jobs.hex"}, jobs);
    $readmemh({case_dir, "/reads.hex"}, reads);
    stim_count = 0;
    while (stim_count < STIM_MAX && stim[stim_count][95]) stim_count++;
    job_count = 0;
    while (job_count < JOB_MAX && jobs[job_count][215]) job_count++;
    read_count = 0;
    while (read_count < JOB_MAX && reads[read_count][15]) read_count++;

    writes = 0;
    pops = 0;
    pops_seen = '{0, 0};
    writes_seen = '{0, 0};
    next_stim = 0;
    gap_left = int'(stim[0][70:53]);
    overflows = 0;
    max_fill = 0;
    stall_cycles = 0;
    cycle = 0;
    pixels_taken = 0;
    gated_cycles = 0;
    flush_wait_max = 0;
    pixels_pushed = 0;
    errors = 0;
    jobs_seen = 0;
    reads_seen = 0;
    last_progress = 0;

    repeat (10) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);

    // A short BIST pass through the buffer A port, framed by hold as mbist does it.
    @(negedge clk);
    bist_hold = 1'b1;
    @(negedge clk);
    bist_en = 1'b1;
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      bist_men = 1'b1;
      bist_wen = 1'b1;
      bist_addr = 9'(i * 61);
      bist_wdata = 32'hA5000000 | 32'(i);
    end
    for (int i = 0; i < 9; i++) begin
      @(negedge clk);
      if (i > 0 && bist_rdata != (32'hA5000000 | 32'(i - 1))) begin
        report_error($sformatf("BIST read %0d gave %08x", i - 1, bist_rdata));
      end
      bist_men = i < 8;
      bist_wen = 1'b0;
      bist_addr = 9'(i * 61);
    end
    bist_men = 1'b0;
    @(negedge clk);
    bist_en = 1'b0;
    @(negedge clk);
    bist_hold = 1'b0;

    link_running = 1'b1;

    // Wait for the stream, the expected jobs and a quiet spell with nothing more coming out.
    while (!(next_stim >= stim_count && rd_valid == 1'b0 && jobs_seen >= job_count && reads_seen >= read_count
             && enc_idle && mem_idle && busy == 1'(busy_at_end) && cycle - last_progress > 2000)) begin
      @(posedge clk);
      if (cycle - last_progress > 200000 && cycle > 200000) begin
        report_error($sformatf("no progress: %0d of %0d jobs, %0d of %0d merge reads, entry %0d of %0d",
                               jobs_seen, job_count, reads_seen, read_count, next_stim, stim_count));
        break;
      end
    end
    repeat (500) @(posedge clk);

    if (jobs_seen != job_count) report_error($sformatf("%0d jobs, expected %0d", jobs_seen, job_count));
    if (reads_seen != read_count) report_error($sformatf("%0d merge reads, expected %0d", reads_seen, read_count));
    if (busy != 1'(busy_at_end)) report_error($sformatf("busy %0d at the end, expected %0d", busy, busy_at_end));

    $display("RATE %s entries %0d pixels %0d entries_per_us %0.1f link_mpx_s %0.1f unit_mpx_s %0.1f px_per_cycle %0.3f overflows %0d max_fill %0d link_stall_cycles %0d",
             case_dir, stim_count, pixels_taken,
             1000.0 * real'(pops) / (real'(last_pop_cycle - first_pop_cycle + 1) * CORE_NS),
             1000.0 * real'(pixels_pushed) / (last_push_time - first_push_time + link_ns),
             1000.0 * real'(pixels_taken) / (real'(last_pop_cycle - first_pop_cycle + 1) * CORE_NS),
             real'(pixels_taken) / real'(last_pop_cycle - first_pop_cycle + 1),
             overflows, max_fill, stall_cycles);
    $display("JOBS %0d of %0d, merge reads %0d of %0d, longest flush wait %0d cycles, unit clock off %0d of %0d cycles, errors %0d",
             jobs_seen, job_count, reads_seen, read_count, flush_wait_max, gated_cycles, cycle, errors);
    if (errors == 0) begin
      $display("GATHER PASS");
    end else begin
      $display("GATHER FAIL");
    end
    $finish;
  end

endmodule
