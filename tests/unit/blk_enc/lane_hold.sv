module lane_hold (
  input  logic        clk,
  input  logic [3:0]  load,                  // stages the timetable loads in this cycle
  input  logic [7:0]  magnitude [8][3],
  input  logic [17:0] distance [8],
  input  logic [3:0]  pair_odd,
  input  logic [17:0] pair_distance [4],
  input  logic [2:0]  index,
  input  logic [17:0] error,
  output logic [3:0]  changed                // stage changed over an edge that loads nothing
);

  logic [3:0] last_load = '1;
  logic [7:0] last_magnitude [8][3];
  logic [17:0] last_distance [8];
  logic [3:0] last_pair_odd;
  logic [17:0] last_pair_distance [4];
  logic [2:0] last_index;
  logic [17:0] last_error;

  always @(posedge clk) begin
    last_load <= load;
    last_magnitude <= magnitude;
    last_distance <= distance;
    last_pair_odd <= pair_odd;
    last_pair_distance <= pair_distance;
    last_index <= index;
    last_error <= error;
  end

  assign changed[0] = !last_load[0] && magnitude != last_magnitude;
  assign changed[1] = !last_load[1] && distance != last_distance;
  assign changed[2] = !last_load[2] && (pair_odd != last_pair_odd || pair_distance != last_pair_distance);
  assign changed[3] = !last_load[3] && (index != last_index || error != last_error);

endmodule
