// March C- memory test, two SRAMs at a time, through the SRAM BIST ports.
module mbist
  import ddic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic [SRAMS-1:0]       sel,
  input  logic [BANK_ADDR_W-1:0] addr_lo,
  input  logic [BANK_ADDR_W-1:0] addr_hi,
  output logic                   busy,
  output logic                   done,
  output logic [SRAMS-1:0]       fail,
  output logic                   hold,
  output logic [SRAMS-1:0]       bist_en,
  output logic                   bist_men,
  output logic                   bist_wen,
  output logic                   bist_ren,
  output logic [BANK_ADDR_W-1:0] bist_addr,
  output logic [WORD_W-1:0]      bist_wdata,
  output logic                   bist_check,
  output logic [WORD_W-1:0]      bist_expect,
  output logic                   bist_clear,
  input  logic [BANKS-1:0]       slice_fail,
  input  logic [LINE_W-1:0]      buf_a_rdata,
  input  logic [LINE_W-1:0]      buf_b_rdata
);

  localparam int PAIRS = SRAMS / 2;
  localparam int LINE_PAIR = PAIRS - 1;
  localparam logic [BANK_ADDR_W-1:0] LINE_LAST = BANK_ADDR_W'((1 << LINE_ADDR_W) - 1);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    SELECT,
    ENABLE,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  state_t                 state;
  logic [SRAMS-1:0]       sel_q;
  logic [BANK_ADDR_W-1:0] lo_q;
  logic [BANK_ADDR_W-1:0] hi_q;
  logic [BANK_ADDR_W-1:0] line_hi;
  logic [PAIRS-1:0]       pair_todo;
  logic [PAIRS-1:0]       todo_first;
  logic [2:0]             pair;
  logic [2:0]             pair_first;
  logic [BANK_ADDR_W-1:0] last_addr;
  logic [1:0]             drain_count;

  // MARCH POSITION
  logic                   background;     // 0 solid, 1 checkerboard
  logic [2:0]             element;
  logic                   step;           // second operation of a read-write element
  logic [BANK_ADDR_W-1:0] address;
  logic                   two_ops;
  logic                   down;
  logic                   op_write;
  logic                   op_value;
  logic                   at_end;

  // DATA AND COMPARE
  // A March word is one bit pattern repeated, so only its even and odd bit values are kept.
  logic [1:0]             data_bits;
  logic                   read_last;
  logic [1:0]             expect_last;
  logic [1:0]             expect_bits;
  logic [LINE_W-1:0]      buf_a_data;
  logic [LINE_W-1:0]      buf_b_data;
  logic [1:0]             buf_fail;

  // RANGES
  // Buffers have 512 words, so their last address is clipped to 511. An empty range skips the SRAM.
  assign line_hi = (hi_q > LINE_LAST) ? LINE_LAST : hi_q;

  // PAIRS TO TEST
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      if (p == LINE_PAIR) begin
        todo_first[p] = (sel_q[2*p] | sel_q[2*p+1]) & (lo_q <= line_hi);
      end else begin
        todo_first[p] = (sel_q[2*p] | sel_q[2*p+1]) & (lo_q <= hi_q);
      end
    end
  end

  assign last_addr = (pair == 3'(LINE_PAIR)) ? line_hi : hi_q;

  always_comb begin
    pair_first = '0;
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (pair_todo[p]) begin
        pair_first = 3'(p);
      end
    end
  end

  // MARCH OPERATION
  // Elements 0 to 5 are: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign op_write = (element == 3'd0) | step;
  assign op_value = ((element == 3'd1) | (element == 3'd3)) ? step
                  : ((element == 3'd2) | (element == 3'd4)) ? ~step
                  : 1'b0;
  assign at_end = down ? (address == lo_q) : (address == last_addr);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      hold <= 1'b0;
      bist_clear <= 1'b0;
      pair_todo <= '0;

      // Reset stops the accesses at once but keeps BIST_EN one cycle past the last one, because
      // the SRAM takes no access in the cycle before or after a BIST_EN change.
      if (!bist_men) begin
        bist_en <= '0;
      end
    end else begin
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
            bist_clear <= 1'b1;
            sel_q <= sel;
            lo_q <= addr_lo;
            hi_q <= addr_hi;
            state <= CLEAR;
          end
        end
        CLEAR: begin
          // hold rises here, two cycles before the first BIST_EN, because blk_gather takes it
          // through a register of its own. It falls one cycle after the last BIST_EN.
          pair_todo <= todo_first;
          hold <= |todo_first;
          state <= SELECT;
        end
        SELECT: begin
          if (pair_todo == '0) begin
            hold <= 1'b0;
            state <= FINISH;
          end else begin
            hold <= 1'b1;
            pair <= pair_first;
            state <= ENABLE;
          end
        end
        ENABLE: begin
          bist_en <= sel_q & (SRAMS'(2'b11) << (2 * pair));
          background <= 1'b0;
          element <= '0;
          step <= 1'b0;
          address <= lo_q;
          state <= RUN;
        end
        RUN: begin
          if (two_ops && !step) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (!at_end) begin
              address <= down ? address - 1'b1 : address + 1'b1;
            end else if (element != 3'd5) begin
              element <= element + 1'b1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? last_addr : lo_q;
            end else if (!background) begin
              background <= 1'b1;
              element <= '0;
              address <= lo_q;
            end else begin
              drain_count <= 2'd2;
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          // BIST_EN stays up until the compare of the last read, two cycles after it.
          if (drain_count == '0) begin
            bist_en <= '0;
            pair_todo[pair] <= 1'b0;
            state <= SELECT;
          end else begin
            drain_count <= drain_count - 1'b1;
          end
        end
        FINISH: begin
          busy <= 1'b0;
          done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SRAM PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_men <= state == RUN;
      bist_wen <= (state == RUN) & op_write;
      bist_ren <= (state == RUN) & ~op_write;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RUN) begin
      bist_addr <= address;
      data_bits[0] <= background ? ~(address[0] ^ op_value) : op_value;
      data_bits[1] <= background ? (address[0] ^ op_value) : op_value;
    end
  end

  assign bist_wdata = {(WORD_W / 2){data_bits}};

  // COMPARE PIPELINE
  // A read leaves at edge 0, the SRAM samples at edge 1 and the slice register holds the word
  // after edge 2, so the check strobe and the expected word are delayed by two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_last <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      read_last <= bist_ren;
      bist_check <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    expect_last <= data_bits;
    expect_bits <= expect_last;
  end

  assign bist_expect = {(WORD_W / 2){expect_bits}};

  // BUFFER COMPARE
  // The line buffers have no slice, so their port A data is registered and compared here.
  always_ff @(posedge clk) begin
    if (read_last && bist_en[BANKS]) begin
      buf_a_data <= buf_a_rdata;
    end
    if (read_last && bist_en[BANKS+1]) begin
      buf_b_data <= buf_b_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      buf_fail <= '0;
    end else if (bist_check) begin
      if (bist_en[BANKS] && buf_a_data != bist_expect[LINE_W-1:0]) begin
        buf_fail[0] <= 1'b1;
      end
      if (bist_en[BANKS+1] && buf_b_data != bist_expect[LINE_W-1:0]) begin
        buf_fail[1] <= 1'b1;
      end
    end
  end

  assign fail = {buf_fail, slice_fail};

endmodule
