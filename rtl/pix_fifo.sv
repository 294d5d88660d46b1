// Entry FIFO from the link clock to the core clock, Gray pointers and a reset handshake.
module pix_fifo
  import ddic_pkg::*;
(
  input  logic               wclk,
  input  logic               wrst,
  input  logic               wr_en,
  input  logic [ENTRY_W-1:0] wr_data,
  output logic [7:0]         overflow_count,
  output logic               overflow_flag,
  input  logic               count_clear,
  input  logic               rclk,
  input  logic               rrst,
  output logic               rd_valid,
  output logic [ENTRY_W-1:0] rd_data,
  input  logic               rd_en
);

  localparam int DEPTH = 16;
  localparam int PTR_W = 5;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [ENTRY_W-1:0] memory [DEPTH];

  logic [PTR_W-1:0] write_binary;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] read_binary;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] write_gray_synced;
  logic [PTR_W-1:0] read_gray_synced;

  logic             write_open;
  logic             write_ack;
  logic             write_request;
  logic             filter;
  logic             read_closed;
  logic             read_request;
  logic             read_request_synced;
  logic             write_ack_synced;
  logic             write_request_synced;

  logic             full;
  logic             pass;
  logic             offered;
  logic             empty;
  logic             load;

  // CROSSINGS
  for (genvar i = 0; i < PTR_W; i++) begin : g_pointer
    sync_bit u_sync_write (
      .clk (rclk),
      .d   (write_gray[i]),
      .q   (write_gray_synced[i])
    );

    sync_bit u_sync_read (
      .clk (wclk),
      .d   (read_gray[i]),
      .q   (read_gray_synced[i])
    );
  end

  sync_bit u_sync_read_request (
    .clk (wclk),
    .d   (read_request),
    .q   (read_request_synced)
  );

  sync_bit u_sync_write_ack (
    .clk (rclk),
    .d   (write_ack),
    .q   (write_ack_synced)
  );

  sync_bit u_sync_write_request (
    .clk (rclk),
    .d   (write_request),
    .q   (write_request_synced)
  );

  // WRITE SIDE
  // After a reset or a handshake, entries are dropped until a window command or a memory write start.
  assign full = (write_gray == {~read_gray_synced[PTR_W-1:PTR_W-2], read_gray_synced[PTR_W-3:0]});
  assign pass = !filter || (wr_data[ENTRY_W-1 -: 2] == KIND_COLS) || (wr_data[ENTRY_W-1 -: 2] == KIND_ROWS)
                || ((wr_data[ENTRY_W-1 -: 2] == KIND_PIX) && wr_data[ENTRY_W-3]);
  assign offered = write_open && !read_request_synced && wr_en && pass;

  // The core side runs the handshake, and the write side clears its pointer while the request is high.
  // A write side reset only raises write_request, because the core side may be sampling the pointer.
  always_ff @(posedge wclk) begin
    if (wrst) begin
      write_open <= 1'b0;
      write_ack <= 1'b0;
      write_request <= 1'b1;
      filter <= 1'b1;
    end else if (read_request_synced) begin
      write_open <= 1'b0;
      write_ack <= 1'b1;
      write_request <= 1'b0;
      filter <= 1'b1;
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_ack <= 1'b0;
      if (write_ack) begin
        write_open <= 1'b1;
      end
      if (offered) begin
        filter <= 1'b0;
      end
      if (offered && !full) begin
        write_binary <= write_binary + 1'b1;
        write_gray <= to_gray(write_binary + 1'b1);
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (!wrst && offered && !full) begin
      memory[write_binary[PTR_W-2:0]] <= wr_data;
    end
  end

  // OVERFLOW
  always_ff @(posedge wclk) begin
    if (wrst || count_clear) begin
      overflow_count <= 8'd0;
      overflow_flag <= 1'b0;
    end else if (offered && full) begin
      overflow_flag <= 1'b1;
      if (overflow_count != 8'hFF) begin
        overflow_count <= overflow_count + 8'd1;
      end
    end
  end

  // READ SIDE
  // The pointer is cleared one cycle before the request falls, so that the write side never
  // sees the request fall ahead of the cleared pointer.
  assign empty = (read_gray == write_gray_synced);
  assign load = !empty && (!rd_valid || rd_en);

  always_ff @(posedge rclk) begin
    if (rrst) begin
      read_closed <= 1'b1;
      read_request <= 1'b1;
      rd_valid <= 1'b0;
    end else if (read_request) begin
      if (write_ack_synced) begin
        if ((read_binary == '0) && (read_gray == '0)) begin
          read_request <= 1'b0;
        end
        read_binary <= '0;
        read_gray <= '0;
      end
    end else if (read_closed) begin
      if (!write_ack_synced) begin
        read_closed <= 1'b0;
      end
    end else if (write_request_synced) begin
      read_closed <= 1'b1;
      read_request <= 1'b1;
      rd_valid <= 1'b0;
    end else if (load) begin
      rd_valid <= 1'b1;
      read_binary <= read_binary + 1'b1;
      read_gray <= to_gray(read_binary + 1'b1);
    end else if (rd_en) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rclk) begin
    if (!rrst && !read_closed && !write_request_synced && load) begin
      rd_data <= memory[read_binary[PTR_W-2:0]];
    end
  end

endmodule
