// Block word to eight pixels, two cycles after the word arrives.
module blk_dec
  import ddic_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [WORD_W-1:0]  in_word,
  output logic               out_valid,
  output logic [BLOCK_W-1:0] out_pix      // pixel i at [24i+23:24i]
);

  // PALETTE
  // The palette unit holds its own register, so the indices wait one cycle
  // beside it.
  logic [191:0] palette;
  logic [23:0] indices;
  logic valid;

  blk_enc_palette u_palette (
    .clk       (clk),
    .endpoint0 (in_word[59:42]),
    .endpoint1 (in_word[41:24]),
    .palette   (palette)
  );

  always_ff @(posedge clk) begin
    indices <= in_word[23:0];
  end

  // PIXELS
  // The mode field is not used: every word decodes through its palette.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BLOCK_PIX; i++) begin
      out_pix[PIX_W*i +: PIX_W] <= palette[PIX_W*indices[3*i +: 3] +: PIX_W];
    end
  end

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid <= in_valid;
      out_valid <= valid;
    end
  end

endmodule
