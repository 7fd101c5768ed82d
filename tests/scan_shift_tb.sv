// ============================================================================
// scan_shift_tb.sv  Flush of the four scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime SCAN_PERIOD  = 40.0;
  localparam int      CHAINS       = 4;
  localparam int      IDLE_CYCLES  = 8;
  localparam int      REPORT_LIMIT = 10;

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic       clk_core  = 0;
  logic       clk_pix   = 0;
  logic       spi_sclk  = 0;
  logic       spi_cs_n  = 1;
  logic       rst_n     = 1;
  logic       test_mode = 1;
  logic       scan_en   = 1;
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

  // The scan inputs are driven weakly, so any drive by the chip's own pads
  // overrides them and shows up as a difference.
  logic [3:0] scan_in = 4'bzzzz;

  assign (weak0, weak1) spi_io = scan_in;

  // ==========================================================================
  // Run
  // ==========================================================================

  int chain_length[CHAINS];
  bit pattern[CHAINS][$];
  bit seen[CHAINS][$];
  int compared[CHAINS];
  int mismatches[CHAINS];
  int failures;

  task automatic report(string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("scan: %s", text);
  endtask

  // A chain of n flops shows input bit i after clock edge i + n - 1, so the
  // search looks for the n at which every later sample agrees.
  function automatic int measured_length(int chain);
    for (int length = chain_length[chain] - 64; length <= chain_length[chain] + 64; length++) begin
      int agree = 0;
      if (length < 1 || length >= seen[chain].size())
        continue;
      for (int cycle = length - 1; cycle < seen[chain].size(); cycle++)
        agree += (seen[chain][cycle] === pattern[chain][cycle + 1 - length]);
      if (agree == seen[chain].size() - length + 1)
        return length;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int seed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1)
        $fatal(1, "scan: no +chain_length_%0d", chain);
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Released pads first: nothing may drive spi_io in test mode
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      #(SCAN_PERIOD / 2.0) clk_core = 1;
      #(SCAN_PERIOD / 2.0) clk_core = 0;
      if (spi_io !== 4'bzzzz)
        report($sformatf("spi_io is %b with test_mode 1 and nothing driving it", spi_io));
    end

    // Each half of the run is twice the longest chain, so that the second
    // half carries bits that went all the way with chip select low.
    cycles = 4 * longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      spi_cs_n = (cycle < cycles / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back($urandom_range(0, 1));
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SCAN_PERIOD / 2.0) clk_core = 1;
      #(SCAN_PERIOD / 2.0) clk_core = 0;

      if (spi_io !== scan_in)
        report($sformatf("spi_io is %b at cycle %0d, the bench drives %b weakly", spi_io, cycle, scan_in));
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source = cycle + 1 - chain_length[chain];
        seen[chain].push_back(lcd_r[chain]);
        if (source >= 0) begin
          compared[chain]++;
          if (lcd_r[chain] !== pattern[chain][source]) begin
            mismatches[chain]++;
            report($sformatf("lcd_r[%0d] is %b after cycle %0d with spi_cs_n %b, expected %b",
                             chain, lcd_r[chain], cycle, spi_cs_n, pattern[chain][source]));
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d, %0d bits compared, %0d wrong", chain, chain_length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0)
        $display("scan: chain %0d behaves as %0d flops (-1: as no chain within 64 of its length)",
                 chain, measured_length(chain));
    end
    if (failures != 0)
      $fatal(1, "scan: FAIL, %0d wrong samples", failures);
    $display("scan: PASS, %0d shift cycles, spi_cs_n high then low", cycles);
    $finish;
  end

endmodule
