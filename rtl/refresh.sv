// Panel timing, block-row reads, line buffer B and the panel output registers.
module refresh
  import ddic_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   disp_on,
  input  logic [7:0]             hsw,
  input  logic [7:0]             hbp,
  input  logic [7:0]             hfp,
  input  logic [7:0]             vsw,
  input  logic [7:0]             vbp,
  input  logic [7:0]             vfp,
  input  logic                   hold,
  output logic                   rr_valid,
  output logic [ADDR_W-1:0]      rr_addr,
  input  logic                   rr_rvalid,
  input  logic [WORD_W-1:0]      rr_rdata,
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic [LINE_ADDR_W-1:0] bist_addr,
  input  logic [LINE_W-1:0]      bist_wdata,
  output logic [LINE_W-1:0]      bist_rdata,
  output logic [PIX_W-1:0]       pix_d,
  output logic                   pix_hs,
  output logic                   pix_vs,
  output logic                   pix_de,
  output logic                   pix_clk,
  output logic                   te
);

  localparam logic [1:0] SYNC = 2'd0;
  localparam logic [1:0] BACK = 2'd1;
  localparam logic [1:0] ACTIVE = 2'd2;
  localparam logic [1:0] FRONT = 2'd3;

  // TIMING COUNTERS
  logic [2:0]  phase;
  logic [2:0]  phase_next;
  logic        phase_end;                 // the next edge is a pixel edge
  logic        pixel_edge;
  logic [1:0]  h_region;
  logic [1:0]  v_region;
  logic [8:0]  h_count;
  logic [8:0]  v_count;
  logic [1:0]  h_first;
  logic [1:0]  v_first;
  logic        first_active;              // the frame begins on the first active pixel
  logic [5:0]  start_code;                // the widths that decide the first pixel step
  logic [5:0]  start_code_last;
  logic [1:0]  settle_count;
  logic        start_ready;               // the first pixel step follows the widths
  logic        running;                   // the counters have left the frame start

  // NEXT PIXEL
  logic [8:0]  h_width;
  logic [8:0]  v_width;
  logic [1:0]  h_after;
  logic [1:0]  v_after;
  logic        h_end;                     // this pixel ends its horizontal region
  logic        v_end;                     // this line ends its vertical region
  logic        line_end;
  logic [1:0]  next_h_region;
  logic [1:0]  next_v_region;
  logic [8:0]  next_h_count;
  logic [8:0]  next_v_count;

  // READ SCHEDULE
  logic        next_active;
  logic        next_upper;
  logic        next_line_start;
  logic [10:0] row_base;
  logic        start_due;                 // the next pixel edge is a line start
  logic        block_due;                 // a block read leaves at the next pixel edge
  logic        lower_due;                 // a buffer B read leaves at the next pixel edge
  logic [ADDR_W-1:0] next_read_addr;
  logic        line_start;
  logic        block_read;
  logic        line_read;
  logic        row_black;                 // hold was seen since this block row began
  logic [6:0]  read_column;

  // DECODE AND BUFFER B
  logic        dec_clk;
  logic [1:0]  dec_stage;
  logic        dec_valid;
  logic [BLOCK_W-1:0] dec_pix;
  logic [4*PIX_W-1:0] upper_pixels;
  logic [4*PIX_W-1:0] lower_pixels;
  logic [6:0]  write_column;
  logic        write_active;
  logic [1:0]  write_lane;
  logic        buffer_read;
  logic        buffer_read_last;
  logic [8:0]  buffer_addr;
  logic [LINE_W-1:0] buffer_dout;
  logic [PIX_W-1:0]  line_pixel;

  // OUTPUT
  logic        shown_active;
  logic [PIX_W+3:0] panel_last;
  logic        phase_end_last;
  logic        rst_last;
  logic        latency_open;              // a line start waits for its first pixel
  logic        latency_upper;
  logic        latency_read;              // the read for pixel 0 has left
  logic        latency_data;              // its data has reached the output stage
  logic [3:0]  latency_cycles;
  logic [PIX_W-1:0] latency_pixel;

  // PHASE
  assign phase_next = phase + 1'b1;
  assign phase_end = phase == 3'd7;
  assign pixel_edge = disp_on & (running | start_ready) & phase_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      pix_clk <= 1'b0;
    end else begin
      phase <= phase_next;
      pix_clk <= phase_next[2];
    end
  end

  // REGION WIDTHS
  // A zero porch or sync width skips that region. The active region never has zero width, so
  // the search for the next region always ends.
  always_comb begin
    if (hsw != '0) begin
      h_first = SYNC;
    end else if (hbp != '0) begin
      h_first = BACK;
    end else begin
      h_first = ACTIVE;
    end
    case (h_region)
      SYNC: begin
        h_width = {1'b0, hsw};
        h_after = (hbp != '0) ? BACK : ACTIVE;
      end
      BACK: begin
        h_width = {1'b0, hbp};
        h_after = ACTIVE;
      end
      ACTIVE: begin
        h_width = 9'(H_ACTIVE);
        h_after = (hfp != '0) ? FRONT : h_first;
      end
      default: begin
        h_width = {1'b0, hfp};
        h_after = h_first;
      end
    endcase
  end

  always_comb begin
    if (vsw != '0) begin
      v_first = SYNC;
    end else if (vbp != '0) begin
      v_first = BACK;
    end else begin
      v_first = ACTIVE;
    end
    case (v_region)
      SYNC: begin
        v_width = {1'b0, vsw};
        v_after = (vbp != '0) ? BACK : ACTIVE;
      end
      BACK: begin
        v_width = {1'b0, vbp};
        v_after = ACTIVE;
      end
      ACTIVE: begin
        v_width = 9'(V_ACTIVE);
        v_after = (vfp != '0) ? FRONT : v_first;
      end
      default: begin
        v_width = {1'b0, vfp};
        v_after = v_first;
      end
    endcase
  end

  assign first_active = (h_first == ACTIVE) & (v_first == ACTIVE);

  // REGION ENDS
  // The counters move once in eight cycles, so everything a pixel edge needs is prepared in
  // registered steps during the cycles before it: region ends, the next counter state, then the
  // read decisions. Each step settles within three cycles of a change to the counters or widths,
  // so a width lowered below the count ends the region at the next pixel edge, or at the one
  // after if it changes less than three cycles before.
  always_ff @(posedge clk) begin
    h_end <= h_count + 9'd1 >= h_width;
    v_end <= v_count + 9'd1 >= v_width;
  end

  // NEXT PIXEL
  assign line_end = h_end & ((h_region == FRONT) | ((h_region == ACTIVE) & (hfp == '0)));

  // A frame that begins on the first active pixel enters it at its first pixel edge, which is
  // then the line start of line 0 with its block read. Until then that pixel is its own next one.
  always_ff @(posedge clk) begin
    if (!running && first_active) begin
      next_h_region <= ACTIVE;
      next_h_count <= '0;
      next_v_region <= ACTIVE;
      next_v_count <= '0;
    end else begin
      next_h_region <= h_end ? h_after : h_region;
      next_h_count <= h_end ? '0 : h_count + 1'b1;
      next_v_region <= (line_end && v_end) ? v_after : v_region;
      if (!line_end) begin
        next_v_count <= v_count;
      end else if (v_end) begin
        next_v_count <= '0;
      end else begin
        next_v_count <= v_count + 1'b1;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      h_region <= SYNC;
      h_count <= '0;
      v_region <= SYNC;
      v_count <= '0;
    end else if (pixel_edge) begin
      h_region <= next_h_region;
      h_count <= next_h_count;
      v_region <= next_v_region;
      v_count <= next_v_count;
    end else if (!running || !disp_on) begin
      h_region <= h_first;
      h_count <= '0;
      v_region <= v_first;
      v_count <= '0;
    end
  end

  // FRAME START
  // disp_on and new widths can arrive in one word. The held counters, the next pixel and the read
  // decisions need four cycles to follow a change of the widths that decide the first step, so
  // after such a change the start waits, and the first pixel clock after disp_on may stay idle.
  assign start_code = {h_first, v_first, (hsw == 8'd1) | ((hsw == '0) & (hbp == 8'd1)), hbp != '0};
  assign start_ready = (settle_count == '0) & (start_code == start_code_last);

  always_ff @(posedge clk) begin
    start_code_last <= start_code;
    if (rst || start_code != start_code_last) begin
      settle_count <= 2'd3;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !disp_on) begin
      running <= 1'b0;
    end else if (pixel_edge) begin
      running <= 1'b1;
    end
  end

  // READ DECISIONS
  // Block bx of row by is in bank bx mod 10 at word by*12 + bx/10, so the address steps
  // through the banks and moves to the next word after bank 9.
  assign next_upper = ~next_v_count[0];
  assign next_active = (next_h_region == ACTIVE) & (next_v_region == ACTIVE);
  assign next_line_start = next_active & (next_h_count == '0);
  assign row_base = {next_v_count[8:1], 3'b000} + {1'b0, next_v_count[8:1], 2'b00};

  always_ff @(posedge clk) begin
    start_due <= next_line_start;
    block_due <= next_active & next_upper & (next_h_count[1:0] == 2'd0);
    lower_due <= next_active & ~next_upper;
    if (next_line_start) begin
      next_read_addr <= {4'd0, row_base};
    end else if (rr_addr[14:11] == 4'(BANKS - 1)) begin
      next_read_addr <= {4'd0, rr_addr[10:0] + 1'b1};
    end else begin
      next_read_addr <= {rr_addr[14:11] + 1'b1, rr_addr[10:0]};
    end
  end

  // READ SCHEDULE
  // The first block read leaves on the line start edge itself, so the first pixel reaches the
  // pads 8 cycles later.
  assign line_start = pixel_edge & start_due;
  assign block_read = pixel_edge & block_due & ~hold & (start_due | ~row_black);
  assign line_read = pixel_edge & lower_due & ~hold & ~row_black;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_black <= 1'b1;
    end else if (line_start && next_upper) begin
      row_black <= hold;
    end else if (hold) begin
      row_black <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_valid <= 1'b0;
    end else begin
      rr_valid <= block_read;
    end
  end

  always_ff @(posedge clk) begin
    if (block_read) begin
      rr_addr <= next_read_addr;
      read_column <= next_h_count[8:2];
    end
  end

  // DECODER
  // The decoder has its own gate, open from the read data cycle until its last stage empties.
  cg_cell u_cg_dec (
    .clk     (clk),
    .en      (rst | rr_rvalid | (|dec_stage)),
    .scan_en (scan_en),
    .gclk    (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    if (rst) begin
      dec_stage <= '0;
    end else begin
      dec_stage <= {dec_stage[0], rr_rvalid};
    end
  end

  blk_dec u_dec (
    .clk       (dec_clk),
    .rst       (rst),
    .in_valid  (rr_rvalid),
    .in_word   (rr_rdata),
    .out_valid (dec_valid),
    .out_pix   (dec_pix)
  );

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      upper_pixels <= dec_pix[4*PIX_W-1:0];
      lower_pixels <= dec_pix[BLOCK_W-1:4*PIX_W];
      write_column <= read_column;
    end
  end

  // BUFFER B WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
      write_lane <= '0;
    end else if (dec_valid) begin
      write_active <= 1'b1;
      write_lane <= '0;
    end else if (write_active) begin
      write_lane <= write_lane + 1'b1;
      if (write_lane == 2'd3) begin
        write_active <= 1'b0;
      end
    end
  end

  // BUFFER B READ
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_read <= 1'b0;
      buffer_read_last <= 1'b0;
    end else begin
      buffer_read <= line_read;
      buffer_read_last <= buffer_read & ~hold;
    end
  end

  always_ff @(posedge clk) begin
    if (line_read) begin
      buffer_addr <= next_h_count;
    end
    if (buffer_read_last) begin
      line_pixel <= buffer_dout[PIX_W-1:0];
    end
  end

  sram_line u_buf_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .a_men      (write_active & ~hold),
    .a_wen      (1'b1),
    .a_addr     ({write_column, write_lane}),
    .a_wdata    ({8'd0, lower_pixels[write_lane*PIX_W +: PIX_W]}),
    .b_men      (buffer_read & ~hold),
    .b_ren      (1'b1),
    .b_addr     (buffer_addr),
    .b_rdata    (buffer_dout),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .a_rdata    (bist_rdata)
  );

  // PANEL OUTPUTS
  // Every panel output loads only on the edge where the phase wraps to 0, half a pixel clock
  // ahead of the panel's sampling edge. The SDC multicycle path on these ports relies on it.
  assign shown_active = disp_on & running & (h_region == ACTIVE) & (v_region == ACTIVE);

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_hs <= 1'b1;
      pix_vs <= 1'b1;
      pix_de <= 1'b0;
      pix_d <= '0;
      te <= 1'b1;
    end else if (phase_end) begin
      pix_hs <= ~(pixel_edge & (h_region == SYNC));
      pix_vs <= ~(pixel_edge & (v_region == SYNC));
      pix_de <= shown_active;
      te <= v_region != ACTIVE;
      if (!shown_active || row_black) begin
        pix_d <= '0;
      end else if (v_count[0]) begin
        pix_d <= line_pixel;
      end else begin
        pix_d <= upper_pixels[h_count[1:0]*PIX_W +: PIX_W];
      end
    end
  end

  // CHECKS
  // Pixels of a frame memory that was never cleared are unknown in a four-state simulation, so the
  // outputs are compared as they are, unknowns included.
  always_ff @(posedge clk) begin
    panel_last <= {pix_d, pix_hs, pix_vs, pix_de, te};
    phase_end_last <= phase_end;
    rst_last <= rst;
  end

  always_ff @(posedge clk) begin
    if (!rst && !rst_last && !phase_end_last) begin
      assert ({pix_d, pix_hs, pix_vs, pix_de, te} === panel_last);
    end
  end

  // Refresh latency
  // Pixel 0 of each line must be in the output registers within 12 cycles of its line start, and
  // it must come from a read issued at or after that line start: the block read on an upper line,
  // the buffer B read on a lower line. Lines made black by hold are not followed.
  always_ff @(posedge clk) begin
    if (rst || !disp_on || hold) begin
      latency_open <= 1'b0;
    end else if (line_start) begin
      latency_open <= next_upper | ~row_black;
      latency_upper <= next_upper;
      latency_read <= next_h_count == '0 && (next_upper ? block_read : line_read);
      latency_data <= 1'b0;
      latency_cycles <= '0;
    end else if (latency_open) begin
      latency_cycles <= latency_cycles + 1'b1;
      if (next_h_count == '0 && (latency_upper ? block_read : line_read)) begin
        latency_read <= 1'b1;
      end
      if (latency_read && (latency_upper ? dec_valid : buffer_read_last)) begin
        latency_data <= 1'b1;
        latency_pixel <= latency_upper ? dec_pix[PIX_W-1:0] : buffer_dout[PIX_W-1:0];
      end
      if (latency_data && pix_de && pix_d === latency_pixel) begin
        latency_open <= 1'b0;
      end else if (latency_cycles == 4'd12) begin
        latency_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && disp_on && !hold && latency_open) begin
      assert (latency_cycles < 4'd12 || (latency_data && pix_de && pix_d === latency_pixel));
    end
  end

endmodule
