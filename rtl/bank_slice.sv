// One frame bank with its read register and BIST compare, placed under the bank's pin row.
module bank_slice #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic [10:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [10:0] bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_check,
  input  logic [63:0] bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        read_now;
  logic        read_last;                 // the SRAM was read at the last edge
  logic        control_clk;
  logic        data_clk;
  logic [63:0] bank_dout;
  logic [63:0] read_data;
  logic        mismatch;

  assign read_now = bist_en ? (bist_men & ~bist_wen) : (men & ~wen);

  // BANK
  sram_bank u_bank (
    .clk        (clk),
    .scan_en    (scan_en),
    .men        (men),
    .wen        (wen),
    .ren        (~wen),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (bank_dout),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (~bist_wen),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  // CONTROL FLOPS
  cg_cell u_cg_control (
    .clk     (clk),
    .en      (rst | read_now | read_last | bist_check | bist_clear),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      read_last <= 1'b0;
    end else begin
      read_last <= read_now;
    end
  end

  // READ REGISTER
  // DOUT settles about 9 ns after the SRAM edge at the slow corner, so it is taken one edge later
  // by a register on its own gate. Gating it with the SRAM clock would lose a lone read.
  cg_cell u_cg_data (
    .clk     (clk),
    .en      (read_last),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= bank_dout;
  end

  assign rdata = read_data;

  // BIST COMPARE
  assign mismatch = read_data != bist_expect;

  always_ff @(posedge control_clk) begin
    if (rst || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_en && bist_check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
