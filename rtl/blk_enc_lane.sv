// Nearest palette entry of one pixel by squared RGB error, four cycles deep.
module blk_enc_lane (
  input  logic         clk,
  input  logic [3:0]   load,     // stage enables: magnitudes, distances, pairs, output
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

  function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return difference[8] ? 8'(-difference) : difference[7:0];
  endfunction

  // MAGNITUDES
  logic [7:0] magnitude [8][3];

  always_ff @(posedge clk) begin
    if (load[0]) begin
      for (int k = 0; k < 8; k++) begin
        for (int ch = 0; ch < 3; ch++) begin
          magnitude[k][ch] <= absolute_difference(pixel[8*ch +: 8], palette[24*k + 8*ch +: 8]);
        end
      end
    end
  end

  // DISTANCES
  logic [17:0] distance [8];

  always_ff @(posedge clk) begin
    if (load[1]) begin
      for (int k = 0; k < 8; k++) begin
        distance[k] <= 18'(square(magnitude[k][0])) + 18'(square(magnitude[k][1])) + 18'(square(magnitude[k][2]));
      end
    end
  end

  // SMALLEST DISTANCE
  // The lower entry wins on equal distance. The pairs are decided in one
  // cycle, and the four pair winners in the next, where every two of them are
  // compared at once so that a single select drives the output multiplexer.
  logic [3:0] odd_nearer;
  logic [3:0] pair_odd;
  logic [17:0] pair_distance [4];
  logic [3:0] nearest;
  logic [2:0] best_index;
  logic [17:0] best_distance;

  // Each pair register is written in one assignment. Written in an if-else
  // between two constant indices, every index bit got an enable of its own
  // in synthesis and stayed on the unit clock instead of the stage gate.
  // Only the odd-entry bit of a pair's index is stored: its upper bits are
  // the pair's number. Stored as registers that load a constant, synthesis
  // tied them, and the netlist no longer matched the RTL register by
  // register.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      odd_nearer[j] = distance[2*j+1] < distance[2*j];
    end
  end

  always_ff @(posedge clk) begin
    if (load[2]) begin
      for (int j = 0; j < 4; j++) begin
        pair_odd[j] <= odd_nearer[j];
        pair_distance[j] <= odd_nearer[j] ? distance[2*j+1] : distance[2*j];
      end
    end
  end

  // pairwise contests
  always_comb begin
    nearest = '1;
    for (int high = 1; high < 4; high++) begin
      for (int low = 0; low < high; low++) begin
        if (pair_distance[high] < pair_distance[low]) begin
          nearest[low] = 1'b0;
        end else begin
          nearest[high] = 1'b0;
        end
      end
    end
  end

  // winner selection
  always_comb begin
    best_index = '0;
    best_distance = '0;
    for (int j = 0; j < 4; j++) begin
      best_index = best_index | ({3{nearest[j]}} & {2'(j), pair_odd[j]});
      best_distance = best_distance | ({18{nearest[j]}} & pair_distance[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (load[3]) begin
      index <= best_index;
      error <= best_distance;
    end
  end

endmodule
