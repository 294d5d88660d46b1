`timescale 1ns / 1ps

module pkt_tb;

  import ddic_pkg::*;

  localparam int DEPTH = 1 << 18;

  logic [32:0]        stimulus [DEPTH];
  logic [52:0]        expected [DEPTH];
  logic [31:0]        params [32];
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
  // Checked apart from the model against a plan of entries per case. Pixels are taken again
  // only at a 0x2C after an accepted 0x2A and 0x2B, both later than the last damaged header
  // or lost window command, and window commands are applied while discarding. A sequence open
  // at a damaged header ends with a plain END (bit 50 clear).
  localparam int CASES = 21;

  typedef struct {
    logic [1:0] kind;
    logic       start;    // start flag of the first pixel entry
    int         red;
    int         first;    // pixel number, or window start
    int         count;    // pixels, or window end
  } plan_item_t;

  plan_item_t plan [$];
  int         damaged_case = 0;
  int         plan_step;
  int         step_entries;
  int         step_pixels;
  int         case_entries;
  int         case_pixels;
  int         case_ends;
  int         case_errors = 0;
  int         case_faults;
  int         case_ecc2_step;
  int         case_crc_step;
  int         case_trunc_step;
  logic [7:0] case_ecc2;
  logic [7:0] case_crc;
  logic [7:0] case_trunc;

  function automatic plan_item_t item(input logic [1:0] kind, input logic start, input int red,
                                      input int first, input int count);
    plan_item_t result;
    result.kind = kind;
    result.start = start;
    result.red = red;
    result.first = first;
    result.count = count;
    return result;
  endfunction

  function automatic logic [ENTRY_W-1:0] plan_entry(input plan_item_t step);
    if (step.kind == KIND_END) begin
      return {KIND_END, 51'd0};
    end
    return {step.kind, 3'd0, 23'd0, 9'(step.count), 7'd0, 9'(step.first)};
  endfunction

  task automatic plan_columns(input int first, input int last);
    plan.push_back(item(KIND_COLS, 1'b0, 0, first, last));
  endtask

  task automatic plan_pages(input int first, input int last);
    plan.push_back(item(KIND_ROWS, 1'b0, 0, first, last));
  endtask

  task automatic plan_window(input int first_line, input int last_line);
    plan_columns(0, 479);
    plan_pages(first_line, last_line);
  endtask

  task automatic plan_write(input int red, input int first, input int count);
    plan.push_back(item(KIND_PIX, 1'b1, red, first, count));
  endtask

  task automatic plan_end();
    plan.push_back(item(KIND_END, 1'b0, 0, 0, 0));
  endtask

  task automatic plan_case(input int number);
    plan.delete();
    case_ecc2_step = 1;
    case_crc_step = 0;
    case_trunc_step = 0;
    case (number)
      // EoTp header lost, then a 0x3C and a 0x2C alone
      1: begin
        plan_window(100, 103);
        plan_write(1, 0, 480);
        plan_end();
        plan_window(104, 107);
        plan_write(1, 480, 480);
        plan_end();
      end
      // 0x3C header lost, taken again by a 0x2C without pixels
      2: begin
        plan_window(36, 39);
        plan_write(2, 0, 480);
        plan_end();
        plan_window(38, 39);
        plan_write(2, 480, 0);
        plan.push_back(item(KIND_PIX, 1'b0, 2, 480, 960));
        plan_end();
      end
      // 0x2A with a bad CRC, a lone 0x2B, then the 0x2A
      3: begin
        plan_window(200, 203);
        plan_write(3, 0, 720);
        plan_end();
        plan_pages(210, 213);
        plan_columns(0, 239);
        plan_write(3, 720, 480);
        plan_end();
        case_crc_step = 1;
      end
      // Two damaged headers, no sequence open, rejected window commands
      4: begin
        plan_window(300, 301);
        plan_window(300, 301);
        plan_write(4, 0, 480);
        plan_end();
        case_ecc2_step = 2;
      end
      // Window commands applied while discarding
      5: begin
        plan_window(10, 13);
        plan_write(5, 0, 480);
        plan_end();
        plan_columns(100, 219);
        plan_pages(20, 23);
        plan_write(5, 480, 480);
        plan_end();
      end
      // 0x2C after a 0x2A alone
      6: begin
        plan_window(40, 41);
        plan_write(6, 0, 960);
        plan_end();
        plan_columns(0, 239);
        plan_columns(240, 479);
        plan_pages(42, 43);
        plan_write(6, 960, 480);
        plan_end();
      end
      // 0x2C after a 0x2B alone
      7: begin
        plan_window(50, 51);
        plan_write(7, 0, 960);
        plan_end();
        plan_pages(52, 53);
        plan_pages(54, 55);
        plan_window(56, 57);
        plan_write(7, 960, 960);
        plan_end();
      end
      // Window commands before the damaged header
      8: begin
        plan_window(60, 61);
        plan_write(8, 0, 960);
        plan_end();
        plan_window(62, 63);
        plan_pages(62, 63);
        plan_columns(0, 479);
        plan_write(8, 960, 960);
        plan_end();
      end
      // Count started again by later damaged headers
      9: begin
        plan_window(70, 71);
        plan_write(9, 0, 960);
        plan_end();
        plan_window(72, 73);
        plan_window(72, 73);
        plan_columns(0, 479);
        plan_write(9, 960, 960);
        plan_end();
        case_ecc2_step = 3;
      end
      // Rejected window commands, then one clipped to a single column
      10: begin
        plan_window(80, 81);
        plan_write(10, 0, 960);
        plan_end();
        plan_pages(82, 83);
        plan_columns(479, 479);
        plan_write(10, 960, 2);
        plan_end();
        case_crc_step = 1;
      end
      // Truncated writes while discarding and after it
      11: begin
        plan_window(90, 91);
        plan_write(11, 0, 960);
        plan_end();
        plan_pages(90, 91);
        plan_window(92, 93);
        plan_write(11, 960, 200);
        plan_end();
        case_trunc_step = 3;
      end
      // Narrow old window, window B lost with its 0x2B
      12, 14: begin
        plan_columns(349, 356);
        plan_pages(6, 7);
        plan_write(number, 0, 16);
        plan_end();
        if (number == 14) begin
          plan_pages(22, 25);
        end
        plan_window(26, 29);
        plan_write(number, 16, 1920);
        plan_end();
      end
      // Upper line of window A ended by the damaged 0x2A of window B
      13: begin
        plan_window(4, 7);
        plan_write(13, 0, 480);
        plan_end();
        plan_columns(387, 398);
        plan_pages(28, 31);
        plan_write(13, 480, 48);
        plan_end();
      end
      // Upper line of window A ended by the 0x2A of window B with a CRC error
      15: begin
        plan_window(0, 3);
        plan_write(15, 0, 480);
        plan_end();
        plan_pages(20, 23);
        plan_columns(347, 358);
        plan_pages(28, 31);
        plan_write(15, 480, 48);
        plan_end();
        case_ecc2_step = 0;
        case_crc_step = 1;
      end
      // Narrow old window, B's 0x2A with a CRC error or with its command byte damaged
      16, 19: begin
        plan_columns(41, 43);
        plan_pages(2, 2);
        plan_write(number, 0, 3);
        plan_end();
        plan_pages(18, 21);
        plan_window(28, 31);
        plan_write(number, 3, 1920);
        plan_end();
        case_ecc2_step = 0;
        case_crc_step = 1;
      end
      // Narrow old window, B's 0x2B with a CRC error
      17: begin
        plan_columns(41, 43);
        plan_pages(2, 2);
        plan_write(17, 0, 3);
        plan_columns(0, 479);
        plan_window(28, 31);
        plan_write(17, 3, 1920);
        plan_end();
        case_ecc2_step = 0;
        case_crc_step = 1;
      end
      // Narrow old window, B's window commands cut short, or cut off inside a null packet
      18, 20: begin
        plan_columns(41, 43);
        plan_pages(2, 2);
        plan_write(number, 0, 3);
        plan_end();
        plan_window(28, 31);
        plan_write(number, 3, 1920);
        plan_end();
        case_ecc2_step = 0;
      end
      // Window A cut inside its upper line, the host's 0x3C discarded
      default: begin
        plan_window(4, 7);
        plan_write(21, 0, 309);
        plan_end();
        plan_window(24, 27);
        plan_write(21, 309, 1920);
        plan_end();
        case_ecc2_step = 0;
        case_trunc_step = 1;
      end
    endcase
  endtask

  task automatic case_error(input string message);
    case_errors++;
    case_faults++;
    if (case_faults <= 12) begin
      $display("case %0d, step %0d: %s at %0t", damaged_case, plan_step, message, $time);
    end
  endtask

  // An entry of the wrong kind is reported and the plan waits, so one extra or missing entry
  // gives one error and not a run of pixel mismatches.
  task automatic case_entry(input logic [ENTRY_W-1:0] entry);
    plan_item_t  step;
    logic [23:0] pixel;

    case_entries++;
    if (entry[52:51] == KIND_END) begin
      case_ends++;
    end
    if (entry[52:51] == KIND_PIX) begin
      case_pixels += int'(entry[49:48]);
    end
    if (plan_step >= plan.size()) begin
      case_error($sformatf("entry %014x after the last planned one", entry));
      return;
    end

    step = plan[plan_step];
    if (entry[52:51] != step.kind) begin
      case_error($sformatf("entry %014x where %s was planned", entry,
                           (step.kind == KIND_PIX) ? $sformatf("pixel %0d", step.first + step_pixels)
                                                   : $sformatf("%014x", plan_entry(step))));
      return;
    end

    if (step.kind != KIND_PIX) begin
      if (entry !== plan_entry(step)) begin
        case_error($sformatf("entry %014x where %014x was planned", entry, plan_entry(step)));
      end
      plan_step++;
      return;
    end

    if (entry[50] != (step.start && (step_entries == 0))) begin
      case_error($sformatf("start flag %0d on pixel %0d", entry[50], step.first + step_pixels));
    end
    for (int index = 0; index < int'(entry[49:48]); index++) begin
      pixel = entry[24*index +: 24];
      if (step_pixels >= step.count) begin
        case_error($sformatf("pixel %06x beyond the %0d planned", pixel, step.count));
      end else if (pixel !== {8'(step.red), 16'(step.first + step_pixels)}) begin
        case_error($sformatf("pixel %0d is %06x", step.first + step_pixels, pixel));
      end
      step_pixels++;
    end
    step_entries++;
    if (step_pixels >= step.count) begin
      plan_step++;
      step_entries = 0;
      step_pixels = 0;
    end
  endtask

  task automatic case_open(input int number);
    damaged_case = number;
    plan_case(number);
    plan_step = 0;
    step_entries = 0;
    step_pixels = 0;
    case_entries = 0;
    case_pixels = 0;
    case_ends = 0;
    case_faults = 0;
    case_ecc2 = free_count[1];
    case_crc = free_count[2];
    case_trunc = free_count[3];
  endtask

  task automatic case_close();
    if (plan_step != plan.size()) begin
      case_error($sformatf("ended at step %0d of %0d", plan_step, plan.size()));
    end
    if (free_count[1] != case_ecc2 + 8'(case_ecc2_step) || free_count[2] != case_crc + 8'(case_crc_step)
        || free_count[3] != case_trunc + 8'(case_trunc_step)) begin
      case_error($sformatf("ECC2 count %0d to %0d, CRC count %0d to %0d and TRUNC count %0d to %0d, planned steps %0d, %0d and %0d",
                           case_ecc2, free_count[1], case_crc, free_count[2], case_trunc, free_count[3],
                           case_ecc2_step, case_crc_step, case_trunc_step));
    end
    $display("damaged header case %0d: %0d entries, %0d pixels, %0d END entries, ECC2 count %0d to %0d, %0d errors",
             damaged_case, case_entries, case_pixels, case_ends, case_ecc2, free_count[1], case_faults);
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
      for (int number = 1; number <= CASES; number++) begin
        if (cycle == int'(params[2 + number])) begin
          if (number > 1) begin
            case_close();
          end
          case_open(number);
        end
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
