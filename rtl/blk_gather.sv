// Write window and position, buffer A and the 4x2 block emission for the frame writes.
module blk_gather
  import ddic_pkg::*;
#(
  parameter int ENC_DEPTH = 4,
  parameter int SLOTS = 3                      // job slots, at least 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic rd_valid,
  input  logic [ENTRY_W-1:0] rd_data,
  output logic rd_en,

  input  logic [15:0] idle_time,               // units of 16 cycles, 0 = off
  input  logic hold,

  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic [LINE_ADDR_W-1:0] bist_addr,
  input  logic [LINE_W-1:0] bist_wdata,
  output logic [LINE_W-1:0] bist_rdata,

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
  input  logic [ENC_DEPTH*ADDR_W-1:0] enc_busy_addr,

  output logic busy
);

  localparam int SLOT_W = $clog2(SLOTS);

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_SCAN,
    FLUSH_WAIT
  } flush_state_t;

  // ENTRY REGISTER
  logic ent_valid;
  logic [1:0] ent_kind;
  logic ent_start;
  logic [1:0] ent_npix;
  logic [2*PIX_W-1:0] ent_data;
  logic ent_second;                            // next pixel is the second one

  // WINDOW AND POSITION
  logic [8:0] win_sc;
  logic [8:0] win_ec;
  logic [8:0] win_sp;
  logic [8:0] win_ep;
  logic [8:0] pos_x;
  logic [8:0] pos_y;

  // PENDING UPPER PIXELS
  // Upper pixels waiting in buffer A form one run of columns on the current block row.
  logic up_valid;
  logic [8:0] up_first;
  logic [8:0] up_last;

  // OPEN SLOT
  logic open_valid;
  logic [SLOT_W-1:0] open_slot;
  logic [6:0] open_block;

  // FILL STAGE
  logic fill_valid;
  logic fill_close;
  logic fill_direct;                           // upper pixel of the last line, not from buffer A
  logic [SLOT_W-1:0] fill_slot;
  logic [1:0] fill_index;
  logic [PIX_W-1:0] fill_pixel;

  // FLUSH AND IDLE
  flush_state_t flush_state;
  logic [19:0] idle_count;

  // STEP CONTROL
  logic pending;
  logic front_run;
  logic command;
  logic command_flush;
  logic command_apply;
  logic pixel_entry;
  logic pixel_left;
  logic pixel_last;
  logic step;
  logic ent_consume;

  // PIXEL STEP
  logic [PIX_W-1:0] pixel;
  logic lower_line;
  logic last_upper;
  logic slot_line;
  logic block_end;
  logic upper_hit;
  logic full_block;

  // FLUSH STEP
  logic scan;
  logic scan_other_block;
  logic scan_close;
  logic scan_read;
  logic scan_last;
  logic idle_run;
  logic idle_flush;

  // JOB INTERFACE
  logic alloc_valid;
  logic alloc_merge;
  logic [6:0] alloc_bx;
  logic [ADDR_W-1:0] alloc_addr;
  logic [SLOT_W-1:0] alloc_slot;
  logic [SLOT_W-1:0] target_slot;
  logic jobs_full;
  logic jobs_empty;
  logic slot_write;
  logic lower_write;
  logic direct_write;

  // BUFFER A
  logic buf_write;
  logic buf_read;
  logic [LINE_W-1:0] buf_rdata;

  // Block (bx, by) sits in bank bx mod 10 at word by*12 + bx/10; bx*103 >> 10 is bx/10 up to 127.
  function automatic logic [ADDR_W-1:0] block_address(input logic [6:0] bx, input logic [7:0] by);
    logic [3:0] column_word;
    logic [3:0] bank;
    logic [10:0] word;
    column_word = 4'((14'(bx) * 14'd103) >> 10);
    bank = 4'(bx - 7'(column_word) * 7'd10);
    word = {by, 3'b000} + {1'b0, by, 2'b00} + 11'(column_word);
    return {bank, word};
  endfunction

  // ENTRY DECODE
  assign pending = up_valid || open_valid;
  assign front_run = !hold && flush_state == FLUSH_IDLE;
  assign command = ent_valid && (ent_kind != KIND_PIX || ent_start);
  assign command_flush = front_run && command && pending;
  assign command_apply = front_run && command && !pending;
  assign pixel_entry = ent_valid && ent_kind == KIND_PIX && !ent_start;
  assign pixel_left = ent_npix[1] || (ent_npix[0] && !ent_second);
  assign pixel_last = ent_second || !ent_npix[1];

  // PIXEL DECODE
  assign pixel = ent_second ? ent_data[PIX_W +: PIX_W] : ent_data[0 +: PIX_W];
  assign lower_line = pos_y[0];
  assign last_upper = !pos_y[0] && pos_y == win_ep;
  assign slot_line = lower_line || last_upper;
  assign block_end = pos_x[1:0] == 2'd3 || pos_x == win_ec;
  assign upper_hit = up_valid && up_first == pos_x;
  assign full_block = lower_line && pos_x[1:0] == 2'd0 && upper_hit && up_last >= {pos_x[8:2], 2'b11};

  assign step = front_run && pixel_entry && pixel_left && !(slot_line && !open_valid && jobs_full);

  always_comb begin
    ent_consume = 1'b0;
    if (command_apply && !(ent_kind == KIND_PIX && ent_npix != 2'd0)) begin
      ent_consume = 1'b1;
    end
    if (front_run && pixel_entry && !pixel_left) begin
      ent_consume = 1'b1;
    end
    if (step && pixel_last) begin
      ent_consume = 1'b1;
    end
  end

  assign rd_en = !hold && flush_state == FLUSH_IDLE && (!ent_valid || ent_consume);

  // FLUSH DECODE
  assign scan = flush_state == FLUSH_SCAN && !hold;
  assign scan_other_block = open_valid && open_block != up_first[8:2];
  assign scan_close = scan && open_valid && (!up_valid || scan_other_block);
  assign scan_read = scan && up_valid && !scan_other_block && !(!open_valid && jobs_full);
  assign scan_last = up_first[1:0] == 2'd3 || up_first == up_last;

  assign idle_run = pending && !ent_valid && !rd_valid && flush_state == FLUSH_IDLE && idle_time != 16'd0;
  assign idle_flush = idle_run && idle_count >= {idle_time, 4'd0};

  // SLOT ALLOCATION
  // A lower-line block whose four upper pixels are pending and whose run starts on its first
  // column is expected full and gets no merge read; if a sequence end cuts it short, the read
  // is issued when it closes.
  assign slot_write = step && slot_line;
  assign lower_write = step && lower_line;
  assign direct_write = step && last_upper;
  assign alloc_valid = (slot_write && !open_valid) || (scan_read && !open_valid);
  assign alloc_merge = flush_state == FLUSH_SCAN || !full_block;
  assign alloc_bx = flush_state == FLUSH_SCAN ? up_first[8:2] : pos_x[8:2];
  assign alloc_addr = block_address(alloc_bx, pos_y[8:1]);
  assign target_slot = open_valid ? open_slot : alloc_slot;

  // BUFFER A ACCESS
  // A lower pixel reads the pending upper pixel of its column, which is always the first pending one.
  assign buf_write = step && !slot_line;
  assign buf_read = (step && lower_line && upper_hit) || scan_read;

  sram_line u_buf_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_men      (buf_write),
    .a_wen      (buf_write),
    .a_addr     (pos_x),
    .a_wdata    ({{(LINE_W - PIX_W){1'b0}}, pixel}),
    .b_men      (buf_read),
    .b_ren      (buf_read),
    .b_addr     (up_first),
    .b_rdata    (buf_rdata),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .a_rdata    (bist_rdata)
  );

  // ENTRY REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      ent_valid <= 1'b0;
    end else if (rd_valid && rd_en) begin
      ent_valid <= 1'b1;
    end else if (ent_consume) begin
      ent_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid && rd_en) begin
      ent_kind <= rd_data[52:51];
      ent_start <= rd_data[50];
      ent_npix <= rd_data[49:48];
      ent_data <= rd_data[47:0];
      ent_second <= 1'b0;
    end else begin
      if (command_apply) begin
        ent_start <= 1'b0;
      end
      if (step) begin
        ent_second <= 1'b1;
      end
    end
  end

  // WINDOW AND POSITION
  always_ff @(posedge clk) begin
    if (rst) begin
      win_sc <= 9'd0;
      win_ec <= 9'(H_ACTIVE - 1);
      win_sp <= 9'd0;
      win_ep <= 9'(V_ACTIVE - 1);
      pos_x <= 9'd0;
      pos_y <= 9'd0;
    end else if (command_apply) begin
      case (ent_kind)
        // A position left outside the new window moves to its first column or line, so that
        // pending upper pixels always form one run that the next lower line passes over.
        KIND_COLS: begin
          win_sc <= ent_data[8:0];
          win_ec <= ent_data[24:16];
          if (pos_x < ent_data[8:0] || pos_x > ent_data[24:16]) begin
            pos_x <= ent_data[8:0];
          end
        end
        KIND_ROWS: begin
          win_sp <= ent_data[8:0];
          win_ep <= ent_data[24:16];
          if (pos_y < ent_data[8:0] || pos_y > ent_data[24:16]) begin
            pos_y <= ent_data[8:0];
          end
        end
        KIND_PIX: begin
          pos_x <= win_sc;
          pos_y <= win_sp;
        end
        default: begin
        end
      endcase
    end else if (step) begin
      if (pos_x == win_ec) begin
        pos_x <= win_sc;
        pos_y <= pos_y == win_ep ? win_sp : pos_y + 9'd1;
      end else begin
        pos_x <= pos_x + 9'd1;
      end
    end
  end

  // PENDING UPPER RUN
  always_ff @(posedge clk) begin
    if (rst) begin
      up_valid <= 1'b0;
    end else if (buf_write) begin
      up_valid <= 1'b1;
    end else if (buf_read && up_first == up_last) begin
      up_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (buf_write) begin
      if (!up_valid) begin
        up_first <= pos_x;
      end
      up_last <= pos_x;
    end else if (buf_read) begin
      up_first <= up_first + 9'd1;
    end
  end

  // OPEN SLOT
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
    end else if (slot_write) begin
      open_valid <= !block_end;
    end else if (scan_read) begin
      open_valid <= !scan_last;
    end else if (scan_close) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_write || scan_read) begin
      open_slot <= target_slot;
      open_block <= alloc_bx;
    end
  end

  // FILL STAGE
  // Upper pixels reach their slot a cycle late, buffer A data because the read takes a cycle and
  // last-line pixels to share the same slot write port; the close travels with them.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_close <= 1'b0;
    end else begin
      fill_valid <= buf_read || direct_write;
      fill_close <= (slot_write && block_end) || (scan_read && scan_last) || scan_close;
    end
  end

  always_ff @(posedge clk) begin
    if (buf_read || slot_write || scan_close) begin
      fill_slot <= target_slot;
      fill_index <= flush_state == FLUSH_SCAN ? up_first[1:0] : pos_x[1:0];
      fill_direct <= direct_write;
    end
    if (direct_write) begin
      fill_pixel <= pixel;
    end
  end

  // FLUSH
  // FLUSH_WAIT takes no entry until every flushed block has left the encoder, so that a later
  // merge read finds it in the write queue or in memory.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (command_flush || idle_flush) begin
            flush_state <= FLUSH_SCAN;
          end
        end
        FLUSH_SCAN: begin
          if (!hold && !up_valid && !open_valid) begin
            flush_state <= FLUSH_WAIT;
          end
        end
        default: begin
          if (jobs_empty && !(|enc_busy_valid)) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !idle_run) begin
      idle_count <= 20'd0;
    end else begin
      idle_count <= idle_count + 20'd1;
    end
  end

  // JOBS
  blk_gather_jobs #(
    .SLOTS     (SLOTS),
    .ENC_DEPTH (ENC_DEPTH)
  ) u_jobs (
    .clk            (clk),
    .rst            (rst),
    .alloc_valid    (alloc_valid),
    .alloc_addr     (alloc_addr),
    .alloc_merge    (alloc_merge),
    .alloc_slot     (alloc_slot),
    .full           (jobs_full),
    .empty          (jobs_empty),
    .lower_valid    (lower_write),
    .lower_slot     (target_slot),
    .lower_index    (pos_x[1:0]),
    .lower_pix      (pixel),
    .upper_valid    (fill_valid),
    .upper_close    (fill_close),
    .upper_slot     (fill_slot),
    .upper_index    (fill_index),
    .upper_pix      (fill_direct ? fill_pixel : buf_rdata[PIX_W-1:0]),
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
    .enc_busy_addr  (enc_busy_addr)
  );

  assign busy = ent_valid || pending || flush_state != FLUSH_IDLE || !jobs_empty;

endmodule
