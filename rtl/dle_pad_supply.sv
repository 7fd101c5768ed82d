// ============================================================================
// dle_pad_supply.sv  Core or I/O supply pad
// ============================================================================

module dle_pad_supply #(
  parameter KIND = "VDD"    // VDD, VSS, IOVDD or IOVSS
) ();

  // A supply pad has no signal pin, so synthesis would drop it unless kept.
  if (KIND == "VDD") begin : g_pad
    (* keep *) sg13g2_IOPadVdd u_cell ();
  end else if (KIND == "VSS") begin : g_pad
    (* keep *) sg13g2_IOPadVss u_cell ();
  end else if (KIND == "IOVDD") begin : g_pad
    (* keep *) sg13g2_IOPadIOVdd u_cell ();
  end else if (KIND == "IOVSS") begin : g_pad
    (* keep *) sg13g2_IOPadIOVss u_cell ();
  end

endmodule
