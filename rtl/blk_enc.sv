// Block encoder that keeps the better of two colour modes for each 4x2 block.
module blk_enc
  import ddic_pkg::*;
#(
  parameter int LANES = 2,
  localparam int GROUPS = enc_groups(LANES),
  localparam int DEPTH = enc_depth(LANES)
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
  // entry here: 5 entries at LANES 2, 6 at LANES 3 and 8 at LANES 4.
  output logic [DEPTH-1:0]        busy_valid,
  output logic [DEPTH*ADDR_W-1:0] busy_addr,
  output logic                    idle          // no block held
);

  localparam int ENDPOINT0_AGE = 3;
  localparam int PALETTE0_AGE = ENDPOINT0_AGE + 1;
  localparam int LANE0_AGE = PALETTE0_AGE + 1;
  localparam int SUM0_AGE = LANE0_AGE + 4;
  localparam int SUM1_AGE = SUM0_AGE + 1;
  localparam int DECIDE_AGE = SUM1_AGE + GROUPS - 1;
  localparam int WRITE_AGE = DECIDE_AGE + 1;
  localparam int TAIL0_STAGES = (DECIDE_AGE - PALETTE0_AGE - 1) / GROUPS;
  localparam int TAIL1_STAGES = (DECIDE_AGE - PALETTE0_AGE - 2) / GROUPS;
  localparam int FEED_W = LANES * PIX_W;
  localparam int INDEX_W = GROUPS * LANES * 3;

  function automatic logic [17:0] coarse(input logic [PIX_W-1:0] pixel);
    return {pixel[23:18], pixel[15:10], pixel[7:2]};
  endfunction

  function automatic logic [35:0] endpoints_of(input logic [191:0] palette);
    return {coarse(palette[23:0]), coarse(palette[191:168])};
  endfunction

  function automatic logic [DEPTH-1:0] next_slot(input logic [DEPTH-1:0] slot);
    return {slot[DEPTH-2:0], slot[DEPTH-1]};
  endfunction

  // SCHEDULE
  // Once accepted, a block follows a fixed timetable and never stalls. age[t]
  // marks the cycle t cycles after the block was loaded. An output stall is
  // absorbed by the slots, and a block is only accepted into a free slot.
  logic accept;
  logic pixels_in_use;
  logic [WRITE_AGE:0] age;

  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] done;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] decide_slot;
  logic [DEPTH-1:0] read_slot;

  assign pixels_in_use = |age[GROUPS-2:0];
  assign in_ready = !pixels_in_use && !(|(held & write_slot));
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      age <= '0;
    end else begin
      age <= {age[WRITE_AGE-1:0], accept};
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
  // so it needs four luma units instead of eight. The half has its own
  // register so that the wide select sits in front of it and not in the
  // luma path.
  logic [4*PIX_W-1:0] half;

  always_ff @(posedge clk) begin
    if (accept || age[0]) begin
      half <= age[0] ? pixels[4*PIX_W +: 4*PIX_W] : in_pix[0 +: 4*PIX_W];
    end
  end

  // CHANNEL RANGE
  // Mode 0 endpoints. q6 is monotonic, so the comparisons run on 6-bit values.
  // Each half is reduced in its own cycle, and the two halves meet in front of
  // the endpoint register.
  logic [17:0] lowest;
  logic [17:0] highest;
  logic [17:0] half_low;
  logic [17:0] half_high;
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

      lowest[6*ch +: 6] = low[0];
      highest[6*ch +: 6] = high[0];
      range_low[6*ch +: 6] = (first_low[6*ch +: 6] < half_low[6*ch +: 6]) ? first_low[6*ch +: 6] : half_low[6*ch +: 6];
      range_high[6*ch +: 6] = (first_high[6*ch +: 6] > half_high[6*ch +: 6]) ? first_high[6*ch +: 6] : half_high[6*ch +: 6];
    end
  end

  always_ff @(posedge clk) begin
    half_low <= lowest;
    half_high <= highest;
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
  // Mode 1 endpoints. A half is searched in the cycle after its luma, with
  // every pair compared at once so that one select drives each multiplexer,
  // and the two halves meet a cycle later. Strict comparisons keep the lower
  // pixel index on equal luma, also between the halves.
  logic [15:0] dark_luma;
  logic [15:0] bright_luma;
  logic [17:0] dark_shade;
  logic [17:0] bright_shade;
  logic [15:0] half_dark_luma;
  logic [15:0] half_bright_luma;
  logic [17:0] half_dark_shade;
  logic [17:0] half_bright_shade;
  logic [15:0] first_dark_luma;
  logic [15:0] first_bright_luma;
  logic [17:0] first_dark_shade;
  logic [17:0] first_bright_shade;
  logic [17:0] extreme_low;
  logic [17:0] extreme_high;

  always_comb begin
    logic [3:0] darkest;
    logic [3:0] brightest;

    // pairwise contests
    darkest = '1;
    brightest = '1;
    for (int high = 1; high < 4; high++) begin
      for (int low = 0; low < high; low++) begin
        if (luma[high] < luma[low]) begin
          darkest[low] = 1'b0;
        end else begin
          darkest[high] = 1'b0;
        end
        if (luma[high] > luma[low]) begin
          brightest[low] = 1'b0;
        end else begin
          brightest[high] = 1'b0;
        end
      end
    end

    // winner selection
    dark_luma = '0;
    bright_luma = '0;
    dark_shade = '0;
    bright_shade = '0;
    for (int i = 0; i < 4; i++) begin
      dark_luma = dark_luma | ({16{darkest[i]}} & luma[i]);
      bright_luma = bright_luma | ({16{brightest[i]}} & luma[i]);
      dark_shade = dark_shade | ({18{darkest[i]}} & shade[i]);
      bright_shade = bright_shade | ({18{brightest[i]}} & shade[i]);
    end
  end

  always_ff @(posedge clk) begin
    half_dark_luma <= dark_luma;
    half_bright_luma <= bright_luma;
    half_dark_shade <= dark_shade;
    half_bright_shade <= bright_shade;
    first_dark_luma <= half_dark_luma;
    first_bright_luma <= half_bright_luma;
    first_dark_shade <= half_dark_shade;
    first_bright_shade <= half_bright_shade;
  end

  assign extreme_low = (half_dark_luma < first_dark_luma) ? half_dark_shade : first_dark_shade;
  assign extreme_high = (half_bright_luma > first_bright_luma) ? half_bright_shade : first_bright_shade;

  // PALETTES
  // The endpoint register holds the mode 0 endpoints at age 3 and the mode 1
  // endpoints at age 4, and one palette unit serves both a cycle later. The
  // mode 1 lanes therefore run one cycle behind the mode 0 lanes.
  logic [35:0] endpoints;
  logic [191:0] palette;
  logic [191:0] palette0;
  logic [191:0] palette1;

  always_ff @(posedge clk) begin
    endpoints <= age[ENDPOINT0_AGE] ? {extreme_low, extreme_high} : {range_low, range_high};
  end

  blk_enc_palette u_palette (
    .clk       (clk),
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

  // STAGE LOADS
  // A register t stages down the pixel feed takes a pixel only on ages t to
  // t + GROUPS - 1, and load[t] enables it on those ages so that synthesis
  // gates each stage. These are feed_line[t] and lane stage s at t = 5 + s
  // (mode 0) or 6 + s (mode 1). The enables are decoded from the age flops
  // alone to reach the gates early.
  //
  // Between blocks the stages keep their last group. The sums still read the
  // lanes in every cycle, but the margin restarts at age 9 and the indices
  // are taken only at the decision, so a held value never reaches a word.
  logic [LANE0_AGE+4:0] load;

  always_comb begin
    for (int t = 0; t <= LANE0_AGE + 4; t++) begin
      load[t] = |age[t +: GROUPS];
    end
  end

  // PIXEL FEED
  // Group g (pixels g*LANES and up) leaves the input register at age g, and
  // a delay line brings it to the mode 0 lanes at age 5 + g.
  logic [FEED_W-1:0] feed;
  logic [FEED_W-1:0] feed_line [LANE0_AGE+1];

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
    if (load[0]) begin
      feed_line[0] <= feed;
    end
    for (int i = 1; i <= LANE0_AGE; i++) begin
      if (load[i]) begin
        feed_line[i] <= feed_line[i-1];
      end
    end
  end

  // LANES
  // With LANES = 3 the ninth lane slot has no pixel. Its lanes get the first
  // palette entry instead, which they match with no error, so the sums need
  // no mask.
  logic [2:0] index0 [LANES];
  logic [2:0] index1 [LANES];
  logic [17:0] error0 [LANES];
  logic [17:0] error1 [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [PIX_W-1:0] pixel0;
    logic [PIX_W-1:0] pixel1;

    if ((GROUPS - 1) * LANES + j >= BLOCK_PIX) begin : g_spare
      assign pixel0 = age[LANE0_AGE+GROUPS-1] ? palette0[PIX_W-1:0] : feed_line[LANE0_AGE-1][PIX_W*j +: PIX_W];
      assign pixel1 = age[LANE0_AGE+GROUPS] ? palette1[PIX_W-1:0] : feed_line[LANE0_AGE][PIX_W*j +: PIX_W];
    end else begin : g_used
      assign pixel0 = feed_line[LANE0_AGE-1][PIX_W*j +: PIX_W];
      assign pixel1 = feed_line[LANE0_AGE][PIX_W*j +: PIX_W];
    end

    blk_enc_lane u_lane0 (
      .clk     (clk),
      .load    (load[LANE0_AGE +: 4]),
      .pixel   (pixel0),
      .palette (palette0),
      .index   (index0[j]),
      .error   (error0[j])
    );

    blk_enc_lane u_lane1 (
      .clk     (clk),
      .load    (load[LANE0_AGE+1 +: 4]),
      .pixel   (pixel1),
      .palette (palette1),
      .index   (index1[j]),
      .error   (error1[j])
    );
  end

  // BLOCK ERRORS AND INDICES
  // Group g reaches the sums at age 9+g (mode 0) and 10+g (mode 1). Only the
  // mode 0 error less the mode 1 error is kept, and every lane error is a
  // separate operand, so the margin and the decision each take one carry
  // chain. Mode 0 group 0 restarts the margin, and the mode 1 group that comes
  // with it belongs to the block before.
  logic [LANES*3-1:0] group_index0;
  logic [LANES*3-1:0] group_index1;
  logic signed [21:0] margin;
  logic signed [21:0] next_margin;
  logic signed [21:0] excess;
  logic [INDEX_W-1:0] indices0;
  logic [INDEX_W-1:0] indices1;
  logic [INDEX_W-1:0] all_indices1;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      group_index0[3*j +: 3] = index0[j];
      group_index1[3*j +: 3] = index1[j];
    end
  end

  assign all_indices1 = {group_index1, indices1[INDEX_W-1:LANES*3]};

  always_comb begin
    next_margin = age[SUM0_AGE] ? 22'd0 : margin;
    excess = margin;
    for (int j = 0; j < LANES; j++) begin
      next_margin = next_margin + 22'(error0[j]) - (age[SUM0_AGE] ? 22'd0 : 22'(error1[j]));
      excess = excess - 22'(error1[j]);
    end
  end

  always_ff @(posedge clk) begin
    margin <= next_margin;
    indices0 <= {group_index0, indices0[INDEX_W-1:LANES*3]};
    indices1 <= all_indices1;
  end

  // ENDPOINT HOLD
  // A palette register is reloaded by the next block before the decision, so
  // the endpoints move on through hold registers, one more each GROUPS cycles.
  logic [35:0] tail0 [1:TAIL0_STAGES];
  logic [35:0] tail1 [1:TAIL1_STAGES];

  for (genvar i = 1; i <= TAIL0_STAGES; i++) begin : g_tail0
    if (i == 1) begin : g_first
      always_ff @(posedge clk) begin
        if (age[PALETTE0_AGE+GROUPS]) begin
          tail0[1] <= endpoints_of(palette0);
        end
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        if (age[PALETTE0_AGE+i*GROUPS]) begin
          tail0[i] <= tail0[i-1];
        end
      end
    end
  end

  for (genvar i = 1; i <= TAIL1_STAGES; i++) begin : g_tail1
    if (i == 1) begin : g_first
      always_ff @(posedge clk) begin
        if (age[PALETTE0_AGE+1+GROUPS]) begin
          tail1[1] <= endpoints_of(palette1);
        end
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        if (age[PALETTE0_AGE+1+i*GROUPS]) begin
          tail1[i] <= tail1[i-1];
        end
      end
    end
  end

  // MODE DECISION
  // Mode 1 wins when its error is strictly lower. The decision is registered
  // with both candidate words, and the word it picks goes to its slot in the
  // next cycle.
  logic use_mode1;
  logic [59:0] candidate0;
  logic [59:0] candidate1;
  logic [WORD_W-1:0] word;

  always_ff @(posedge clk) begin
    use_mode1 <= excess > 0;
    candidate0 <= {tail0[TAIL0_STAGES], indices0[23:0]};
    candidate1 <= {tail1[TAIL1_STAGES], all_indices1[23:0]};
  end

  assign word = use_mode1 ? {4'd1, candidate1} : {4'd0, candidate0};

  // SLOTS
  // A slot is taken at acceptance and freed when its word leaves. Words are
  // decided in acceptance order, so three one-hot pointers walk the slots in
  // turn.
  logic [ADDR_W-1:0] slot_addr [DEPTH];
  logic [WORD_W-1:0] slot_word [DEPTH];
  logic take;

  assign take = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      done <= '0;
      write_slot <= DEPTH'(1);
      decide_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
    end else begin
      held <= (held | (accept ? write_slot : '0)) & ~(take ? read_slot : '0);
      done <= (done | (age[WRITE_AGE] ? decide_slot : '0)) & ~(take ? read_slot : '0);
      if (accept) begin
        write_slot <= next_slot(write_slot);
      end
      if (age[WRITE_AGE]) begin
        decide_slot <= next_slot(decide_slot);
      end
      if (take) begin
        read_slot <= next_slot(read_slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (accept && write_slot[i]) begin
        slot_addr[i] <= in_addr;
      end
      if (age[WRITE_AGE] && decide_slot[i]) begin
        slot_word[i] <= word;
      end
    end
  end

  // OUTPUTS
  always_comb begin
    out_valid = |(done & read_slot);
    out_word = '0;
    out_addr = '0;
    for (int i = 0; i < DEPTH; i++) begin
      out_word = out_word | ({WORD_W{read_slot[i]}} & slot_word[i]);
      out_addr = out_addr | ({ADDR_W{read_slot[i]}} & slot_addr[i]);
    end
  end

  assign idle = !(|held);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      busy_valid[i] = held[i];
      busy_addr[ADDR_W*i +: ADDR_W] = slot_addr[i];
    end
  end

endmodule
