// Nearest palette entry of one pixel by squared RGB error.
module blk_enc_lane (
  input  logic         clk,
  input  logic [23:0]  pixel,
  input  logic [191:0] palette,
  output logic [2:0]   index,
  output logic [17:0]  error
);

  // Square of an 8-bit magnitude. The diagonal term x[i] and the cross term
  // x[i]*x[i-1] share a column, so they are folded into x[i] & ~x[i-1] and a
  // carry one column up, which keeps the array four rows deep.
  function automatic logic [15:0] square(input logic [7:0] x);
    logic [15:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      logic [15:0] row;
      row = '0;
      if (i == 0) begin
        row[0] = x[0];
      end else begin
        row[2*i] = x[i] & ~x[i-1];
        row[2*i+1] = x[i] & x[i-1];
      end
      for (int j = i + 2; j < 8; j++) begin
        row[i+j+1] = x[i] & x[j];
      end
      sum = sum + row;
    end
    return sum;
  endfunction

  // DISTANCES
  logic [17:0] distance [8];
  logic [17:0] distance_q [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      distance[k] = '0;
      for (int ch = 0; ch < 3; ch++) begin
        logic [8:0] difference;
        logic [7:0] magnitude;
        difference = {1'b0, pixel[8*ch +: 8]} - {1'b0, palette[24*k + 8*ch +: 8]};
        magnitude = difference[8] ? 8'(-difference) : difference[7:0];
        distance[k] = distance[k] + 18'(square(magnitude));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      distance_q[k] <= distance[k];
    end
  end

  // SMALLEST DISTANCE
  // The lower entry wins on equal distance at every node of the tree.
  logic [2:0] best_index;
  logic [17:0] best_distance;

  always_comb begin
    logic [2:0] pair_index [4];
    logic [17:0] pair_distance [4];
    logic [2:0] quad_index [2];
    logic [17:0] quad_distance [2];

    for (int j = 0; j < 4; j++) begin
      if (distance_q[2*j+1] < distance_q[2*j]) begin
        pair_index[j] = 3'(2*j + 1);
        pair_distance[j] = distance_q[2*j+1];
      end else begin
        pair_index[j] = 3'(2*j);
        pair_distance[j] = distance_q[2*j];
      end
    end

    for (int j = 0; j < 2; j++) begin
      if (pair_distance[2*j+1] < pair_distance[2*j]) begin
        quad_index[j] = pair_index[2*j+1];
        quad_distance[j] = pair_distance[2*j+1];
      end else begin
        quad_index[j] = pair_index[2*j];
        quad_distance[j] = pair_distance[2*j];
      end
    end

    if (quad_distance[1] < quad_distance[0]) begin
      best_index = quad_index[1];
      best_distance = quad_distance[1];
    end else begin
      best_index = quad_index[0];
      best_distance = quad_distance[0];
    end
  end

  always_ff @(posedge clk) begin
    index <= best_index;
    error <= best_distance;
  end

endmodule
