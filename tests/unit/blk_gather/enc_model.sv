module enc_model #(
  parameter int DEPTH = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic [1:0] chaos,                    // 1: stress, 2: mild

  input  logic in_valid,
  input  logic [191:0] in_pix,
  input  logic [14:0] in_addr,
  output logic in_ready,

  output logic out_valid,
  output logic [191:0] out_pix,
  output logic [14:0] out_addr,
  input  logic out_ready,

  output logic [DEPTH-1:0] busy_valid,
  output logic [DEPTH*15-1:0] busy_addr,
  output logic idle
);

  logic [191:0] held_pix [DEPTH];
  logic [14:0] held_addr [DEPTH];
  longint held_due [DEPTH];
  int head;
  int tail;
  int count;
  int cooldown;
  longint cycle;
  longint last_due;

  assign out_valid = count > 0 && cycle >= held_due[head];
  assign out_pix = held_pix[head];
  assign out_addr = held_addr[head];
  assign idle = count == 0;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      busy_addr[15*k +: 15] = held_addr[k];
    end
  end

  // One block is taken every 4 cycles at most, the rate of two pixel lanes.
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 0;
      tail <= 0;
      count <= 0;
      cooldown <= 0;
      cycle <= 0;
      last_due <= 0;
      in_ready <= 1'b0;
      busy_valid <= '0;
    end else begin
      automatic int count_next = count;
      automatic int cooldown_next = cooldown > 0 ? cooldown - 1 : 0;
      automatic logic [DEPTH-1:0] busy_next = busy_valid;

      cycle <= cycle + 1;
      if (out_valid && out_ready) begin
        busy_next[head] = 1'b0;
        head <= (head + 1) % DEPTH;
        count_next--;
      end
      if (in_valid && in_ready) begin
        automatic longint due = cycle + 6 + (chaos != 0 ? longint'($urandom_range(14)) : 4);
        if (due < last_due) begin
          due = last_due;
        end
        held_pix[tail] <= in_pix;
        held_addr[tail] <= in_addr;
        held_due[tail] <= due;
        last_due <= due;
        busy_next[tail] = 1'b1;
        tail <= (tail + 1) % DEPTH;
        count_next++;
        cooldown_next = 3 + (chaos == 1 ? int'($urandom_range(2)) : 0);
      end
      count <= count_next;
      cooldown <= cooldown_next;
      busy_valid <= busy_next;
      in_ready <= count_next < DEPTH && cooldown_next == 0 && !(chaos == 1 && $urandom_range(7) == 0);
    end
  end

endmodule
