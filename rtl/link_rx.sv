// DDR capture of the four link byte lanes into one 32-bit word per link clock.
module link_rx (
  input  logic        clk,
  input  logic [15:0] link_d,
  input  logic        link_valid,
  output logic        byte_valid,
  output logic [31:0] bytes
);

  logic [15:0] low_fall;
  logic [15:0] low_rise;
  logic [15:0] high_rise;

  // LOW NIBBLES
  // Launched at the rising edge, so they are taken half a cycle later on the falling edge.
  always_ff @(negedge clk) begin
    low_fall <= link_d;
  end

  // HIGH NIBBLES AND VALID
  always_ff @(posedge clk) begin
    low_rise <= low_fall;
    high_rise <= link_d;
    byte_valid <= link_valid;
  end

  // LANE ORDER
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      bytes[8*lane +: 8] = {high_rise[4*lane +: 4], low_rise[4*lane +: 4]};
    end
  end

endmodule
