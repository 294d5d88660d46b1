// Serial register ring with the configuration and status crossings to the core and link clocks.
module ring (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ring_frame,
  input  logic         ring_in,
  output logic         ring_out,
  output logic         ctrl_link_rst,
  output logic         ctrl_core_rst,
  input  logic         core_clk,
  input  logic         core_rst,
  output logic [124:0] core_cfg,
  input  logic [14:0]  core_status,
  input  logic         link_clk,
  input  logic         link_rst,
  output logic [0:0]   link_cfg,
  input  logic [40:0]  link_status
);

  // CROSSING WORDS
  //
  //   word         clock  crossing      bits       field
  //   core_cfg     core   handshake     [0]        disp_on
  //                                     [8:1]      HSW
  //                                     [16:9]     HBP
  //                                     [24:17]    HFP
  //                                     [32:25]    VSW
  //                                     [40:33]    VBP
  //                                     [48:41]    VFP
  //                                     [64:49]    IDLE
  //                                     [72:65]    fill G
  //                                     [80:73]    fill R
  //                                     [88:81]    fill B
  //                                     [100:89]   BIST_SEL
  //                                     [111:101]  BIST_LO
  //                                     [122:112]  BIST_HI
  //                                     [123]      memory clear start, one-cycle pulse
  //                                     [124]      BIST start, one-cycle pulse
  //   link_cfg     link   epoch toggle  [0]        clear error counters, one-cycle pulse
  //   core_status  core   handshake     [0]        memory clear busy
  //                                     [1]        BIST busy
  //                                     [2]        BIST done
  //                                     [14:3]     BIST fail, bit n = SRAM n
  //   link_status  link   Gray levels   [7:0]      ecc1 count
  //                                     [15:8]     ecc2 count
  //                                     [23:16]    crc count
  //                                     [31:24]    trunc count
  //                                     [39:32]    FIFO overflow count
  //                                     [40]       FIFO overflow flag
  //
  // A handshake word is held and sent again once the previous one is acknowledged. The link
  // side needs no link_clk edge after its last change, because link_clk may stop between
  // bursts: each link_status bit is registered (the counts in Gray code) and synchronized on
  // its own, and a counter clear toggles an epoch bit that the link returns with the cleared
  // counts. The ring reads the counts as 0 while a clear is on its way.
  localparam logic [124:0] CORE_DEFAULT = {
    2'b00, 11'd2047, 11'd0, 12'hFFF, 24'd0, 16'd256,
    8'd5, 8'd6, 8'd2, 8'd20, 8'd30, 8'd10, 1'b0
  };

  // REGISTER MAP
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_HSW = 6'h02;
  localparam logic [5:0] ADDR_HBP = 6'h03;
  localparam logic [5:0] ADDR_HFP = 6'h04;
  localparam logic [5:0] ADDR_VSW = 6'h05;
  localparam logic [5:0] ADDR_VBP = 6'h06;
  localparam logic [5:0] ADDR_VFP = 6'h07;
  localparam logic [5:0] ADDR_IDLE = 6'h08;
  localparam logic [5:0] ADDR_FILL_RG = 6'h09;
  localparam logic [5:0] ADDR_FILL_B = 6'h0A;
  localparam logic [5:0] ADDR_MEMCMD = 6'h0B;
  localparam logic [5:0] ADDR_BIST_SEL = 6'h10;
  localparam logic [5:0] ADDR_BIST_LO = 6'h11;
  localparam logic [5:0] ADDR_BIST_HI = 6'h12;
  localparam logic [5:0] ADDR_BIST_CMD = 6'h13;
  localparam logic [5:0] ADDR_BIST_STAT = 6'h14;
  localparam logic [5:0] ADDR_STATUS = 6'h18;
  localparam logic [5:0] ADDR_ECC1 = 6'h19;
  localparam logic [5:0] ADDR_ECC2 = 6'h1A;
  localparam logic [5:0] ADDR_CRC = 6'h1B;
  localparam logic [5:0] ADDR_TRUNC = 6'h1C;
  localparam logic [5:0] ADDR_OVF = 6'h1D;

  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_RESET = 2'b10;
  localparam logic [1:0] OP_IGNORED = 2'b11;

  logic        gated_clk;
  logic        enable;

  logic        core_in_reset;
  logic        link_in_reset;
  logic        core_reset_seen;
  logic        link_reset_seen;

  logic        frame_last;
  logic        armed;
  logic [4:0]  bit_count;
  logic [23:0] shift_in;
  logic [23:0] shift_out;
  logic [23:0] response;

  logic [2:0]  ctrl;
  logic [7:0]  hsw;
  logic [7:0]  hbp;
  logic [7:0]  hfp;
  logic [7:0]  vsw;
  logic [7:0]  vbp;
  logic [7:0]  vfp;
  logic [15:0] idle;
  logic [15:0] fill_rg;
  logic [7:0]  fill_b;
  logic [11:0] bist_sel;
  logic [10:0] bist_lo;
  logic [10:0] bist_hi;

  logic        core_dirty;
  logic        clear_pending;
  logic        bist_pending;
  logic        count_clear_pending;
  logic        count_epoch;

  logic         core_busy;
  logic         core_send;
  logic [124:0] core_word;
  logic         core_cfg_valid;
  logic [124:0] core_cfg_held;
  logic         core_status_busy;
  logic [14:0]  core_copy;

  logic         link_epoch;       // count_epoch in the link domain
  logic         applied_epoch;
  logic [7:0]   report_ecc1;      // Gray code
  logic [7:0]   report_ecc2;
  logic [7:0]   report_crc;
  logic [7:0]   report_trunc;
  logic [7:0]   report_overflow;
  logic         report_flag;
  logic         report_epoch;
  logic [41:0]  report;
  logic [41:0]  report_synced;
  logic         epoch_match;
  logic         epoch_match_seen;
  logic         counts_shown;
  logic [40:0]  link_copy;

  logic        frame_end;
  logic [1:0]  op;
  logic [5:0]  address;
  logic [15:0] data;
  logic [15:0] read_value;

  // DOMAIN RESET LEVELS
  sync_bit u_sync_core_reset (
    .clk (clk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  sync_bit u_sync_link_reset (
    .clk (clk),
    .d   (link_rst),
    .q   (link_in_reset)
  );

  // UNIT CLOCK GATE
  // The ring gates its own clock because its crossing and synchronizer flops must see every edge.
  assign enable = rst || ring_frame || frame_last || !armed || core_dirty || count_clear_pending
                  || (core_in_reset != core_reset_seen);

  cg_cell u_cg (
    .clk     (clk),
    .en      (enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // FRAME INPUT
  assign frame_end = !ring_frame && frame_last && armed && (bit_count == 5'd24);
  assign op = shift_in[23:22];
  assign address = shift_in[21:16];
  assign data = shift_in[15:0];

  // A frame already running when the reset ends is ignored, one that starts after it is taken.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      frame_last <= ring_frame;
      armed <= !ring_frame;
      bit_count <= 5'd0;
    end else begin
      frame_last <= ring_frame;
      if (!ring_frame) begin
        armed <= 1'b1;
        bit_count <= 5'd0;
      end else if (armed && (bit_count != 5'd25)) begin
        bit_count <= bit_count + 5'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ring_frame) begin
      shift_in <= {shift_in[22:0], ring_in};
    end
  end

  // RESPONSE OUTPUT
  // The response is copied at the first edge of each frame, so a frame of the wrong length
  // leaves the last executed response in place for the next one.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ring_out <= 1'b0;
      response <= 24'd0;
      shift_out <= 24'd0;
    end else begin
      if (!ring_frame) begin
        ring_out <= 1'b0;
      end else if (!frame_last) begin
        ring_out <= response[23];
        shift_out <= {response[22:0], 1'b0};
      end else begin
        ring_out <= shift_out[23];
        shift_out <= {shift_out[22:0], 1'b0};
      end

      if (frame_end && (op == OP_READ)) begin
        response <= {op, address, read_value};
      end else if (frame_end && (op != OP_IGNORED)) begin
        response <= {op, address, data};
      end
    end
  end

  // REGISTER READ
  always_comb begin
    read_value = 16'd0;
    case (address)
      ADDR_ID:        read_value = 16'hD51C;
      ADDR_CTRL:      read_value = {13'd0, ctrl};
      ADDR_HSW:       read_value = {8'd0, hsw};
      ADDR_HBP:       read_value = {8'd0, hbp};
      ADDR_HFP:       read_value = {8'd0, hfp};
      ADDR_VSW:       read_value = {8'd0, vsw};
      ADDR_VBP:       read_value = {8'd0, vbp};
      ADDR_VFP:       read_value = {8'd0, vfp};
      ADDR_IDLE:      read_value = idle;
      ADDR_FILL_RG:   read_value = fill_rg;
      ADDR_FILL_B:    read_value = {8'd0, fill_b};
      ADDR_BIST_SEL:  read_value = {4'd0, bist_sel};
      ADDR_BIST_LO:   read_value = {5'd0, bist_lo};
      ADDR_BIST_HI:   read_value = {5'd0, bist_hi};
      ADDR_BIST_STAT: read_value = {core_copy[14:3], 1'b0,
                                    core_copy[2] && (core_copy[14:3] == 12'd0),
                                    core_copy[2],
                                    core_copy[1] || bist_pending};
      ADDR_STATUS:    read_value = {12'd0, core_in_reset, link_in_reset,
                                    core_copy[0] || clear_pending, link_copy[40]};
      ADDR_ECC1:      read_value = {8'd0, link_copy[7:0]};
      ADDR_ECC2:      read_value = {8'd0, link_copy[15:8]};
      ADDR_CRC:       read_value = {8'd0, link_copy[23:16]};
      ADDR_TRUNC:     read_value = {8'd0, link_copy[31:24]};
      ADDR_OVF:       read_value = {8'd0, link_copy[39:32]};
      default:        read_value = 16'd0;
    endcase
  end

  // REGISTER WRITE
  always_ff @(posedge gated_clk) begin
    if (rst || (frame_end && (op == OP_RESET))) begin
      ctrl <= 3'd0;
      hsw <= 8'd10;
      hbp <= 8'd30;
      hfp <= 8'd20;
      vsw <= 8'd2;
      vbp <= 8'd6;
      vfp <= 8'd5;
      idle <= 16'd256;
      fill_rg <= 16'd0;
      fill_b <= 8'd0;
      bist_sel <= 12'hFFF;
      bist_lo <= 11'd0;
      bist_hi <= 11'd2047;
    end else if (frame_end && (op == OP_WRITE)) begin
      case (address)
        ADDR_CTRL:     ctrl <= data[2:0];
        ADDR_HSW:      hsw <= data[7:0];
        ADDR_HBP:      hbp <= data[7:0];
        ADDR_HFP:      hfp <= data[7:0];
        ADDR_VSW:      vsw <= data[7:0];
        ADDR_VBP:      vbp <= data[7:0];
        ADDR_VFP:      vfp <= data[7:0];
        ADDR_IDLE:     idle <= data;
        ADDR_FILL_RG:  fill_rg <= data;
        ADDR_FILL_B:   fill_b <= data[7:0];
        ADDR_BIST_SEL: bist_sel <= data[11:0];
        ADDR_BIST_LO:  bist_lo <= data[10:0];
        ADDR_BIST_HI:  bist_hi <= data[10:0];
        default:       ;
      endcase
    end
  end

  assign ctrl_link_rst = ctrl[1];
  assign ctrl_core_rst = ctrl[2];

  // CONFIGURATION SENDS
  // A word or a counter clear is held back while its domain is in reset, because that domain
  // would drop it. Leaving reset and a ring reset frame both mark the core word for sending again.
  assign core_send = core_dirty && !core_busy && !core_in_reset;

  always_ff @(posedge gated_clk) begin
    if (rst || (frame_end && (op == OP_RESET))) begin
      core_dirty <= 1'b1;
      clear_pending <= 1'b0;
      bist_pending <= 1'b0;
      count_clear_pending <= 1'b0;
    end else begin
      if (core_send) begin
        core_dirty <= 1'b0;
        clear_pending <= 1'b0;
        bist_pending <= 1'b0;
      end

      if (frame_end && (op == OP_WRITE)) begin
        case (address)
          ADDR_CTRL, ADDR_HSW, ADDR_HBP, ADDR_HFP, ADDR_VSW, ADDR_VBP, ADDR_VFP,
          ADDR_IDLE, ADDR_FILL_RG, ADDR_FILL_B, ADDR_BIST_SEL, ADDR_BIST_LO, ADDR_BIST_HI: begin
            core_dirty <= 1'b1;
          end
          ADDR_MEMCMD: begin
            if (data[0]) begin
              clear_pending <= 1'b1;
              core_dirty <= 1'b1;
            end
            if (data[1] && epoch_match) begin
              count_clear_pending <= 1'b1;
            end
          end
          ADDR_BIST_CMD: begin
            if (data[0]) begin
              bist_pending <= 1'b1;
              core_dirty <= 1'b1;
            end
          end
          default: ;
        endcase
      end

      if (core_reset_seen && !core_in_reset) begin
        core_dirty <= 1'b1;
      end

      if (count_clear_pending && epoch_match && !link_in_reset) begin
        count_clear_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    core_reset_seen <= core_in_reset;
  end

  // COUNTER CLEAR
  // The epoch is kept through a ring reset frame, which must not clear the counters. A clear
  // written while the previous one is on its way is taken by that one, since two toggles
  // would cancel.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      count_epoch <= 1'b0;
    end else if (count_clear_pending && epoch_match && !link_in_reset) begin
      count_epoch <= ~count_epoch;
    end
  end

  assign core_word = {bist_pending, clear_pending, bist_hi, bist_lo, bist_sel, fill_b, fill_rg,
                      idle, vfp, vbp, vsw, hfp, hbp, hsw, ctrl[0]};

  // CROSSINGS
  cdc_word #(
    .W     (125),
    .RESET (CORE_DEFAULT)
  ) u_core_cfg (
    .sclk   (clk),
    .srst   (rst),
    .send   (core_send),
    .data   (core_word),
    .sbusy  (core_busy),
    .dclk   (core_clk),
    .drst   (core_rst),
    .dvalid (core_cfg_valid),
    .ddata  (core_cfg_held)
  );

  assign core_cfg = {core_cfg_held[124:123] & {2{core_cfg_valid}}, core_cfg_held[122:0]};

  // The core status word is sent again as soon as the previous one is acknowledged.
  cdc_word #(
    .W (15)
  ) u_core_status (
    .sclk   (core_clk),
    .srst   (core_rst),
    .send   (!core_status_busy),
    .data   (core_status),
    .sbusy  (core_status_busy),
    .dclk   (clk),
    .drst   (rst),
    .dvalid (),
    .ddata  (core_copy)
  );

  // LINK CLEAR
  sync_bit u_sync_count_epoch (
    .clk (link_clk),
    .d   (count_epoch),
    .q   (link_epoch)
  );

  // An epoch that changes during a link reset is taken without a pulse, since the reset has
  // cleared the counters already.
  always_ff @(posedge link_clk) begin
    applied_epoch <= link_epoch;
  end

  assign link_cfg = (link_epoch != applied_epoch) && !link_rst;

  // LINK REPORT
  // A counter steps by one at most per link cycle, so each step changes one Gray bit and a ring
  // sample is the old or the new count. The clear and the link reset change several bits at
  // once, and the ring hides them with the epoch and the reset level.
  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] code);
    logic [7:0] value;
    value[7] = code[7];
    for (int index = 6; index >= 0; index--) begin
      value[index] = value[index + 1] ^ code[index];
    end
    return value;
  endfunction

  always_ff @(posedge link_clk) begin
    if (link_rst) begin
      report_ecc1 <= 8'd0;
      report_ecc2 <= 8'd0;
      report_crc <= 8'd0;
      report_trunc <= 8'd0;
      report_overflow <= 8'd0;
      report_flag <= 1'b0;
    end else begin
      report_ecc1 <= to_gray(link_status[7:0]);
      report_ecc2 <= to_gray(link_status[15:8]);
      report_crc <= to_gray(link_status[23:16]);
      report_trunc <= to_gray(link_status[31:24]);
      report_overflow <= to_gray(link_status[39:32]);
      report_flag <= link_status[40];
    end
    report_epoch <= applied_epoch;
  end

  assign report = {report_epoch, report_flag, report_overflow, report_trunc, report_crc,
                   report_ecc2, report_ecc1};

  for (genvar index = 0; index < 42; index++) begin : g_report
    sync_bit u_sync (
      .clk (clk),
      .d   (report[index]),
      .q   (report_synced[index])
    );
  end

  // LINK READ
  // The counts read 0 from a clear until its epoch has come back at two samples in a row, and
  // through a link reset and one sample after it. The first sample after a jump may be caught
  // half-way.
  assign epoch_match = (report_synced[41] == count_epoch);
  assign counts_shown = epoch_match && epoch_match_seen && !count_clear_pending
                        && !link_in_reset && !link_reset_seen;

  always_ff @(posedge clk) begin
    epoch_match_seen <= epoch_match;
    link_reset_seen <= link_in_reset;
  end

  assign link_copy = {report_synced[40], from_gray(report_synced[39:32]),
                      from_gray(report_synced[31:24]), from_gray(report_synced[23:16]),
                      from_gray(report_synced[15:8]), from_gray(report_synced[7:0])}
                     & {41{counts_shown}};

endmodule
