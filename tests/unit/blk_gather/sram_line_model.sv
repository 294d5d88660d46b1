module sram_line (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] a_rdata
);

  logic [31:0] memory [512];

  // Unwritten words hold noise so that a stale upper pixel can never pass for a new one.
  initial begin
    for (int i = 0; i < 512; i++) begin
      memory[i] = $urandom();
    end
    b_rdata = $urandom();
  end

  // A read on port B returns the word before a same-cycle write on port A, as the kit model does.
  always_ff @(posedge clk) begin
    if (!scan_en && !bist_en && a_men && a_wen) begin
      memory[a_addr] <= a_wdata;
    end
    if (!scan_en && b_men && b_ren) begin
      b_rdata <= memory[b_addr];
    end
    if (!scan_en && bist_en && bist_men) begin
      if (bist_wen) begin
        memory[bist_addr] <= bist_wdata;
      end else begin
        a_rdata <= memory[bist_addr];
      end
    end
  end

  always_ff @(posedge clk) begin
    assert (!a_men || a_wen);
    assert (!b_men || b_ren);
  end

endmodule
