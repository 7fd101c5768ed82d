// ============================================================================
// xprop_tb.sv  No unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CORE_PERIOD    = 8.696;
  localparam realtime PIX_PERIOD     = 30.03;
  localparam realtime RESET_MIN      = 20.0;
  localparam realtime STOPPED_ASSERT = 5.0;
  localparam realtime STOPPED_CHECK  = 10.0;
  localparam realtime RELEASE_MAX    = 33.3;
  localparam int      SAMPLE_CYCLES  = 12000;
  localparam int      REPORT_LIMIT   = 10;

  localparam bit [23:0] REG_ID         = 24'h020000;
  localparam bit [23:0] REG_CTRL       = 24'h020004;
  localparam bit [23:0] REG_IRQ_ENABLE = 24'h02000C;
  localparam bit [23:0] LIST_WORD_0    = 24'h000000;
  localparam bit [31:0] ID_VALUE       = 32'hADA4D1E0;

  // ==========================================================================
  // Chip and host
  // ==========================================================================

  logic       clk_core  = 0;
  logic       clk_pix   = 0;
  logic       rst_n     = 1;
  logic       test_mode = 0;
  logic       scan_en   = 0;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire  [3:0] spi_io;
  wire        irq;
  wire  [5:0] lcd_r;
  wire  [5:0] lcd_g;
  wire  [5:0] lcd_b;
  wire        lcd_hsync;
  wire        lcd_vsync;
  wire        lcd_de;
  wire        lcd_pclk;

  adak_dle dut (
    .clk_core  (clk_core),
    .clk_pix   (clk_pix),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_io    (spi_io),
    .irq       (irq),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .lcd_r     (lcd_r),
    .lcd_g     (lcd_g),
    .lcd_b     (lcd_b),
    .lcd_hsync (lcd_hsync),
    .lcd_vsync (lcd_vsync),
    .lcd_de    (lcd_de),
    .lcd_pclk  (lcd_pclk)
  );

  quad_spi_host host (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_io   (spi_io)
  );

  // Both clocks stay low until the reset has been checked without them. The
  // core clock runs at +period_ns, the 115 MHz grade unless given.
  bit      clocks_on   = 0;
  realtime core_period = CORE_PERIOD;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period) && core_period <= 0.0)
      $fatal(1, "xprop: +period_ns=%0.3f, expected a period above 0 ns", core_period);
    $display("xprop: clk_core period %0.3f ns", core_period);
    wait (clocks_on);
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  initial begin
    wait (clocks_on);
    forever #(PIX_PERIOD / 2.0) clk_pix = !clk_pix;
  end

  // ==========================================================================
  // Sampling
  // ==========================================================================

  bit      checking = 0;
  int      samples  = 0;
  int      failures = 0;
  int      de_samples;
  int      hsync_changes;
  logic    hsync_last;
  realtime select_high_since;

  always @(posedge spi_cs_n)
    select_high_since = $realtime;

  task automatic report(string signal, string value);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("xprop: %s is %s at %0.3f ns, core cycle %0d after reset", signal, value, $realtime, samples);
  endtask

  // Reset values at the pins while rst_n is low
  task automatic check_reset_values(string phase);
    if (irq !== 1'b0)         report($sformatf("irq %s", phase), $sformatf("%b", irq));
    if (lcd_de !== 1'b0)      report($sformatf("lcd_de %s", phase), $sformatf("%b", lcd_de));
    if (lcd_r !== 6'd0)       report($sformatf("lcd_r %s", phase), $sformatf("%b", lcd_r));
    if (lcd_g !== 6'd0)       report($sformatf("lcd_g %s", phase), $sformatf("%b", lcd_g));
    if (lcd_b !== 6'd0)       report($sformatf("lcd_b %s", phase), $sformatf("%b", lcd_b));
    if (lcd_hsync !== 1'b1)   report($sformatf("lcd_hsync %s", phase), $sformatf("%b", lcd_hsync));
    if (lcd_vsync !== 1'b1)   report($sformatf("lcd_vsync %s", phase), $sformatf("%b", lcd_vsync));
    if (lcd_pclk !== clk_pix) report($sformatf("lcd_pclk %s", phase), $sformatf("%b", lcd_pclk));
    if (spi_io !== 4'bzzzz)   report($sformatf("spi_io %s", phase), $sformatf("%b", spi_io));
  endtask

  // Sampled mid-cycle, away from the edges on which the outputs move
  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      if ($isunknown(irq))       report("irq", $sformatf("%b", irq));
      if ($isunknown(lcd_hsync)) report("lcd_hsync", $sformatf("%b", lcd_hsync));
      if ($isunknown(lcd_vsync)) report("lcd_vsync", $sformatf("%b", lcd_vsync));
      if ($isunknown(lcd_de))    report("lcd_de", $sformatf("%b", lcd_de));
      if ($isunknown(lcd_pclk))  report("lcd_pclk", $sformatf("%b", lcd_pclk));
      if (!host.drive_enable) begin
        // Each pad is either released or driven to a known level
        for (int bit_index = 0; bit_index < 4; bit_index++)
          if (spi_io[bit_index] === 1'bx)
            report($sformatf("spi_io[%0d]", bit_index), "x");
        if (spi_cs_n === 1'b1 && $realtime - select_high_since > RELEASE_MAX && spi_io !== 4'bzzzz)
          report("spi_io with chip select high", $sformatf("%b", spi_io));
      end
      de_samples += (lcd_de === 1'b1);
      if (samples > 1)
        hsync_changes += (lcd_hsync !== hsync_last);
      hsync_last = lcd_hsync;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    logic [31:0] id;

    // Chip select is unknown while rst_n is low, and high from the release
    // on. A released variable keeps its forced value, so it is set again.
    force host.spi_cs_n = 'x;

    // The interface asserts every reset without a clock edge, so the reset
    // values must reach the pins before either clock runs. A register left
    // without its reset stays unknown here, even where one clock edge would
    // load it from reset registers.
    #(STOPPED_ASSERT);
    rst_n = 0;
    #(STOPPED_CHECK);
    check_reset_values("with the clocks stopped");
    clocks_on = 1;
    #(RESET_MIN);
    check_reset_values("with the clocks running");

    release host.spi_cs_n;
    host.spi_cs_n = 1;
    rst_n = 1;
    checking = 1;
    $display("xprop: rst_n low for %0.1f ns, the first %0.1f ns with the clocks stopped, released at %0.3f ns",
             STOPPED_CHECK + RESET_MIN, STOPPED_CHECK, $realtime);

    // The list is undefined at power-up, so word 0 gets DISPLAY before the
    // display is enabled. Otherwise the engine replays unknown commands.
    #(10 * core_period);
    host.read_word(REG_ID, id);
    if (id !== ID_VALUE) begin
      $display("xprop: ID read 0x%08h, expected 0x%08h", id, ID_VALUE);
      failures++;
    end
    host.write_word(LIST_WORD_0, 32'h00000000);
    host.write_word(REG_IRQ_ENABLE, 32'h00000007);
    host.write_word(REG_CTRL, 32'h00000001);

    wait (samples >= SAMPLE_CYCLES);
    checking = 0;

    $display("xprop: %0d core cycles sampled, lcd_de high in %0d, lcd_hsync changed %0d times",
             samples, de_samples, hsync_changes);
    if (host.unknown_nibbles != 0) begin
      $display("xprop: %0d unknown nibbles read on spi_io", host.unknown_nibbles);
      failures++;
    end
    if (hsync_changes < 2) begin
      $display("xprop: the panel timing never ran, so its outputs were not exercised");
      failures++;
    end
    if (failures != 0)
      $fatal(1, "xprop: FAIL, %0d unknown or wrong samples", failures);
    $display("xprop: PASS");
    $finish;
  end

endmodule
