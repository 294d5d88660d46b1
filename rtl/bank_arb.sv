// Write queue, per-bank grant and forwarding of queued words in front of the ten frame banks.
module bank_arb
  import ddic_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          wq_valid,
  input  logic [ADDR_W-1:0]             wq_addr,
  input  logic [WORD_W-1:0]             wq_data,
  output logic                          wq_ready,
  input  logic                          mr_valid,
  input  logic [ADDR_W-1:0]             mr_addr,
  output logic                          mr_ready,
  output logic                          mr_rvalid,
  output logic [WORD_W-1:0]             mr_rdata,
  input  logic                          rr_valid,
  input  logic [ADDR_W-1:0]             rr_addr,
  output logic                          rr_rvalid,
  output logic [WORD_W-1:0]             rr_rdata,
  input  logic                          clear_start,
  input  logic [WORD_W-1:0]             clear_word,
  output logic                          clear_busy,
  input  logic                          hold,
  output logic [BANKS-1:0]              bank_men,
  output logic [BANKS-1:0]              bank_wen,
  output logic [BANKS*BANK_ADDR_W-1:0]  bank_addr,
  output logic [BANKS*WORD_W-1:0]       bank_wdata,
  input  logic [BANKS*WORD_W-1:0]       bank_rdata,
  output logic                          busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam int READS = 2;                                   // port 0 refresh, port 1 merge
  localparam int CLEAR_LAST = V_ACTIVE / 2 * WORDS_PER_ROW - 1;

  // WRITE QUEUE STATE
  logic [QUEUE_DEPTH-1:0] slot_valid;
  logic [ADDR_W-1:0]      slot_addr [QUEUE_DEPTH];
  logic [WORD_W-1:0]      slot_data [QUEUE_DEPTH];
  logic [1:0]             head;
  logic [2:0]             count;
  logic [1:0]             tail;
  logic                   enqueue;
  logic                   dequeue;

  // CLEAR STATE
  logic [3:0]             clear_bank;
  logic [BANK_ADDR_W-1:0] clear_index;

  // GRANT
  logic [ADDR_W-1:0]      read_addr [READS];
  logic [READS-1:0]       read_go;
  logic [ADDR_W-1:0]      head_addr;
  logic                   write_want;
  logic                   write_go;
  logic [3:0]             write_bank;
  logic [BANK_ADDR_W-1:0] write_index;
  logic [WORD_W-1:0]      write_data;
  logic [BANKS-1:0]       refresh_here;
  logic [BANKS-1:0]       merge_here;
  logic [BANKS-1:0]       write_here;

  // FORWARDING
  logic [QUEUE_DEPTH-1:0] match [READS];
  logic [QUEUE_DEPTH-1:0] match_by_age [READS];
  logic [READS-1:0]       hit;
  logic [1:0]             youngest_age [READS];
  logic [1:0]             youngest [READS];

  // READ PIPELINE
  logic [READS-1:0]       stage1_valid;
  logic [3:0]             stage1_bank [READS];
  logic [READS-1:0]       stage1_hit;
  logic [1:0]             stage1_slot [READS];
  logic [READS-1:0]       stage2_valid;
  logic [3:0]             stage2_bank [READS];
  logic [READS-1:0]       stage2_hit;
  logic [1:0]             stage2_slot [READS];
  logic [READS-1:0]       result_valid;
  logic [WORD_W-1:0]      result_word [READS];

  // GRANT
  // Requests and queue slots are flops. Only the head slot mux, the bank compares and a three-way
  // address mux lie between them and the SRAM pins across the channel.
  assign read_addr[0] = rr_addr;
  assign read_addr[1] = mr_addr;

  assign read_go[0] = rr_valid & ~hold;
  assign read_go[1] = mr_valid & ~hold & ~(read_go[0] & (rr_addr[14:11] == mr_addr[14:11]));
  assign mr_ready = read_go[1];

  assign head_addr = slot_addr[head];
  assign write_want = slot_valid[head] | clear_busy;
  assign write_bank = slot_valid[head] ? head_addr[14:11] : clear_bank;
  assign write_index = slot_valid[head] ? head_addr[BANK_ADDR_W-1:0] : clear_index;
  assign write_data = slot_valid[head] ? slot_data[head] : clear_word;

  assign write_go = write_want
                  & ~hold
                  & ~(read_go[0] & (rr_addr[14:11] == write_bank))
                  & ~(read_go[1] & (mr_addr[14:11] == write_bank));

  // BANK PORTS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      refresh_here[b] = read_go[0] & (rr_addr[14:11] == 4'(b));
      merge_here[b] = read_go[1] & (mr_addr[14:11] == 4'(b));
      write_here[b] = write_go & (write_bank == 4'(b));
      bank_men[b] = refresh_here[b] | merge_here[b] | write_here[b];
      bank_wen[b] = write_here[b];
      if (refresh_here[b]) begin
        bank_addr[b*BANK_ADDR_W +: BANK_ADDR_W] = rr_addr[BANK_ADDR_W-1:0];
      end else if (merge_here[b]) begin
        bank_addr[b*BANK_ADDR_W +: BANK_ADDR_W] = mr_addr[BANK_ADDR_W-1:0];
      end else begin
        bank_addr[b*BANK_ADDR_W +: BANK_ADDR_W] = write_index;
      end
      bank_wdata[b*WORD_W +: WORD_W] = write_data;
    end
  end

  // QUEUE UPDATE
  // wq_ready ignores a dequeue in the same cycle. A freed slot is therefore refilled two edges
  // after its write leaves at the earliest, which keeps a forwarded slot intact until edge 3.
  // Memory clear waits for the queue to drain and keeps wq_ready low until its last write.
  assign tail = head + count[1:0];
  assign wq_ready = (count != 3'(QUEUE_DEPTH)) & ~clear_busy;
  assign enqueue = wq_valid & wq_ready;
  assign dequeue = write_go & slot_valid[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      head <= '0;
      count <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (enqueue && tail == 2'(i)) begin
          slot_valid[i] <= 1'b1;
        end else if (dequeue && head == 2'(i)) begin
          slot_valid[i] <= 1'b0;
        end
      end
      if (dequeue) begin
        head <= head + 1'b1;
      end
      count <= count + 3'(enqueue) - 3'(dequeue);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (enqueue && tail == 2'(i)) begin
        slot_addr[i] <= wq_addr;
        slot_data[i] <= wq_data;
      end
    end
  end

  // FORWARDING
  // The youngest queued write of the block wins. Only its slot number travels with the read,
  // and the word is taken from the slot at edge 3.
  always_comb begin
    for (int p = 0; p < READS; p++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        match[p][i] = slot_valid[i] & (slot_addr[i] == read_addr[p]);
      end
      for (int age = 0; age < QUEUE_DEPTH; age++) begin
        match_by_age[p][age] = match[p][2'(head + 2'(age))];
      end
      hit[p] = |match[p];
      youngest_age[p] = '0;
      for (int age = 1; age < QUEUE_DEPTH; age++) begin
        if (match_by_age[p][age]) begin
          youngest_age[p] = 2'(age);
        end
      end
      youngest[p] = head + youngest_age[p];
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= '0;
      stage2_valid <= '0;
      result_valid <= '0;
    end else begin
      stage1_valid <= read_go;
      stage2_valid <= stage1_valid;
      result_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < READS; p++) begin
      if (read_go[p]) begin
        stage1_bank[p] <= read_addr[p][14:11];
        stage1_hit[p] <= hit[p];
        stage1_slot[p] <= youngest[p];
      end
      if (stage1_valid[p]) begin
        stage2_bank[p] <= stage1_bank[p];
        stage2_hit[p] <= stage1_hit[p];
        stage2_slot[p] <= stage1_slot[p];
      end
      if (stage2_valid[p]) begin
        if (stage2_hit[p]) begin
          result_word[p] <= slot_data[stage2_slot[p]];
        end else begin
          result_word[p] <= bank_rdata[stage2_bank[p]*WORD_W +: WORD_W];
        end
      end
    end
  end

  assign rr_rvalid = result_valid[0];
  assign rr_rdata = result_word[0];
  assign mr_rvalid = result_valid[1];
  assign mr_rdata = result_word[1];

  // MEMORY CLEAR
  // Blocks are written in bank order within each word, so consecutive writes go to different banks.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b0;
      clear_bank <= '0;
      clear_index <= '0;
    end else if (clear_start && !clear_busy) begin
      clear_busy <= 1'b1;
      clear_bank <= '0;
      clear_index <= '0;
    end else if (write_go && !slot_valid[head]) begin
      if (clear_bank == 4'(BANKS - 1)) begin
        clear_bank <= '0;
        clear_index <= clear_index + 1'b1;
        if (clear_index == BANK_ADDR_W'(CLEAR_LAST)) begin
          clear_busy <= 1'b0;
        end
      end else begin
        clear_bank <= clear_bank + 1'b1;
      end
    end
  end

  // UNIT CLOCK ENABLE
  assign busy = wq_valid
              | mr_valid
              | rr_valid
              | clear_start
              | clear_busy
              | (count != '0)
              | (|stage1_valid)
              | (|stage2_valid)
              | (|result_valid);

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!hold || bank_men == '0);
      assert ((count == '0) == (slot_valid == '0));
      for (int b = 0; b < BANKS; b++) begin
        assert (32'(refresh_here[b]) + 32'(merge_here[b]) + 32'(write_here[b]) <= 1);
      end
      for (int p = 0; p < READS; p++) begin
        for (int age = 0; age < QUEUE_DEPTH; age++) begin
          if (read_go[p] && match_by_age[p][age]) begin
            assert (hit[p] && youngest_age[p] >= 2'(age));
          end
        end
        assert (!(enqueue && stage1_valid[p] && stage1_hit[p] && tail == stage1_slot[p]));
      end
    end
  end

endmodule
