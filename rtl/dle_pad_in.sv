// ============================================================================
// dle_pad_in.sv  Input pad
// ============================================================================

module dle_pad_in (
  input  wire pad,
  output wire data_in
);

  // The kit's simulation model declares the pad pin inout, so it is fed
  // through a net of its own rather than straight from this input port.
  wire pad_net;

  assign pad_net = pad;

  sg13g2_IOPadIn u_cell (
    .pad (pad_net),
    .p2c (data_in)
  );

endmodule
