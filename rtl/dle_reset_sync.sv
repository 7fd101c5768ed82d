// ============================================================================
// dle_reset_sync.sv  Reset synchronizer with test-mode bypass
// ============================================================================

module dle_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic sync_q1;
  logic sync_q2;

  // asserted at once, released on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
      sync_q2 <= sync_q1;
    end
  end

  // The tester owns every reset in test mode, so the pin bypasses both flops.
  // The bypass is a kit mux cell, because a mux built by synthesis may add a
  // consensus term that passes the raw reset in functional mode.
  dle_scan_mux u_mux_reset (
    .data_func (sync_q2),
    .data_scan (rst_n),
    .test_mode (test_mode),
    .data_out  (rst_out_n)
  );

endmodule
