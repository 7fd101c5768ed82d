// ============================================================================
// dle_clock_reset.sv  Test clock muxes and reset synchronizers
// ============================================================================

module dle_clock_reset (
  input  logic clk_core,
  input  logic clk_pix_in,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic spi_cs_n,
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
  // itself. The SPI target holds its parser until the core is ready.
  assign rst_spi_n = rst_n;

  // ------------------------------------------------------------------------
  // Core ready
  // ------------------------------------------------------------------------

  logic cs_high_core;
  logic cs_seen;
  logic core_ready;

  // Chip select is watched from the free-running core clock, because SCLK
  // is stopped while it is high. Its synchronizer takes the pin reset so that
  // it already samples while the core reset is being released.
  dle_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_cs (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_high_core)
  );

  // chip select seen high since the core reset ended
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cs_seen <= 1'b0;
    end else if (cs_high_core) begin
      cs_seen <= 1'b1;
    end
  end

  // test mode drops the chip-select term
  assign core_ready = rst_core_n & (cs_seen | test_mode);

  // core ready as seen from the SPI side
  dle_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_core_ready (
    .clk   (clk_spi),
    .rst_n (rst_spi_n),
    .d     (core_ready),
    .q     (core_ready_spi)
  );

endmodule
