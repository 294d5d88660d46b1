// Word crossing between two clock domains with a request toggle and a returned acknowledge.
module cdc_word #(
  parameter int W = 8,
  parameter logic [W-1:0] RESET = '0
) (
  input  logic         sclk,
  input  logic         srst,
  input  logic         send,
  input  logic [W-1:0] data,
  output logic         sbusy,
  input  logic         dclk,
  input  logic         drst,
  output logic         dvalid,
  output logic [W-1:0] ddata
);

  logic         request;
  logic [W-1:0] held;
  logic         acknowledge;
  logic         acknowledge_synced;
  logic         request_synced;

  // SOURCE
  always_ff @(posedge sclk) begin
    if (srst) begin
      request <= 1'b0;
    end else if (send && !sbusy) begin
      request <= ~request;
    end
  end

  // The held word has no reset: a source reset must never change it while the destination may load it.
  always_ff @(posedge sclk) begin
    if (!srst && send && !sbusy) begin
      held <= data;
    end
  end

  sync_bit u_sync_acknowledge (
    .clk (sclk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  assign sbusy = request ^ acknowledge_synced;

  // DESTINATION
  sync_bit u_sync_request (
    .clk (dclk),
    .d   (request),
    .q   (request_synced)
  );

  // In reset the acknowledge follows the request without loading, so a word sent then is dropped
  // and no old word is loaded again once the reset ends.
  always_ff @(posedge dclk) begin
    acknowledge <= request_synced;
    if (drst) begin
      dvalid <= 1'b0;
      ddata <= RESET;
    end else begin
      dvalid <= request_synced ^ acknowledge;
      if (request_synced != acknowledge) begin
        ddata <= held;
      end
    end
  end

endmodule
