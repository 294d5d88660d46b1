// Synchronous reset of one clock domain from the reset pad and a soft reset level.
module rst_sync (
  input  logic clk,
  input  logic rst_req,
  input  logic test_mode,
  input  logic rst_n_pad,
  output logic rst
);

  logic request;
  logic synced;

  assign request = rst_req | ~rst_n_pad;

  sync_bit u_sync (
    .clk (clk),
    .d   (request),
    .q   (synced)
  );

  // Scan owns the reset in test mode, so the pad bypasses the synchronizer flops.
  assign rst = test_mode ? ~rst_n_pad : synced;

endmodule
