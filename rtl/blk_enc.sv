// Block encoder that keeps the better of two colour modes for each 4x2 block.
module blk_enc
  import ddic_pkg::*;
#(
  parameter int LANES = 2,
  localparam int GROUPS = (BLOCK_PIX + LANES - 1) / LANES,
  localparam int DEPTH = (GROUPS + 7) / GROUPS + 1
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    in_valid,
  input  logic [BLOCK_W-1:0]      in_pix,
  input  logic [ADDR_W-1:0]       in_addr,
  output logic                    in_ready,     // from registers only

  output logic                    out_valid,
  output logic [WORD_W-1:0]       out_word,
  output logic [ADDR_W-1:0]       out_addr,
  input  logic                    out_ready,

  // Every block from acceptance until it is taken at the output has one
  // entry here. A block stays at least GROUPS + 7 cycles and a new one can
  // come every GROUPS = ceil(8 / LANES) cycles, so DEPTH = (GROUPS + 7) /
  // GROUPS + 1: 3 entries at LANES 2, 4 at LANES 3 and 5 at LANES 4.
  output logic [DEPTH-1:0]        busy_valid,
  output logic [DEPTH*ADDR_W-1:0] busy_addr,
  output logic                    idle          // no block held
);

  localparam int PALETTE0_AGE = 2;
  localparam int SUM0_AGE = PALETTE0_AGE + 3;
  localparam int SUM1_AGE = SUM0_AGE + 1;
  localparam int DECIDE_AGE = SUM1_AGE + GROUPS - 1;
  localparam int TAIL_STAGES = (GROUPS + 2) / GROUPS;
  localparam int FEED_W = LANES * PIX_W;
  localparam int INDEX_W = GROUPS * LANES * 3;
  localparam int SLOT_W = $clog2(DEPTH);

  function automatic logic [17:0] coarse(input logic [PIX_W-1:0] pixel);
    return {pixel[23:18], pixel[15:10], pixel[7:2]};
  endfunction

  function automatic logic [35:0] endpoints_of(input logic [191:0] palette);
    return {coarse(palette[23:0]), coarse(palette[191:168])};
  endfunction

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    return (slot == SLOT_W'(DEPTH - 1)) ? '0 : slot + 1'b1;
  endfunction

  // SCHEDULE
  // Once accepted, a block follows a fixed timetable and never stalls. age[t]
  // marks the cycle t cycles after the block was loaded. An output stall is
  // absorbed by the slots, and a block is only accepted into a free slot.
  logic accept;
  logic pixels_in_use;
  logic [DECIDE_AGE:0] age;

  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] done;
  logic [SLOT_W-1:0] write_slot;
  logic [SLOT_W-1:0] decide_slot;
  logic [SLOT_W-1:0] read_slot;

  assign pixels_in_use = |age[GROUPS-2:0];
  assign in_ready = !pixels_in_use && !held[write_slot];
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      age <= '0;
    end else begin
      age <= {age[DECIDE_AGE-1:0], accept};
    end
  end

  // INPUT BLOCK
  logic [BLOCK_W-1:0] pixels;

  always_ff @(posedge clk) begin
    if (accept) begin
      pixels <= in_pix;
    end
  end

  // HALF BLOCKS
  // The endpoint search takes pixels 0-3 at age 0 and pixels 4-7 at age 1,
  // so it needs four luma units instead of eight.
  logic [4*PIX_W-1:0] half;
  logic [17:0] half_low;
  logic [17:0] half_high;

  assign half = age[0] ? pixels[0 +: 4*PIX_W] : pixels[4*PIX_W +: 4*PIX_W];

  // CHANNEL RANGE
  // Mode 0 endpoints. q6 is monotonic, so the comparisons run on 6-bit values.
  logic [17:0] first_low;
  logic [17:0] first_high;
  logic [17:0] range_low;
  logic [17:0] range_high;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      logic [5:0] low [4];
      logic [5:0] high [4];

      for (int i = 0; i < 4; i++) begin
        low[i] = half[PIX_W*i + 8*ch+2 +: 6];
        high[i] = half[PIX_W*i + 8*ch+2 +: 6];
      end

      for (int pair = 0; pair < 2; pair++) begin
        if (low[2*pair+1] < low[2*pair]) begin
          low[2*pair] = low[2*pair+1];
        end
        if (high[2*pair+1] > high[2*pair]) begin
          high[2*pair] = high[2*pair+1];
        end
      end
      if (low[2] < low[0]) begin
        low[0] = low[2];
      end
      if (high[2] > high[0]) begin
        high[0] = high[2];
      end

      half_low[6*ch +: 6] = low[0];
      half_high[6*ch +: 6] = high[0];
      range_low[6*ch +: 6] = (first_low[6*ch +: 6] < low[0]) ? first_low[6*ch +: 6] : low[0];
      range_high[6*ch +: 6] = (first_high[6*ch +: 6] > high[0]) ? first_high[6*ch +: 6] : high[0];
    end
  end

  always_ff @(posedge clk) begin
    first_low <= half_low;
    first_high <= half_high;
  end

  // LUMA
  // Each luma travels with the coarse colour of its pixel, so the second half
  // can be searched after the input register has taken the next block.
  logic [15:0] luma [4];
  logic [17:0] shade [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      luma[i] <= 16'd77 * 16'(half[PIX_W*i+16 +: 8])
               + 16'd150 * 16'(half[PIX_W*i+8 +: 8])
               + 16'd29 * 16'(half[PIX_W*i +: 8]);
      shade[i] <= coarse(half[PIX_W*i +: PIX_W]);
    end
  end

  // DARKEST AND BRIGHTEST PIXEL
  // Mode 1 endpoints. Strict comparisons keep the lower pixel index on equal
  // luma, also between the two halves.
  logic [15:0] dark_luma;
  logic [15:0] bright_luma;
  logic [17:0] dark_shade;
  logic [17:0] bright_shade;
  logic [15:0] first_dark_luma;
  logic [15:0] first_bright_luma;
  logic [17:0] first_dark_shade;
  logic [17:0] first_bright_shade;
  logic [17:0] extreme_low;
  logic [17:0] extreme_high;

  always_comb begin
    logic [15:0] dark_lumas [4];
    logic [15:0] bright_lumas [4];
    logic [17:0] dark_shades [4];
    logic [17:0] bright_shades [4];

    for (int i = 0; i < 4; i++) begin
      dark_lumas[i] = luma[i];
      bright_lumas[i] = luma[i];
      dark_shades[i] = shade[i];
      bright_shades[i] = shade[i];
    end

    for (int pair = 0; pair < 2; pair++) begin
      if (dark_lumas[2*pair+1] < dark_lumas[2*pair]) begin
        dark_lumas[2*pair] = dark_lumas[2*pair+1];
        dark_shades[2*pair] = dark_shades[2*pair+1];
      end
      if (bright_lumas[2*pair+1] > bright_lumas[2*pair]) begin
        bright_lumas[2*pair] = bright_lumas[2*pair+1];
        bright_shades[2*pair] = bright_shades[2*pair+1];
      end
    end
    if (dark_lumas[2] < dark_lumas[0]) begin
      dark_lumas[0] = dark_lumas[2];
      dark_shades[0] = dark_shades[2];
    end
    if (bright_lumas[2] > bright_lumas[0]) begin
      bright_lumas[0] = bright_lumas[2];
      bright_shades[0] = bright_shades[2];
    end

    dark_luma = dark_lumas[0];
    bright_luma = bright_lumas[0];
    dark_shade = dark_shades[0];
    bright_shade = bright_shades[0];
  end

  always_ff @(posedge clk) begin
    first_dark_luma <= dark_luma;
    first_bright_luma <= bright_luma;
    first_dark_shade <= dark_shade;
    first_bright_shade <= bright_shade;
  end

  assign extreme_low = (dark_luma < first_dark_luma) ? dark_shade : first_dark_shade;
  assign extreme_high = (bright_luma > first_bright_luma) ? bright_shade : first_bright_shade;

  // PALETTES
  // The endpoint register holds the mode 0 endpoints at age 2 and the mode 1
  // endpoints at age 3, and one palette unit serves both. The mode 1 lanes
  // therefore run one cycle behind the mode 0 lanes.
  logic [35:0] endpoints;
  logic [191:0] palette;
  logic [191:0] palette0;
  logic [191:0] palette1;

  always_ff @(posedge clk) begin
    endpoints <= age[PALETTE0_AGE] ? {extreme_low, extreme_high} : {range_low, range_high};
  end

  blk_enc_palette u_palette (
    .endpoint0 (endpoints[35:18]),
    .endpoint1 (endpoints[17:0]),
    .palette   (palette)
  );

  always_ff @(posedge clk) begin
    if (age[PALETTE0_AGE]) begin
      palette0 <= palette;
    end
    if (age[PALETTE0_AGE+1]) begin
      palette1 <= palette;
    end
  end

  // PIXEL FEED
  // Group g (pixels g*LANES and up) leaves the input register at age g, and
  // delay stages line it up with each mode's palette.
  logic [FEED_W-1:0] feed;
  logic [FEED_W-1:0] feed0;
  logic [FEED_W-1:0] feed1;
  logic [FEED_W-1:0] feed2;
  logic [FEED_W-1:0] feed3;

  always_comb begin
    feed = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < LANES; j++) begin
        if (g * LANES + j < BLOCK_PIX) begin
          feed[PIX_W*j +: PIX_W] = feed[PIX_W*j +: PIX_W]
                                 | ({PIX_W{age[g]}} & pixels[PIX_W*(g*LANES+j) +: PIX_W]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    feed0 <= feed;
    feed1 <= feed0;
    feed2 <= feed1;
    feed3 <= feed2;
  end

  // LANES
  logic [2:0] index0 [LANES];
  logic [2:0] index1 [LANES];
  logic [17:0] error0 [LANES];
  logic [17:0] error1 [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    blk_enc_lane u_lane0 (
      .clk     (clk),
      .pixel   (feed2[PIX_W*j +: PIX_W]),
      .palette (palette0),
      .index   (index0[j]),
      .error   (error0[j])
    );

    blk_enc_lane u_lane1 (
      .clk     (clk),
      .pixel   (feed3[PIX_W*j +: PIX_W]),
      .palette (palette1),
      .index   (index1[j]),
      .error   (error1[j])
    );
  end

  // BLOCK ERRORS AND INDICES
  // Group g reaches the sums at age 5+g (mode 0) and 6+g (mode 1). The sums
  // restart on group 0 and run freely otherwise. With LANES = 3 the unused
  // ninth lane slot is left out of the last group.
  logic [LANES*3-1:0] group_index0;
  logic [LANES*3-1:0] group_index1;
  logic [20:0] group_error0;
  logic [20:0] group_error1;
  logic [20:0] block_error0;
  logic [20:0] block_error1;
  logic [20:0] total_error1;
  logic [INDEX_W-1:0] indices0;
  logic [INDEX_W-1:0] indices1;
  logic [INDEX_W-1:0] all_indices1;

  always_comb begin
    group_error0 = '0;
    group_error1 = '0;
    for (int j = 0; j < LANES; j++) begin
      group_index0[3*j +: 3] = index0[j];
      group_index1[3*j +: 3] = index1[j];
      if (!(age[DECIDE_AGE-1] && (GROUPS - 1) * LANES + j >= BLOCK_PIX)) begin
        group_error0 = group_error0 + 21'(error0[j]);
      end
      if (!(age[DECIDE_AGE] && (GROUPS - 1) * LANES + j >= BLOCK_PIX)) begin
        group_error1 = group_error1 + 21'(error1[j]);
      end
    end
  end

  assign total_error1 = (age[SUM1_AGE] ? 21'd0 : block_error1) + group_error1;
  assign all_indices1 = {group_index1, indices1[INDEX_W-1:LANES*3]};

  always_ff @(posedge clk) begin
    block_error0 <= (age[SUM0_AGE] ? 21'd0 : block_error0) + group_error0;
    block_error1 <= total_error1;
    indices0 <= {group_index0, indices0[INDEX_W-1:LANES*3]};
    indices1 <= all_indices1;
  end

  // ENDPOINT HOLD
  // A palette register is reloaded by the next block before the decision, so
  // the endpoints move on to hold registers: mode 0 needs two of them at LANES 4.
  logic [35:0] tail0 [1:TAIL_STAGES];
  logic [35:0] tail1;

  for (genvar i = 1; i <= TAIL_STAGES; i++) begin : g_tail
    if (i == 1) begin : g_first
      always_ff @(posedge clk) begin
        if (age[GROUPS+PALETTE0_AGE]) begin
          tail0[1] <= endpoints_of(palette0);
        end
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        if (age[i*GROUPS+PALETTE0_AGE]) begin
          tail0[i] <= tail0[i-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (age[GROUPS+PALETTE0_AGE+1]) begin
      tail1 <= endpoints_of(palette1);
    end
  end

  // MODE DECISION
  logic use_mode1;
  logic [WORD_W-1:0] word;

  assign use_mode1 = total_error1 < block_error0;
  assign word = use_mode1 ? {4'd1, tail1, all_indices1[23:0]}
                          : {4'd0, tail0[TAIL_STAGES], indices0[23:0]};

  // SLOTS
  // A slot is taken at acceptance and freed when its word leaves. Words are
  // decided in acceptance order, so three pointers walk the slots in turn.
  logic [ADDR_W-1:0] slot_addr [DEPTH];
  logic [WORD_W-1:0] slot_word [DEPTH];
  logic take;

  assign take = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      done <= '0;
      write_slot <= '0;
      decide_slot <= '0;
      read_slot <= '0;
    end else begin
      if (accept) begin
        held[write_slot] <= 1'b1;
        write_slot <= next_slot(write_slot);
      end
      if (age[DECIDE_AGE]) begin
        done[decide_slot] <= 1'b1;
        decide_slot <= next_slot(decide_slot);
      end
      if (take) begin
        held[read_slot] <= 1'b0;
        done[read_slot] <= 1'b0;
        read_slot <= next_slot(read_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_addr[write_slot] <= in_addr;
    end
    if (age[DECIDE_AGE]) begin
      slot_word[decide_slot] <= word;
    end
  end

  // OUTPUTS
  assign out_valid = done[read_slot];
  assign out_word = slot_word[read_slot];
  assign out_addr = slot_addr[read_slot];
  assign idle = !(|held);

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      busy_valid[s] = held[s];
      busy_addr[ADDR_W*s +: ADDR_W] = slot_addr[s];
    end
  end

endmodule
