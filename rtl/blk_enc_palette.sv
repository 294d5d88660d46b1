// Eight-entry palette interpolated between two RGB666 endpoints.
module blk_enc_palette (
  input  logic [17:0]  endpoint0,
  input  logic [17:0]  endpoint1,
  output logic [191:0] palette    // entry k at [24k+23:24k], {R, G, B}
);

  // Entry k is (a*(7-k) + b*k + 3) / 7. With b - a = 7*q + r this is
  // a + k*q + floor((3 + k*r) / 7), so each channel needs one division by 7
  // and two short adder chains, from a upwards and from b downwards.
  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      logic [7:0] low;
      logic [7:0] high;
      logic [9:0] offset_difference;
      logic [20:0] scaled;
      logic [6:0] quotient;
      logic [2:0] remainder;
      logic [7:0] step;
      logic [7:1] carry;
      logic [7:0] entry;

      low = {endpoint0[6*ch +: 6], endpoint0[6*ch+4 +: 2]};
      high = {endpoint1[6*ch +: 6], endpoint1[6*ch+4 +: 2]};

      // division by 7
      // The difference is offset by 259 = 7*37 to keep it positive. The
      // reciprocal 293/2048 is exact for every offset difference (4 to 514).
      offset_difference = 10'(high) - 10'(low) + 10'd259;
      scaled = 21'(offset_difference) * 21'd293;
      quotient = scaled[17:11];
      remainder = offset_difference[2:0] + quotient[2:0];
      step = 8'(quotient) - 8'd37;

      // rounding carries
      case (remainder)
        3'd0: carry = 7'b0000000;
        3'd1: carry = 7'b0001000;
        3'd2: carry = 7'b0100010;
        3'd3: carry = 7'b0101010;
        3'd4: carry = 7'b1010101;
        3'd5: carry = 7'b1011101;
        default: carry = 7'b1110111;
      endcase

      // endpoints
      palette[8*ch +: 8] = low;
      palette[168 + 8*ch +: 8] = high;

      // entries 1 to 3
      entry = low;
      for (int k = 1; k <= 3; k++) begin
        entry = entry + step + 8'(carry[k]);
        palette[24*k + 8*ch +: 8] = entry;
      end

      // entries 6 to 4
      entry = high;
      for (int k = 7; k >= 5; k--) begin
        entry = entry + ~step + 8'(!carry[k]);
        palette[24*(k-1) + 8*ch +: 8] = entry;
      end
    end
  end

endmodule
