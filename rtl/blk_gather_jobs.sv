// Job slots between block assembly and the encoder, with the merge reads of partial blocks.
module blk_gather_jobs
  import ddic_pkg::*;
#(
  parameter int SLOTS = 3,
  parameter int ENC_DEPTH = 4,
  localparam int SLOT_W = $clog2(SLOTS)
) (
  input  logic clk,
  input  logic rst,

  input  logic alloc_valid,
  input  logic [ADDR_W-1:0] alloc_addr,
  input  logic alloc_merge,                    // block predicted partial
  output logic [SLOT_W-1:0] alloc_slot,
  output logic full,
  output logic empty,

  input  logic lower_valid,
  input  logic [SLOT_W-1:0] lower_slot,
  input  logic [1:0] lower_index,
  input  logic [PIX_W-1:0] lower_pix,

  input  logic upper_valid,
  input  logic upper_close,                    // last write of the block, or a close alone
  input  logic [SLOT_W-1:0] upper_slot,
  input  logic [1:0] upper_index,
  input  logic [PIX_W-1:0] upper_pix,

  output logic mr_valid,
  output logic [ADDR_W-1:0] mr_addr,
  input  logic mr_ready,
  input  logic mr_rvalid,
  input  logic [BLOCK_W-1:0] mr_rpix,

  output logic blk_valid,
  output logic [BLOCK_W-1:0] blk_pix,
  output logic [ADDR_W-1:0] blk_addr,
  input  logic blk_ready,

  input  logic [ENC_DEPTH-1:0] enc_busy_valid,
  input  logic [ENC_DEPTH*ADDR_W-1:0] enc_busy_addr
);

  // SLOT STATE
  logic [SLOTS-1:0] used;
  logic [SLOTS-1:0] closed;
  logic [SLOTS-1:0] merge;                     // merge read needed
  logic [SLOTS-1:0] checked;                   // merge read issued or found unneeded
  logic [SLOTS-1:0] done;                      // old pixels merged
  logic [ADDR_W-1:0] slot_addr [SLOTS];
  logic [BLOCK_PIX-1:0] slot_mask [SLOTS];
  logic [PIX_W-1:0] slot_pix [SLOTS][BLOCK_PIX];

  // POINTERS
  logic [SLOT_W-1:0] head;
  logic [SLOT_W-1:0] tail;
  logic [SLOT_W-1:0] read_slot;                // next slot in order to check for a merge read

  // RETURN ORDER
  logic [SLOT_W-1:0] return_slot [SLOTS];
  logic [SLOT_W-1:0] return_wr;
  logic [SLOT_W-1:0] return_rd;

  logic accept;
  logic granted;
  logic early;
  logic candidate;
  logic wanted;
  logic skip;
  logic hazard;
  logic issue;
  logic [ADDR_W-1:0] candidate_addr;
  logic [SLOT_W-1:0] return_target;

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    if (slot == SLOT_W'(SLOTS - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // HAND-OFF
  assign blk_valid = used[head] && closed[head] && checked[head] && (!merge[head] || done[head]);
  assign blk_addr = slot_addr[head];
  assign accept = blk_valid && blk_ready;

  always_comb begin
    for (int i = 0; i < BLOCK_PIX; i++) begin
      blk_pix[PIX_W*i +: PIX_W] = slot_pix[head][i];
    end
  end

  assign alloc_slot = tail;
  assign full = used[tail];
  assign empty = !(|used);

  // MERGE READ CANDIDATE
  // Slots that are used and already checked are exactly the ones older than the candidate, so a
  // younger slot of the same block never holds the candidate back. A slot allocated while every
  // older one is checked is its own candidate at once, which saves a cycle on a run of merges.
  assign early = alloc_valid && read_slot == tail;
  assign candidate = used[read_slot] && !checked[read_slot];
  assign candidate_addr = early ? alloc_addr : slot_addr[read_slot];
  assign wanted = early ? alloc_merge : candidate && merge[read_slot];
  assign skip = candidate && closed[read_slot] && !merge[read_slot];
  assign granted = mr_valid && mr_ready;

  always_comb begin
    hazard = 1'b0;
    for (int k = 0; k < ENC_DEPTH; k++) begin
      if (enc_busy_valid[k] && enc_busy_addr[ADDR_W*k +: ADDR_W] == candidate_addr) begin
        hazard = 1'b1;
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (used[s] && checked[s] && slot_addr[s] == candidate_addr) begin
        hazard = 1'b1;
      end
    end
  end

  assign issue = wanted && !hazard && !mr_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      mr_valid <= 1'b0;
    end else if (issue) begin
      mr_valid <= 1'b1;
    end else if (mr_ready) begin
      mr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      mr_addr <= candidate_addr;
    end
  end

  // POINTER UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      read_slot <= '0;
      return_wr <= '0;
      return_rd <= '0;
    end else begin
      if (accept) begin
        head <= next_slot(head);
      end
      if (alloc_valid) begin
        tail <= next_slot(tail);
      end
      if (granted || skip) begin
        read_slot <= next_slot(read_slot);
      end
      if (granted) begin
        return_wr <= next_slot(return_wr);
      end
      if (mr_rvalid) begin
        return_rd <= next_slot(return_rd);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      return_slot[return_wr] <= read_slot;
    end
  end

  assign return_target = return_slot[return_rd];

  // SLOT FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      used <= '0;
      closed <= '0;
      merge <= '0;
      checked <= '0;
      done <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic [BLOCK_PIX-1:0] mask_next;

        mask_next = slot_mask[s];
        if (alloc_valid && tail == SLOT_W'(s)) begin
          mask_next = '0;
        end
        if (lower_valid && lower_slot == SLOT_W'(s)) begin
          mask_next[{1'b1, lower_index}] = 1'b1;
        end
        if (upper_valid && upper_slot == SLOT_W'(s)) begin
          mask_next[{1'b0, upper_index}] = 1'b1;
        end

        if (alloc_valid && tail == SLOT_W'(s)) begin
          used[s] <= 1'b1;
          closed[s] <= 1'b0;
          merge[s] <= alloc_merge;
          checked[s] <= 1'b0;
          done[s] <= 1'b0;
        end else if (accept && head == SLOT_W'(s)) begin
          used[s] <= 1'b0;
        end

        if (upper_close && upper_slot == SLOT_W'(s)) begin
          closed[s] <= 1'b1;
          if (mask_next != '1) begin
            merge[s] <= 1'b1;
          end
        end

        if ((granted || skip) && read_slot == SLOT_W'(s)) begin
          checked[s] <= 1'b1;
        end

        if (mr_rvalid && return_target == SLOT_W'(s)) begin
          done[s] <= 1'b1;
        end
      end
    end
  end

  // SLOT CONTENTS
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (alloc_valid && tail == SLOT_W'(s)) begin
        slot_addr[s] <= alloc_addr;
        slot_mask[s] <= '0;
      end

      if (lower_valid && lower_slot == SLOT_W'(s)) begin
        slot_mask[s][{1'b1, lower_index}] <= 1'b1;
      end
      if (upper_valid && upper_slot == SLOT_W'(s)) begin
        slot_mask[s][{1'b0, upper_index}] <= 1'b1;
      end

      // New pixels win over old ones that return in the same cycle.
      for (int i = 0; i < 4; i++) begin
        if (upper_valid && upper_slot == SLOT_W'(s) && upper_index == 2'(i)) begin
          slot_pix[s][i] <= upper_pix;
        end else if (mr_rvalid && return_target == SLOT_W'(s) && !slot_mask[s][i]) begin
          slot_pix[s][i] <= mr_rpix[PIX_W*i +: PIX_W];
        end
        if (lower_valid && lower_slot == SLOT_W'(s) && lower_index == 2'(i)) begin
          slot_pix[s][4+i] <= lower_pix;
        end else if (mr_rvalid && return_target == SLOT_W'(s) && !slot_mask[s][4+i]) begin
          slot_pix[s][4+i] <= mr_rpix[PIX_W*(4+i) +: PIX_W];
        end
      end
    end
  end

endmodule
