module mem_model #(
  parameter int LATENCY = 5
) (
  input  logic clk,
  input  logic rst,
  input  logic [1:0] chaos,

  input  logic wq_valid,
  input  logic [14:0] wq_addr,
  input  logic [191:0] wq_pix,
  output logic wq_ready,

  input  logic mr_valid,
  input  logic [14:0] mr_addr,
  output logic mr_ready,
  output logic mr_rvalid,
  output logic [191:0] mr_rpix,
  output logic idle
);

  logic [191:0] frame [32768];
  logic written [32768];
  logic [LATENCY-1:0] return_valid;
  logic [191:0] return_pix [LATENCY];
  int cycle;

  function automatic logic [23:0] old_pixel(input int unsigned addr, input int unsigned index);
    int unsigned v;
    v = addr * 32'h9E3779B1 + index * 32'h85EBCA77 + 32'h165667B1;
    v = v ^ (v >> 15);
    v = v * 32'h2C1B3C6D;
    v = v ^ (v >> 12);
    return v[23:0];
  endfunction

  function automatic logic [191:0] read_block(input logic [14:0] addr);
    logic [191:0] pix;
    if (written[addr]) begin
      return frame[addr];
    end
    for (int i = 0; i < 8; i++) begin
      pix[24*i +: 24] = old_pixel(32'(addr), i);
    end
    return pix;
  endfunction

  initial begin
    for (int a = 0; a < 32768; a++) begin
      written[a] = 1'b0;
    end
  end

  assign mr_rvalid = return_valid[LATENCY-1];
  assign mr_rpix = return_pix[LATENCY-1];
  assign idle = return_valid == '0;

  // The read is answered with the word at grant time; a write granted in the same cycle is later.
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
      mr_ready <= 1'b0;
      wq_ready <= 1'b0;
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      return_valid <= {return_valid[LATENCY-2:0], mr_valid && mr_ready};
      return_pix[0] <= read_block(mr_addr);
      for (int k = 1; k < LATENCY; k++) begin
        return_pix[k] <= return_pix[k-1];
      end
      if (wq_valid && wq_ready) begin
        frame[wq_addr] <= wq_pix;
        written[wq_addr] <= 1'b1;
      end
      // Refresh takes a bank cycle now and then; chaos adds random arbitration losses.
      case (chaos)
        2'd1: begin
          mr_ready <= $urandom_range(9) < 6;
          wq_ready <= $urandom_range(9) < 8;
        end
        2'd2: begin
          mr_ready <= $urandom_range(19) < 16;
          wq_ready <= $urandom_range(19) < 19;
        end
        default: begin
          mr_ready <= cycle % 32 != 0;
          wq_ready <= 1'b1;
        end
      endcase
    end
  end

endmodule
