// Eight-entry palette interpolated between two RGB666 endpoints, one register deep.
module blk_enc_palette (
  input  logic         clk,
  input  logic [17:0]  endpoint0,
  input  logic [17:0]  endpoint1,
  output logic [191:0] palette    // entry k at [24k+23:24k], {R, G, B}, a cycle after the endpoints
);

  // Entry k is (a*(7-k) + b*k + 3) / 7. With b - a = 7*q + r this is
  // a + k*q + floor((3 + k*r) / 7), so each channel needs one division by 7
  // and a few adders: entries 1 to 3 are built up from a and entries 4 to 6
  // down from b, entry 3 from entry 2 and entry 4 from entry 5.
  function automatic logic [7:0] expand(input logic [5:0] code);
    return {code, code[5:4]};
  endfunction

  // DIVISION BY 7
  // The difference is offset by 259 = 7*37 to keep it positive. The
  // reciprocal 293/2048 is exact for every offset difference (4 to 514).
  logic [9:0] offset_difference [3];
  logic [6:0] quotient [3];
  logic [5:0] low [3];
  logic [5:0] high [3];
  logic [7:0] step [3];
  logic [2:0] remainder [3];

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      logic [20:0] scaled;

      offset_difference[ch] = 10'(expand(endpoint1[6*ch +: 6])) - 10'(expand(endpoint0[6*ch +: 6])) + 10'd259;
      scaled = 21'(offset_difference[ch]) * 21'd293;
      quotient[ch] = scaled[17:11];
    end
  end

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 3; ch++) begin
      low[ch] <= endpoint0[6*ch +: 6];
      high[ch] <= endpoint1[6*ch +: 6];
      step[ch] <= 8'(quotient[ch]) - 8'd37;
      remainder[ch] <= offset_difference[ch][2:0] + quotient[ch][2:0];
    end
  end

  // ENTRIES
  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      logic [7:1] carry;
      logic [7:0] entry;

      // rounding carries
      case (remainder[ch])
        3'd0: carry = 7'b0000000;
        3'd1: carry = 7'b0001000;
        3'd2: carry = 7'b0100010;
        3'd3: carry = 7'b0101010;
        3'd4: carry = 7'b1010101;
        3'd5: carry = 7'b1011101;
        default: carry = 7'b1110111;
      endcase

      // endpoints
      palette[8*ch +: 8] = expand(low[ch]);
      palette[168 + 8*ch +: 8] = expand(high[ch]);

      // entries 1 to 3
      entry = expand(low[ch]) + {step[ch][6:0], 1'b0} + 8'(carry[1]) + 8'(carry[2]);
      palette[24 + 8*ch +: 8] = expand(low[ch]) + step[ch] + 8'(carry[1]);
      palette[48 + 8*ch +: 8] = entry;
      palette[72 + 8*ch +: 8] = entry + step[ch] + 8'(carry[3]);

      // entries 6 to 4
      entry = expand(high[ch]) - {step[ch][6:0], 1'b0} - 8'(carry[7]) - 8'(carry[6]);
      palette[144 + 8*ch +: 8] = expand(high[ch]) - step[ch] - 8'(carry[7]);
      palette[120 + 8*ch +: 8] = entry;
      palette[96 + 8*ch +: 8] = entry - step[ch] - 8'(carry[5]);
    end
  end

endmodule
