`timescale 1ns / 1ps

module pkt_tb;

  import ddic_pkg::*;

  localparam int DEPTH = 1 << 18;

  logic [32:0]        stimulus [DEPTH];
  logic [52:0]        expected [DEPTH];
  logic [31:0]        params [6];
  logic [7:0]         counts [8];

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic [15:0]        link_d = '0;
  logic               link_valid = 1'b0;
  logic               count_clear = 1'b0;
  logic               byte_valid;
  logic [31:0]        bytes;

  logic               free_wr_en;
  logic [ENTRY_W-1:0] free_wr_data;
  logic [7:0]         free_count [4];
  logic               free_active;
  logic               gated_wr_en;
  logic [ENTRY_W-1:0] gated_wr_data;
  logic [7:0]         gated_count [4];
  logic               gated_active;
  logic               gate_open;
  logic               gated_clk;

  int                 errors = 0;
  int                 taken = 0;
  int                 gated_cycles = 0;
  int                 total_cycles = 0;

  always #10 clk = ~clk;

  // DEVICES
  link_rx u_rx (
    .clk        (clk),
    .link_d     (link_d),
    .link_valid (link_valid),
    .byte_valid (byte_valid),
    .bytes      (bytes)
  );

  pkt u_free (
    .clk          (clk),
    .rst          (rst),
    .byte_valid   (byte_valid),
    .bytes        (bytes),
    .fifo_wr_en   (free_wr_en),
    .fifo_wr_data (free_wr_data),
    .ecc1_count   (free_count[0]),
    .ecc2_count   (free_count[1]),
    .crc_count    (free_count[2]),
    .trunc_count  (free_count[3]),
    .count_clear  (count_clear),
    .active       (free_active)
  );

  // The second copy runs on a clock gated by its own active output and must match the first.
  always_latch begin
    if (!clk) begin
      gate_open = gated_active;
    end
  end

  assign gated_clk = clk & gate_open;

  pkt u_gated (
    .clk          (gated_clk),
    .rst          (rst),
    .byte_valid   (byte_valid),
    .bytes        (bytes),
    .fifo_wr_en   (gated_wr_en),
    .fifo_wr_data (gated_wr_data),
    .ecc1_count   (gated_count[0]),
    .ecc2_count   (gated_count[1]),
    .crc_count    (gated_count[2]),
    .trunc_count  (gated_count[3]),
    .count_clear  (count_clear),
    .active       (gated_active)
  );

  // CHECKS
  always @(posedge clk) begin
    total_cycles <= total_cycles + 1;
    if (gate_open) begin
      gated_cycles <= gated_cycles + 1;
    end

    if (!rst && free_wr_en) begin
      if (free_wr_data !== expected[taken]) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("entry %0d: got %014x expected %014x at %0t", taken, free_wr_data, expected[taken], $time);
        end
      end
      taken <= taken + 1;
    end

    if ((free_wr_en !== gated_wr_en) || (free_wr_en && (free_wr_data !== gated_wr_data))
        || (free_count != gated_count)) begin
      errors <= errors + 1;
      if (errors < 10) begin
        $display("gated copy differs at %0t", $time);
      end
    end

    if (u_free.end_pending && u_free.record_valid && (u_free.main_valid || u_free.extra_end)) begin
      errors <= errors + 1;
      $display("held END meets a new entry at %0t", $time);
    end
  end

  // DAMAGED HEADER CASES
  // Checked apart from the model: the window, then every pixel in order with no END entry, and
  // one ECC2 count. Case 1 loses an EoTp header, case 2 the header of a 0x3C.
  localparam int CASE_LINE [2] = '{100, 36};
  localparam int CASE_PIXELS [2] = '{1920, 1440};

  int         damaged_case = 0;
  int         case_entries;
  int         case_pixels;
  int         case_ends;
  int         case_errors = 0;
  logic [7:0] case_ecc2;

  task automatic case_entry(input logic [ENTRY_W-1:0] entry);
    int line;
    logic [23:0] pixel;
    line = CASE_LINE[damaged_case - 1];
    if (case_entries == 0 && entry !== {KIND_COLS, 3'd0, 23'd0, 9'd479, 7'd0, 9'd0}) begin
      case_errors++;
      $display("case %0d: entry %014x where the column window was expected", damaged_case, entry);
    end else if (case_entries == 1 && entry !== {KIND_ROWS, 3'd0, 23'd0, 9'(line + 3), 7'd0, 9'(line)}) begin
      case_errors++;
      $display("case %0d: entry %014x where the page window was expected", damaged_case, entry);
    end else if (case_entries >= 2) begin
      if (entry[52:51] == KIND_END) begin
        case_ends++;
        case_errors++;
        $display("case %0d: END entry after %0d pixels at %0t", damaged_case, case_pixels, $time);
      end else if (entry[52:51] != KIND_PIX) begin
        case_errors++;
        $display("case %0d: entry %014x after %0d pixels", damaged_case, entry, case_pixels);
      end else begin
        if (entry[50] != (case_entries == 2)) begin
          case_errors++;
          $display("case %0d: start flag %0d after %0d pixels", damaged_case, entry[50], case_pixels);
        end
        for (int index = 0; index < int'(entry[49:48]); index++) begin
          pixel = entry[24*index +: 24];
          if (pixel !== {8'(damaged_case), 16'(case_pixels)}) begin
            case_errors++;
            if (case_errors < 10) begin
              $display("case %0d: pixel %0d is %06x", damaged_case, case_pixels, pixel);
            end
          end
          case_pixels++;
        end
      end
    end
    case_entries++;
  endtask

  task automatic case_open(input int number);
    damaged_case = number;
    case_entries = 0;
    case_pixels = 0;
    case_ends = 0;
    case_ecc2 = free_count[1];
  endtask

  task automatic case_close();
    if (case_pixels != CASE_PIXELS[damaged_case - 1] || free_count[1] != case_ecc2 + 8'd1) begin
      case_errors++;
      $display("case %0d: %0d pixels written, expected %0d, ECC2 count %0d to %0d",
               damaged_case, case_pixels, CASE_PIXELS[damaged_case - 1], case_ecc2, free_count[1]);
    end
    $display("damaged header case %0d: %0d entries, %0d pixels, %0d END entries, ECC2 count %0d to %0d",
             damaged_case, case_entries, case_pixels, case_ends, case_ecc2, free_count[1]);
    damaged_case = 0;
  endtask

  always @(posedge clk) begin
    if (damaged_case != 0 && !rst && free_wr_en) begin
      case_entry(free_wr_data);
    end
  end

  // LINK DRIVER
  initial begin
    $readmemh("pkt_stimulus.hex", stimulus);
    $readmemh("pkt_expect.hex", expected);
    $readmemh("pkt_params.hex", params);
    $readmemh("pkt_counts.hex", counts);

    repeat (6) @(posedge clk);
    #2;
    rst = 1'b0;

    for (int cycle = 0; cycle < int'(params[0]); cycle++) begin
      @(posedge clk);
      #2;
      if (cycle == int'(params[3])) begin
        case_open(1);
      end
      if (cycle == int'(params[4])) begin
        case_close();
        case_open(2);
      end
      if (cycle == int'(params[2])) begin
        for (int index = 0; index < 4; index++) begin
          if (free_count[index] != counts[index]) begin
            errors++;
            $display("counter %0d before reset: got %0d expected %0d", index, free_count[index], counts[index]);
          end
        end
        rst = 1'b1;
      end
      if (cycle == int'(params[2]) + 4) begin
        rst = 1'b0;
      end
      link_valid = stimulus[cycle][32];
      for (int lane = 0; lane < 4; lane++) begin
        link_d[4*lane +: 4] = stimulus[cycle][8*lane +: 4];
      end
      @(negedge clk);
      #2;
      for (int lane = 0; lane < 4; lane++) begin
        link_d[4*lane +: 4] = stimulus[cycle][8*lane + 4 +: 4];
      end
    end
    repeat (20) @(posedge clk);
    case_close();
    errors += case_errors;

    if (taken != int'(params[1])) begin
      errors++;
      $display("entries: got %0d expected %0d", taken, params[1]);
    end
    for (int index = 0; index < 4; index++) begin
      if (free_count[index] != counts[index + 4]) begin
        errors++;
        $display("counter %0d: got %0d expected %0d", index, free_count[index], counts[index + 4]);
      end
    end

    @(posedge clk);
    #2;
    count_clear = 1'b1;
    @(posedge clk);
    #2;
    count_clear = 1'b0;
    @(posedge clk);
    #2;
    if ((free_count[0] | free_count[1] | free_count[2] | free_count[3]) != 8'd0) begin
      errors++;
      $display("counters not cleared");
    end

    $display("pkt: %0d entries, counters ecc1 %0d ecc2 %0d crc %0d trunc %0d, clock enabled %0d of %0d cycles",
             taken, counts[4], counts[5], counts[6], counts[7], gated_cycles, total_cycles);
    if (errors == 0) begin
      $display("PKT PASS");
    end else begin
      $display("PKT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
