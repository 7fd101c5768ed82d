// ============================================================================
// bondpad_70x70.v  Behavioural model of the bond pad cover cell
// ============================================================================

module bondpad_70x70 (
  input wire pad
);

endmodule
