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
  logic [1:0]  h_region;
  logic [1:0]  v_region;
  logic [8:0]  h_count;
  logic [8:0]  v_count;
  logic [8:0]  h_width;
  logic [8:0]  v_width;
  logic [8:0]  h_count_inc;
  logic [8:0]  v_count_inc;
  logic        h_done;
  logic        v_done;
  logic        line_end;
  logic [1:0]  h_first;
  logic [1:0]  v_first;
  logic [1:0]  h_after;
  logic [1:0]  v_after;
  logic [1:0]  h_region_next;
  logic [1:0]  v_region_next;
  logic [8:0]  h_count_next;
  logic [8:0]  v_count_next;

  // READ SCHEDULE
  logic        active_next;
  logic        upper_next;
  logic        line_start_next;
  logic        block_read;
  logic        line_read;
  logic        row_black;                 // hold was seen since this block row began
  logic [10:0] row_base;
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

  // PHASE
  assign phase_next = phase + 1'b1;
  assign phase_end = phase == 3'd7;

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

  // COUNTER NEXT STATE
  // A width lowered below the count ends the region at the next pixel edge.
  assign h_count_inc = h_count + 1'b1;
  assign v_count_inc = v_count + 1'b1;
  assign h_done = h_count_inc >= h_width;
  assign v_done = v_count_inc >= v_width;
  assign line_end = h_done & ((h_region == FRONT) | ((h_region == ACTIVE) & (hfp == '0)));

  always_comb begin
    h_region_next = h_region;
    h_count_next = h_count;
    v_region_next = v_region;
    v_count_next = v_count;
    if (!disp_on) begin
      h_region_next = h_first;
      h_count_next = '0;
      v_region_next = v_first;
      v_count_next = '0;
    end else if (phase_end) begin
      h_region_next = h_done ? h_after : h_region;
      h_count_next = h_done ? '0 : h_count_inc;
      if (line_end) begin
        v_region_next = v_done ? v_after : v_region;
        v_count_next = v_done ? '0 : v_count_inc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h_region <= SYNC;
      h_count <= '0;
      v_region <= SYNC;
      v_count <= '0;
    end else begin
      h_region <= h_region_next;
      h_count <= h_count_next;
      v_region <= v_region_next;
      v_count <= v_count_next;
    end
  end

  // READ SCHEDULE
  // Requests are decided from the next counter state, so the first block read leaves on the
  // line start edge itself and the first pixel reaches the pads 8 cycles later.
  assign active_next = disp_on & phase_end & (h_region_next == ACTIVE) & (v_region_next == ACTIVE);
  assign upper_next = ~v_count_next[0];
  assign line_start_next = active_next & (h_count_next == '0);
  assign block_read = active_next
                    & upper_next
                    & (h_count_next[1:0] == 2'd0)
                    & ~hold
                    & (line_start_next | ~row_black);
  assign line_read = active_next & ~upper_next & ~hold & ~row_black;
  assign row_base = {v_count_next[8:1], 3'b000} + {1'b0, v_count_next[8:1], 2'b00};

  always_ff @(posedge clk) begin
    if (rst) begin
      row_black <= 1'b1;
    end else if (line_start_next && upper_next) begin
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

  // Block bx of row by is in bank bx mod 10 at word by*12 + bx/10, so the address steps
  // through the banks and moves to the next word after bank 9.
  always_ff @(posedge clk) begin
    if (block_read) begin
      read_column <= h_count_next[8:2];
      if (line_start_next) begin
        rr_addr <= {4'd0, row_base};
      end else if (rr_addr[14:11] == 4'(BANKS - 1)) begin
        rr_addr <= {4'd0, rr_addr[10:0] + 1'b1};
      end else begin
        rr_addr <= {rr_addr[14:11] + 1'b1, rr_addr[10:0]};
      end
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
      buffer_addr <= h_count_next;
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
  assign shown_active = disp_on & (h_region == ACTIVE) & (v_region == ACTIVE);

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_hs <= 1'b1;
      pix_vs <= 1'b1;
      pix_de <= 1'b0;
      pix_d <= '0;
      te <= 1'b1;
    end else if (phase_end) begin
      pix_hs <= ~(disp_on & (h_region == SYNC));
      pix_vs <= ~(disp_on & (v_region == SYNC));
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
  always_ff @(posedge clk) begin
    panel_last <= {pix_d, pix_hs, pix_vs, pix_de, te};
    phase_end_last <= phase_end;
    rst_last <= rst;
  end

  always_ff @(posedge clk) begin
    if (!rst && !rst_last && !phase_end_last) begin
      assert ({pix_d, pix_hs, pix_vs, pix_de, te} == panel_last);
    end
  end

endmodule
