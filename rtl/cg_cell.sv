// Clock gate on the kit latch-and-AND cell, forced open by scan_en.
module cg_cell (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (en),
    .CLK  (clk),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
