// Input pad.
module pad_in (
  input  wire  pad,
  output logic p2c
);

  wire pad_net;

  // The kit model declares its pad pin inout, so it is joined through a net to keep simulators
  // from treating the input port as driven.
  assign pad_net = pad;

  (* keep *)
  sg13g2_IOPadIn u_cell (
    .pad (pad_net),
    .p2c (p2c)
  );

endmodule
