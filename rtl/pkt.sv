// Link packet decoder: header ECC, payload CRC, DCS window and memory writes, pixel packing.
module pkt
  import ddic_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               byte_valid,
  input  logic [31:0]        bytes,
  output logic               fifo_wr_en,
  output logic [ENTRY_W-1:0] fifo_wr_data,
  output logic [7:0]         ecc1_count,
  output logic [7:0]         ecc2_count,
  output logic [7:0]         crc_count,
  output logic [7:0]         trunc_count,
  input  logic               count_clear,
  output logic               active
);

  typedef enum logic [2:0] {
    CLASS_NONE,
    CLASS_DCS,
    CLASS_START,
    CLASS_CONTINUE,
    CLASS_COLUMNS,
    CLASS_PAGES,
    CLASS_OTHER
  } packet_class_t;

  localparam logic [5:0] DT_EOTP = 6'h08;
  localparam logic [5:0] DT_NULL = 6'h09;
  localparam logic [5:0] DT_BLANKING = 6'h19;
  localparam logic [5:0] DT_DCS_LONG = 6'h39;
  localparam logic [7:0] DCS_COLUMNS = 8'h2A;
  localparam logic [7:0] DCS_PAGES = 8'h2B;
  localparam logic [7:0] DCS_START = 8'h2C;
  localparam logic [7:0] DCS_CONTINUE = 8'h3C;
  localparam logic [15:0] COLUMN_LAST = 16'd479;
  localparam logic [15:0] PAGE_LAST = 16'd319;

  // Parity bits P5..P0 that each header bit feeds, header bit 0 in the lowest six bits.
  localparam logic [143:0] ECC_COLUMNS = {
    6'h3B, 6'h37, 6'h2F, 6'h1F, 6'h38, 6'h34, 6'h32, 6'h31,
    6'h2C, 6'h2A, 6'h29, 6'h26, 6'h25, 6'h23, 6'h1C, 6'h1A,
    6'h19, 6'h16, 6'h15, 6'h13, 6'h0E, 6'h0D, 6'h0B, 6'h07
  };

  function automatic logic [5:0] header_parity(input logic [23:0] data);
    logic [5:0] parity;
    parity = '0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (data[bit_index]) begin
        parity = parity ^ ECC_COLUMNS[6*bit_index +: 6];
      end
    end
    return parity;
  endfunction

  // CRC-16, reflected polynomial 0x8408, one byte LSB first
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (next[0] ^ data[bit_index]) begin
        next = (next >> 1) ^ 16'h8408;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  function automatic logic [7:0] saturate_up(input logic [7:0] count);
    return (count == 8'hFF) ? count : count + 8'd1;
  endfunction

  function automatic logic [15:0] clip(input logic [15:0] value, input logic [15:0] last);
    return (value > last) ? last : value;
  endfunction

  // INPUT WORD
  // The word in hand is decoded with the next input word as lookahead, so a header that
  // straddles two words is complete in the cycle where it starts.
  logic        word_valid;
  logic        word_first;
  logic [31:0] word;

  always_ff @(posedge clk) begin
    word_valid <= byte_valid;
    word_first <= byte_valid & ~word_valid;
    if (byte_valid) begin
      word <= bytes;
    end
  end

  // PARSE STATE
  logic        skip_burst;     // wait for the next burst start
  logic [1:0]  header_tail;    // header bytes of a decoded header at the start of the word
  logic [15:0] payload_left;
  logic [1:0]  checksum_left;
  logic [2:0]  payload_seen;   // payload bytes taken so far, held at 7

  logic        skip_now;
  logic [1:0]  tail_now;
  logic [15:0] payload_now;
  logic [1:0]  checksum_now;
  logic [2:0]  payload_near;   // payload bytes left, 5 standing for more than 4
  logic [3:0]  payload_end;
  logic [3:0]  checksum_end;
  logic [3:0]  lane_payload;
  logic [3:0]  lane_checksum_low;
  logic [3:0]  lane_checksum_high;
  logic [11:0] lane_index;     // payload index per lane, held at 7
  logic [2:0]  payload_in_word;
  logic [1:0]  checksum_in_word;

  always_comb begin
    skip_now = skip_burst & ~word_first;
    tail_now = word_first ? 2'd0 : header_tail;
    payload_now = word_first ? 16'd0 : payload_left;
    checksum_now = word_first ? 2'd0 : checksum_left;
    payload_near = (payload_now > 16'd4) ? 3'd5 : 3'(payload_now);
    payload_end = 4'(tail_now) + 4'(payload_near);
    checksum_end = payload_end + 4'(checksum_now);
    payload_in_word = 3'd0;
    checksum_in_word = 2'd0;

    for (int lane = 0; lane < 4; lane++) begin
      lane_payload[lane] = (4'(lane) >= 4'(tail_now)) && (4'(lane) < payload_end);
      lane_checksum_low[lane] = (checksum_now == 2'd2) && (4'(lane) == payload_end);
      lane_checksum_high[lane] = (checksum_now != 2'd0) && (4'(lane) + 4'd1 == checksum_end);
      lane_index[3*lane +: 3] = 3'd7;
      if (4'(payload_seen) + 4'(lane) - 4'(tail_now) < 4'd7) begin
        lane_index[3*lane +: 3] = 3'(4'(payload_seen) + 4'(lane) - 4'(tail_now));
      end
      if (lane_payload[lane]) begin
        payload_in_word = payload_in_word + 3'd1;
      end
      if ((4'(lane) >= payload_end) && (4'(lane) < checksum_end)) begin
        checksum_in_word = checksum_in_word + 2'd1;
      end
    end
  end

  // HEADER DECODE
  logic        header_here;
  logic [1:0]  header_lane;
  logic [31:0] header_raw;
  logic        header_complete;
  logic [5:0]  syndrome;
  logic [23:0] header_data;
  logic        header_single;
  logic        header_bad;
  logic [5:0]  header_type;
  logic [15:0] header_count;
  logic        header_long;
  logic        header_taken;

  always_comb begin
    header_here = word_valid && !skip_now && (checksum_end < 4'd4);
    header_lane = checksum_end[1:0];
    header_raw = 32'({bytes, word} >> (8 * header_lane));
    header_complete = (header_lane == 2'd0) || byte_valid;
    syndrome = header_raw[29:24] ^ header_parity(header_raw[23:0]);

    // A syndrome with one bit set is a parity bit error, the data needs no change.
    header_data = header_raw[23:0];
    header_single = (syndrome != 6'd0) && ((syndrome & (syndrome - 6'd1)) == 6'd0);
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (syndrome == ECC_COLUMNS[6*bit_index +: 6]) begin
        header_data[bit_index] = ~header_raw[bit_index];
        header_single = 1'b1;
      end
    end
    header_bad = (syndrome != 6'd0) && !header_single;

    header_type = header_data[5:0];
    header_count = header_data[23:8];
    header_long = header_type[3] && (header_type[2:0] != 3'd0) && (header_type[2:0] != 3'd7);
    header_taken = header_here && header_complete && !header_bad;
  end

  // PARSE UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      skip_burst <= 1'b1;
      header_tail <= 2'd0;
      payload_left <= 16'd0;
      checksum_left <= 2'd0;
      payload_seen <= 3'd0;
    end else if (word_valid) begin
      skip_burst <= skip_now;
      if (header_here && (!header_complete || header_bad)) begin
        skip_burst <= 1'b1;
      end

      if (header_taken) begin
        header_tail <= header_lane;
        payload_left <= header_long ? header_count : 16'd0;
        checksum_left <= header_long ? 2'd2 : 2'd0;
        payload_seen <= 3'd0;
      end else begin
        header_tail <= 2'd0;
        payload_left <= payload_now - 16'(payload_in_word);
        checksum_left <= checksum_now - checksum_in_word;
        payload_seen <= (4'(payload_seen) + 4'(payload_in_word) > 4'd7) ? 3'd7 : payload_seen + payload_in_word;
      end
    end
  end

  // DECODED WORD
  logic        record_valid;
  logic [31:0] record_word;
  logic [3:0]  record_payload;
  logic [11:0] record_index;
  logic [3:0]  record_checksum_low;
  logic [3:0]  record_checksum_high;
  logic        record_header;
  logic [5:0]  record_type;
  logic        record_long;
  logic        record_empty;
  logic        record_bad;
  logic        record_trunc;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= word_valid && !skip_now;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && !skip_now) begin
      record_word <= word;
      record_payload <= lane_payload;
      record_index <= lane_index;
      record_checksum_low <= lane_checksum_low;
      record_checksum_high <= lane_checksum_high;
      record_header <= header_taken;
      record_type <= header_type;
      record_long <= header_long;
      record_empty <= (header_count == 16'd0);
      record_bad <= header_here && header_complete && header_bad;
      // The burst ends inside a packet body (a header cut short is filler and is dropped silently).
      record_trunc <= !byte_valid && ((checksum_end > 4'd4) || (header_taken && header_long));
    end
  end

  // PACKET STATE
  packet_class_t       packet_class;
  logic [15:0]         checksum;
  logic [7:0]          checksum_low;
  logic [1:0]          partial_count;
  logic [15:0]         partial;
  logic [31:0]         params;
  logic                params_full;
  logic                in_sequence;
  logic                discard;        // after a header or window command lost on the link
  logic                columns_new;    // an accepted 0x2A since the loss
  logic                pages_new;      // an accepted 0x2B since the loss
  logic                end_pending;

  packet_class_t       class_next;
  logic [15:0]         checksum_next;
  logic [7:0]          checksum_low_next;
  logic [1:0]          partial_count_next;
  logic [15:0]         partial_next;
  logic [31:0]         params_next;
  logic                params_full_next;
  logic                sequence_next;
  logic                discard_next;
  logic                columns_new_next;
  logic                pages_new_next;
  logic                start_here;
  logic                main_valid;
  logic [ENTRY_W-1:0]  main_entry;
  logic                extra_end;
  logic                checksum_error;
  logic                trunc_counted;

  logic [7:0]          command;
  logic                command_here;
  logic [3:0]          lane_pixel;
  logic [47:0]         slot;
  logic [2:0]          slot_count;
  logic [1:0]          pixel_count;
  logic [7:0]          lane_byte;
  logic                body_end;
  logic [15:0]         received;
  logic [15:0]         first_value;
  logic [15:0]         last_value;
  logic                window_ok;

  localparam logic [ENTRY_W-1:0] ENTRY_END = {KIND_END, 51'd0};

  always_comb begin
    class_next = packet_class;
    checksum_next = checksum;
    checksum_low_next = checksum_low;
    partial_count_next = partial_count;
    partial_next = partial;
    params_next = params;
    params_full_next = params_full;
    sequence_next = in_sequence;
    discard_next = discard;
    columns_new_next = columns_new;
    pages_new_next = pages_new;
    main_valid = 1'b0;
    main_entry = '0;
    extra_end = 1'b0;
    checksum_error = 1'b0;
    trunc_counted = 1'b0;

    // DCS command byte
    command = 8'd0;
    command_here = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (record_payload[lane] && (record_index[3*lane +: 3] == 3'd0)) begin
        command = record_word[8*lane +: 8];
        command_here = 1'b1;
      end
    end
    if (command_here && (packet_class == CLASS_DCS)) begin
      case (command)
        DCS_START:    class_next = CLASS_START;
        DCS_CONTINUE: class_next = CLASS_CONTINUE;
        DCS_COLUMNS:  class_next = CLASS_COLUMNS;
        DCS_PAGES:    class_next = CLASS_PAGES;
        default:      class_next = CLASS_OTHER;
      endcase
    end

    // Payload checksum and parameters
    for (int lane = 0; lane < 4; lane++) begin
      lane_byte = record_word[8*lane +: 8];
      if (record_payload[lane]) begin
        checksum_next = crc_byte(checksum_next, lane_byte);
        for (int param = 0; param < 4; param++) begin
          if (record_index[3*lane +: 3] == 3'(param + 1)) begin
            params_next[8*param +: 8] = lane_byte;
          end
        end
        if (record_index[3*lane +: 3] == 3'd4) begin
          params_full_next = 1'b1;
        end
      end
      if (record_checksum_low[lane]) begin
        checksum_low_next = lane_byte;
      end
    end

    // Pixel packing, R G B in stream order
    for (int lane = 0; lane < 4; lane++) begin
      lane_pixel[lane] = record_payload[lane] && (record_index[3*lane +: 3] != 3'd0)
                         && ((class_next == CLASS_START) || (class_next == CLASS_CONTINUE));
    end
    slot = {32'd0, partial[7:0], partial[15:8]};
    slot_count = 3'(partial_count);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_pixel[lane]) begin
        for (int position = 0; position < 6; position++) begin
          if (slot_count == 3'(position)) begin
            slot[8*position +: 8] = record_word[8*lane +: 8];
          end
        end
        slot_count = slot_count + 3'd1;
      end
    end
    pixel_count = (slot_count >= 3'd6) ? 2'd2 : (slot_count >= 3'd3) ? 2'd1 : 2'd0;
    if (|lane_pixel) begin
      partial_count_next = 2'(slot_count - 3'd3 * 3'(pixel_count));
      partial_next = (pixel_count == 2'd0) ? {slot[7:0], slot[15:8]} : {slot[31:24], slot[39:32]};
    end

    // Entry from the packet body; while discarding, a write start and its pixels are taken only
    // once a 0x2A and a 0x2B have both been accepted since the uncorrectable header
    start_here = command_here && (class_next == CLASS_START);
    if (start_here && (!discard || (columns_new && pages_new))) begin
      main_valid = 1'b1;
      discard_next = 1'b0;
    end
    if ((pixel_count != 2'd0) && (class_next == CLASS_START || class_next == CLASS_CONTINUE)
        && !discard_next) begin
      main_valid = 1'b1;
    end
    main_entry = {KIND_PIX, start_here, pixel_count,
                  (pixel_count == 2'd2) ? {slot[31:24], slot[39:32], slot[47:40]} : 24'd0,
                  (pixel_count != 2'd0) ? {slot[7:0], slot[15:8], slot[23:16]} : 24'd0};
    if (main_valid) begin
      sequence_next = 1'b1;
    end

    if (command_here && (class_next == CLASS_OTHER) && sequence_next) begin
      main_valid = 1'b1;
      main_entry = ENTRY_END;
      sequence_next = 1'b0;
    end

    // Packet end: checksum and window commands
    body_end = |record_checksum_high;
    received = {8'd0, checksum_low_next};
    for (int lane = 0; lane < 4; lane++) begin
      if (record_checksum_high[lane]) begin
        received[15:8] = record_word[8*lane +: 8];
      end
    end
    checksum_error = body_end && (received != checksum_next);

    if (class_next == CLASS_PAGES) begin
      first_value = clip({params_next[7:0], params_next[15:8]}, PAGE_LAST);
      last_value = clip({params_next[23:16], params_next[31:24]}, PAGE_LAST);
    end else begin
      first_value = clip({params_next[7:0], params_next[15:8]}, COLUMN_LAST);
      last_value = clip({params_next[23:16], params_next[31:24]}, COLUMN_LAST);
    end
    window_ok = !checksum_error && params_full_next && (first_value <= last_value);

    if (body_end) begin
      if ((class_next == CLASS_COLUMNS) || (class_next == CLASS_PAGES)) begin
        if (window_ok) begin
          main_valid = 1'b1;
          main_entry = {(class_next == CLASS_PAGES) ? KIND_ROWS : KIND_COLS, 3'd0,
                        23'd0, last_value[8:0], 7'd0, first_value[8:0]};
          sequence_next = 1'b0;
          if (class_next == CLASS_PAGES) begin
            pages_new_next = 1'b1;
          end else begin
            columns_new_next = 1'b1;
          end
        end else if (sequence_next) begin
          main_valid = 1'b1;
          main_entry = ENTRY_END;
          sequence_next = 1'b0;
        end
      end
      // A window command that fails its CRC leaves the old window in place, which the host
      // cannot see. The CRC covers the command byte too, so a DCS long write of any other
      // command that fails it may have been a window command. Either starts the discarding as
      // after an uncorrectable header.
      if (checksum_error && ((class_next == CLASS_COLUMNS) || (class_next == CLASS_PAGES)
                             || (class_next == CLASS_OTHER))) begin
        discard_next = 1'b1;
        columns_new_next = 1'b0;
        pages_new_next = 1'b0;
      end
      class_next = CLASS_NONE;
      partial_count_next = 2'd0;
    end

    // New header: any packet other than a DCS long write, EoTp, null or blanking ends a sequence
    if (record_header) begin
      if (record_long && (record_type == DT_DCS_LONG) && !record_empty) begin
        class_next = CLASS_DCS;
      end else begin
        class_next = CLASS_NONE;
        if ((record_type != DT_EOTP) && (record_type != DT_NULL)
            && (record_type != DT_BLANKING) && sequence_next) begin
          extra_end = 1'b1;
          sequence_next = 1'b0;
        end
      end
      checksum_next = 16'hFFFF;
      partial_count_next = 2'd0;
      params_full_next = 1'b0;
    end

    // Uncorrectable header: the sequence ends and its flush starts at once. The host cannot see
    // the damage, which may have taken window commands with it, and may go on at the peak. Later
    // pixels are discarded until a 0x2A and a 0x2B have both been accepted and a write start
    // follows, so that window and position are the host's again; window commands are applied
    // meanwhile, and no pixel waits in the FIFO behind the flush.
    if (record_bad) begin
      class_next = CLASS_NONE;
      discard_next = 1'b1;
      columns_new_next = 1'b0;
      pages_new_next = 1'b0;
      if (sequence_next) begin
        extra_end = 1'b1;
        sequence_next = 1'b0;
      end
    end

    // Burst ended inside the body: the rest of the burst is lost as after an uncorrectable
    // header, and it may have carried window commands or pixels that the host counts as
    // written, so the sequence ends and the discarding starts whatever the packet was.
    if (record_trunc) begin
      if ((class_next == CLASS_START) || (class_next == CLASS_CONTINUE)) begin
        trunc_counted = 1'b1;
      end
      if (sequence_next) begin
        extra_end = 1'b1;
        sequence_next = 1'b0;
      end
      discard_next = 1'b1;
      columns_new_next = 1'b0;
      pages_new_next = 1'b0;
      class_next = CLASS_NONE;
      partial_count_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_class <= CLASS_NONE;
      partial_count <= 2'd0;
      params_full <= 1'b0;
      in_sequence <= 1'b0;
      discard <= 1'b0;
      columns_new <= 1'b0;
      pages_new <= 1'b0;
    end else if (record_valid) begin
      packet_class <= class_next;
      partial_count <= partial_count_next;
      params_full <= params_full_next;
      in_sequence <= sequence_next;
      discard <= discard_next;
      columns_new <= columns_new_next;
      pages_new <= pages_new_next;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      checksum <= checksum_next;
      checksum_low <= checksum_low_next;
      partial <= partial_next;
      params <= params_next;
    end
  end

  // FIFO WRITE
  // A word gives at most two entries, the second always an END, and the word after such a
  // word gives none, so one held END is enough to write one entry per cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr_en <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      fifo_wr_en <= end_pending || (record_valid && (main_valid || extra_end));
      end_pending <= record_valid && main_valid && extra_end;
    end
  end

  always_ff @(posedge clk) begin
    if (end_pending) begin
      fifo_wr_data <= ENTRY_END;
    end else if (record_valid && main_valid) begin
      fifo_wr_data <= main_entry;
    end else if (record_valid && extra_end) begin
      fifo_wr_data <= ENTRY_END;
    end
  end

  // ERROR COUNTERS
  always_ff @(posedge clk) begin
    if (rst || count_clear) begin
      ecc1_count <= 8'd0;
      ecc2_count <= 8'd0;
      crc_count <= 8'd0;
      trunc_count <= 8'd0;
    end else begin
      if (header_here && header_complete && header_single) begin
        ecc1_count <= saturate_up(ecc1_count);
      end
      if (header_here && header_complete && header_bad) begin
        ecc2_count <= saturate_up(ecc2_count);
      end
      if (record_valid && checksum_error) begin
        crc_count <= saturate_up(crc_count);
      end
      if (record_valid && trunc_counted) begin
        trunc_count <= saturate_up(trunc_count);
      end
    end
  end

  assign active = rst || count_clear || byte_valid || word_valid || record_valid || fifo_wr_en;

endmodule
