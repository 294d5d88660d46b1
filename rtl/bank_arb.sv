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
  logic                   clear_busy_next;
  logic [3:0]             clear_bank_next;
  logic [BANK_ADDR_W-1:0] clear_index_next;
  logic                   clear_write;

  // WRITE REGISTER
  logic [1:0]             second;
  logic                   drained;                    // nothing queued after this edge but a new entry
  logic                   refill_slot;
  logic                   refill_new;
  logic [BANKS-1:0]       write_select;               // bank of the pending write, none when idle
  logic [BANK_ADDR_W-1:0] write_index;
  logic [WORD_W-1:0]      write_word;

  // GRANT
  logic [ADDR_W-1:0]      read_addr [READS];
  logic [READS-1:0]       read_go;
  logic [BANKS-1:0]       refresh_want;
  logic [BANKS-1:0]       merge_want;
  logic                   write_go;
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
  // Requests and the write register are flops. Only the bank decode and a three-way address mux
  // lie between them and the SRAM pins across the channel, and the write word goes straight out.
  assign read_addr[0] = rr_addr;
  assign read_addr[1] = mr_addr;

  assign read_go[0] = rr_valid & ~hold;
  assign read_go[1] = mr_valid & ~hold & ~(read_go[0] & (rr_addr[14:11] == mr_addr[14:11]));
  assign mr_ready = read_go[1];

  // BANK PORTS
  // A merge read that loses to refresh meets refresh in its own bank, so a write only has to
  // look at the two requests in its bank.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      refresh_want[b] = rr_valid & (rr_addr[14:11] == 4'(b));
      merge_want[b] = mr_valid & (mr_addr[14:11] == 4'(b));
      refresh_here[b] = refresh_want[b] & ~hold;
      merge_here[b] = merge_want[b] & ~refresh_want[b] & ~hold;
      write_here[b] = write_select[b] & ~refresh_want[b] & ~merge_want[b] & ~hold;
      bank_men[b] = (refresh_want[b] | merge_want[b] | write_select[b]) & ~hold;
      bank_wen[b] = write_here[b];
      if (refresh_want[b]) begin
        bank_addr[b*BANK_ADDR_W +: BANK_ADDR_W] = rr_addr[BANK_ADDR_W-1:0];
      end else if (merge_want[b]) begin
        bank_addr[b*BANK_ADDR_W +: BANK_ADDR_W] = mr_addr[BANK_ADDR_W-1:0];
      end else begin
        bank_addr[b*BANK_ADDR_W +: BANK_ADDR_W] = write_index;
      end
      bank_wdata[b*WORD_W +: WORD_W] = write_word;
    end
  end

  assign write_go = |write_here;

  // QUEUE UPDATE
  // wq_ready ignores a dequeue in the same cycle. A freed slot is therefore refilled two edges
  // after its write leaves at the earliest, which keeps a forwarded slot intact until edge 3.
  // Memory clear waits for the queue to drain and keeps wq_ready low until its last write.
  assign tail = head + count[1:0];
  assign wq_ready = (count != 3'(QUEUE_DEPTH)) & ~clear_busy;
  assign enqueue = wq_valid & wq_ready;
  assign dequeue = write_go & (count != '0);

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

  // WRITE REGISTER
  // The pending write has its own register, so no slot mux lies in front of the SRAM inputs. It is
  // loaded on the edge before the write can go: from the slot behind a leaving head, from an entry
  // accepted into an empty queue, or with the clear word and position once a clear has the banks.
  assign second = head + 1'b1;
  assign drained = (count == '0) | (dequeue & ~slot_valid[second]);
  assign refill_slot = dequeue & slot_valid[second];
  assign refill_new = enqueue & drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= '0;
    end else if (refill_slot) begin
      write_select <= BANKS'(1) << slot_addr[second][14:11];
    end else if (refill_new) begin
      write_select <= BANKS'(1) << wq_addr[14:11];
    end else if (drained && clear_busy_next) begin
      write_select <= BANKS'(1) << clear_bank_next;
    end else if (drained) begin
      write_select <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill_slot) begin
      write_index <= slot_addr[second][BANK_ADDR_W-1:0];
      write_word <= slot_data[second];
    end else if (refill_new) begin
      write_index <= wq_addr[BANK_ADDR_W-1:0];
      write_word <= wq_data;
    end else if (drained && clear_busy_next) begin
      write_index <= clear_index_next;
      write_word <= clear_word;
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
  assign clear_write = write_go & (count == '0);

  always_comb begin
    clear_busy_next = clear_busy;
    clear_bank_next = clear_bank;
    clear_index_next = clear_index;
    if (clear_start && !clear_busy) begin
      clear_busy_next = 1'b1;
      clear_bank_next = '0;
      clear_index_next = '0;
    end else if (clear_write) begin
      if (clear_bank == 4'(BANKS - 1)) begin
        clear_bank_next = '0;
        clear_index_next = clear_index + 1'b1;
        if (clear_index == BANK_ADDR_W'(CLEAR_LAST)) begin
          clear_busy_next = 1'b0;
        end
      end else begin
        clear_bank_next = clear_bank + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b0;
      clear_bank <= '0;
      clear_index <= '0;
    end else begin
      clear_busy <= clear_busy_next;
      clear_bank <= clear_bank_next;
      clear_index <= clear_index_next;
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
      if (count != '0) begin
        assert (write_select == BANKS'(1) << slot_addr[head][14:11]);
        assert (write_index == slot_addr[head][BANK_ADDR_W-1:0]);
        assert (write_word == slot_data[head]);
      end else if (clear_busy) begin
        assert (write_select == BANKS'(1) << clear_bank);
        assert (write_index == clear_index);
      end else begin
        assert (write_select == '0);
      end
    end
  end

endmodule
