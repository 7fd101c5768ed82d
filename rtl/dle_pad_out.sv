// ============================================================================
// dle_pad_out.sv  Output pad, 16 mA
// ============================================================================

module dle_pad_out (
  output wire pad,
  input  wire data_out
);

  sg13g2_IOPadOut16mA u_cell (
    .pad (pad),
    .c2p (data_out)
  );

endmodule
