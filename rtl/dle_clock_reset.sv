// ============================================================================
// dle_clock_reset.sv  Test clock muxes and reset synchronizers
// ============================================================================

module dle_clock_reset (
  input  logic clk_core,
  input  logic clk_pix_in,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic test_mode,

  output logic clk_pix,
  output logic clk_spi,
  output logic rst_core_n,
  output logic rst_pix_n,
  output logic rst_spi_n,
  output logic core_ready_spi
);

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------

  // test mode runs every flop from the core clock pad
  dle_clock_mux u_mux_pix (
    .clk0    (clk_pix_in),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_pix)
  );

  dle_clock_mux u_mux_spi (
    .clk0    (spi_sclk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_spi)
  );

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  dle_reset_sync u_sync_rst_core (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  dle_reset_sync u_sync_rst_pix (
    .clk       (clk_pix),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_pix_n)
  );

  // The SPI clock only runs during a transfer, so its reset is the pin
  // itself. The SPI target holds its parser until chip select is seen high.
  assign rst_spi_n = rst_n;

  // core out of reset, as seen from the SPI side
  dle_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_core_ready (
    .clk   (clk_spi),
    .rst_n (rst_spi_n),
    .d     (rst_core_n),
    .q     (core_ready_spi)
  );

endmodule
