// Shared sizes and FIFO entry kinds of the display driver core.
package ddic_pkg;

  // SIZES
  localparam int PIX_W = 24;
  localparam int BLOCK_PIX = 8;
  localparam int BLOCK_W = PIX_W * BLOCK_PIX;
  localparam int WORD_W = 64;
  localparam int BANKS = 10;
  localparam int BANK_ADDR_W = 11;
  localparam int ADDR_W = 4 + BANK_ADDR_W;
  localparam int LINE_ADDR_W = 9;
  localparam int LINE_W = 32;
  localparam int SRAMS = 12;

  // PANEL
  localparam int H_ACTIVE = 480;
  localparam int V_ACTIVE = 320;
  localparam int BLOCKS_X = H_ACTIVE / 4;
  localparam int WORDS_PER_ROW = BLOCKS_X / BANKS;

  // FIFO ENTRY
  localparam int ENTRY_W = 53;
  localparam logic [1:0] KIND_PIX = 2'b00;
  localparam logic [1:0] KIND_END = 2'b01;
  localparam logic [1:0] KIND_COLS = 2'b10;
  localparam logic [1:0] KIND_ROWS = 2'b11;

  // ENCODER
  // A block stays in blk_enc at least ceil(8 / lanes) + 12 cycles and a new one can come every
  // ceil(8 / lanes) cycles, which bounds the blocks that its busy list must hold.
  function automatic int enc_groups(input int lanes);
    return (BLOCK_PIX + lanes - 1) / lanes;
  endfunction

  function automatic int enc_depth(input int lanes);
    return (enc_groups(lanes) + 12) / enc_groups(lanes) + 1;
  endfunction

endpackage
