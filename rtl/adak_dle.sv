// ============================================================================
// adak_dle.sv  Chip top with the pad ring and the core
// ============================================================================

module adak_dle (
  // clocks
  input  wire       clk_core,
  input  wire       clk_pix,
  input  wire       spi_sclk,

  // host
  input  wire       spi_cs_n,
  inout  wire [3:0] spi_io,
  output wire       irq,

  // reset and test
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,

  // panel
  output wire [5:0] lcd_r,
  output wire [5:0] lcd_g,
  output wire [5:0] lcd_b,
  output wire       lcd_hsync,
  output wire       lcd_vsync,
  output wire       lcd_de,
  output wire       lcd_pclk
);

  wire       clk_core_in;
  wire       clk_pix_in;
  wire       spi_sclk_in;
  wire       spi_cs_n_in;
  wire [3:0] spi_io_in;
  wire [3:0] spi_io_out;
  wire [3:0] spi_io_oe;
  wire       irq_out;
  wire       rst_n_in;
  wire       test_mode_in;
  wire       scan_en_in;
  wire [5:0] lcd_r_out;
  wire [5:0] lcd_g_out;
  wire [5:0] lcd_b_out;
  wire       lcd_hsync_out;
  wire       lcd_vsync_out;
  wire       lcd_de_out;
  wire       lcd_pclk_out;

  // ------------------------------------------------------------------------
  // Core
  // ------------------------------------------------------------------------

  dle_core u_core (
    .clk_core   (clk_core_in),
    .clk_pix    (clk_pix_in),
    .spi_sclk   (spi_sclk_in),
    .rst_n      (rst_n_in),
    .test_mode  (test_mode_in),
    .scan_en    (scan_en_in),
    .spi_cs_n   (spi_cs_n_in),
    .spi_io_in  (spi_io_in),
    .spi_io_out (spi_io_out),
    .spi_io_oe  (spi_io_oe),
    .irq        (irq_out),
    .lcd_r      (lcd_r_out),
    .lcd_g      (lcd_g_out),
    .lcd_b      (lcd_b_out),
    .lcd_hsync  (lcd_hsync_out),
    .lcd_vsync  (lcd_vsync_out),
    .lcd_de     (lcd_de_out),
    .lcd_pclk   (lcd_pclk_out)
  );

  // ------------------------------------------------------------------------
  // North side
  // ------------------------------------------------------------------------

  dle_pad_in u_pad_clk_core (
    .pad     (clk_core),
    .data_in (clk_core_in)
  );

  dle_pad_in u_pad_clk_pix (
    .pad     (clk_pix),
    .data_in (clk_pix_in)
  );

  dle_pad_in u_pad_spi_sclk (
    .pad     (spi_sclk),
    .data_in (spi_sclk_in)
  );

  (* keep *) dle_pad_supply #(.KIND("VDD"))   u_pad_vdd_n0 ();
  (* keep *) dle_pad_supply #(.KIND("VDD"))   u_pad_vdd_n1 ();
  (* keep *) dle_pad_supply #(.KIND("VDD"))   u_pad_vdd_n2 ();
  (* keep *) dle_pad_supply #(.KIND("VSS"))   u_pad_vss_n0 ();
  (* keep *) dle_pad_supply #(.KIND("VSS"))   u_pad_vss_n1 ();
  (* keep *) dle_pad_supply #(.KIND("VSS"))   u_pad_vss_n2 ();
  (* keep *) dle_pad_supply #(.KIND("VSS"))   u_pad_vss_n3 ();
  (* keep *) dle_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_n0 ();
  (* keep *) dle_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_n1 ();
  (* keep *) dle_pad_supply #(.KIND("IOVSS")) u_pad_iovss_n0 ();
  (* keep *) dle_pad_supply #(.KIND("IOVSS")) u_pad_iovss_n1 ();

  // ------------------------------------------------------------------------
  // West side
  // ------------------------------------------------------------------------

  dle_pad_in u_pad_spi_cs_n (
    .pad     (spi_cs_n),
    .data_in (spi_cs_n_in)
  );

  dle_pad_inout u_pad_spi_io_0 (
    .pad           (spi_io[0]),
    .data_out      (spi_io_out[0]),
    .output_enable (spi_io_oe[0]),
    .data_in       (spi_io_in[0])
  );

  dle_pad_inout u_pad_spi_io_1 (
    .pad           (spi_io[1]),
    .data_out      (spi_io_out[1]),
    .output_enable (spi_io_oe[1]),
    .data_in       (spi_io_in[1])
  );

  dle_pad_inout u_pad_spi_io_2 (
    .pad           (spi_io[2]),
    .data_out      (spi_io_out[2]),
    .output_enable (spi_io_oe[2]),
    .data_in       (spi_io_in[2])
  );

  dle_pad_inout u_pad_spi_io_3 (
    .pad           (spi_io[3]),
    .data_out      (spi_io_out[3]),
    .output_enable (spi_io_oe[3]),
    .data_in       (spi_io_in[3])
  );

  dle_pad_out u_pad_irq (
    .pad      (irq),
    .data_out (irq_out)
  );

  dle_pad_in u_pad_rst_n (
    .pad     (rst_n),
    .data_in (rst_n_in)
  );

  dle_pad_in u_pad_test_mode (
    .pad     (test_mode),
    .data_in (test_mode_in)
  );

  dle_pad_in u_pad_scan_en (
    .pad     (scan_en),
    .data_in (scan_en_in)
  );

  (* keep *) dle_pad_supply #(.KIND("VDD"))   u_pad_vdd_w0 ();
  (* keep *) dle_pad_supply #(.KIND("VDD"))   u_pad_vdd_w1 ();
  (* keep *) dle_pad_supply #(.KIND("VSS"))   u_pad_vss_w0 ();
  (* keep *) dle_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_w0 ();
  (* keep *) dle_pad_supply #(.KIND("IOVSS")) u_pad_iovss_w0 ();

  // ------------------------------------------------------------------------
  // South side, west to east
  // ------------------------------------------------------------------------

  dle_pad_out u_pad_lcd_r_0 (
    .pad      (lcd_r[0]),
    .data_out (lcd_r_out[0])
  );

  dle_pad_out u_pad_lcd_r_1 (
    .pad      (lcd_r[1]),
    .data_out (lcd_r_out[1])
  );

  dle_pad_out u_pad_lcd_r_2 (
    .pad      (lcd_r[2]),
    .data_out (lcd_r_out[2])
  );

  dle_pad_out u_pad_lcd_r_3 (
    .pad      (lcd_r[3]),
    .data_out (lcd_r_out[3])
  );

  dle_pad_out u_pad_lcd_r_4 (
    .pad      (lcd_r[4]),
    .data_out (lcd_r_out[4])
  );

  dle_pad_out u_pad_lcd_r_5 (
    .pad      (lcd_r[5]),
    .data_out (lcd_r_out[5])
  );

  dle_pad_out u_pad_lcd_g_0 (
    .pad      (lcd_g[0]),
    .data_out (lcd_g_out[0])
  );

  dle_pad_out u_pad_lcd_g_1 (
    .pad      (lcd_g[1]),
    .data_out (lcd_g_out[1])
  );

  dle_pad_out u_pad_lcd_g_2 (
    .pad      (lcd_g[2]),
    .data_out (lcd_g_out[2])
  );

  dle_pad_out u_pad_lcd_g_3 (
    .pad      (lcd_g[3]),
    .data_out (lcd_g_out[3])
  );

  dle_pad_out u_pad_lcd_g_4 (
    .pad      (lcd_g[4]),
    .data_out (lcd_g_out[4])
  );

  (* keep *) dle_pad_supply #(.KIND("VDD"))   u_pad_vdd_s0 ();
  (* keep *) dle_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_s0 ();
  (* keep *) dle_pad_supply #(.KIND("IOVSS")) u_pad_iovss_s0 ();

  // ------------------------------------------------------------------------
  // East side, south to north
  // ------------------------------------------------------------------------

  dle_pad_out u_pad_lcd_g_5 (
    .pad      (lcd_g[5]),
    .data_out (lcd_g_out[5])
  );

  dle_pad_out u_pad_lcd_b_0 (
    .pad      (lcd_b[0]),
    .data_out (lcd_b_out[0])
  );

  dle_pad_out u_pad_lcd_b_1 (
    .pad      (lcd_b[1]),
    .data_out (lcd_b_out[1])
  );

  dle_pad_out u_pad_lcd_b_2 (
    .pad      (lcd_b[2]),
    .data_out (lcd_b_out[2])
  );

  dle_pad_out u_pad_lcd_b_3 (
    .pad      (lcd_b[3]),
    .data_out (lcd_b_out[3])
  );

  dle_pad_out u_pad_lcd_b_4 (
    .pad      (lcd_b[4]),
    .data_out (lcd_b_out[4])
  );

  dle_pad_out u_pad_lcd_b_5 (
    .pad      (lcd_b[5]),
    .data_out (lcd_b_out[5])
  );

  dle_pad_out u_pad_lcd_pclk (
    .pad      (lcd_pclk),
    .data_out (lcd_pclk_out)
  );

  dle_pad_out u_pad_lcd_hsync (
    .pad      (lcd_hsync),
    .data_out (lcd_hsync_out)
  );

  dle_pad_out u_pad_lcd_vsync (
    .pad      (lcd_vsync),
    .data_out (lcd_vsync_out)
  );

  dle_pad_out u_pad_lcd_de (
    .pad      (lcd_de),
    .data_out (lcd_de_out)
  );

  (* keep *) dle_pad_supply #(.KIND("VSS"))   u_pad_vss_e0 ();
  (* keep *) dle_pad_supply #(.KIND("IOVDD")) u_pad_iovdd_e0 ();
  (* keep *) dle_pad_supply #(.KIND("IOVSS")) u_pad_iovss_e0 ();

endmodule
