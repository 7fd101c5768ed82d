// ============================================================================
// scan_delay_tb.sv  Scan shift and capture with layout delays
// ============================================================================

`timescale 1ns/1ps

module scan_delay_tb;

  localparam realtime SCAN_PERIOD  = 40.0;
  localparam realtime OUTPUT_VALID = 32.0;
  localparam realtime SETTLE       = 200.0;
  localparam int      CHAINS       = 4;
  localparam int      IDLE_CYCLES  = 8;
  localparam int      MARGIN       = 16;
  localparam int      REPORT_LIMIT = 20;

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

  // The scan inputs are driven weakly, so a drive by the chip's own pads
  // overrides them and shows up as a difference.
  logic [3:0] scan_in = 4'b0000;

  assign (weak0, weak1) spi_io = scan_in;

  // ==========================================================================
  // Faults
  // ==========================================================================

  int faults = 0;

  function automatic void fault(string text);
    faults++;
    if (faults <= REPORT_LIMIT)
      $display("delay: FAULT at %0.3f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Test clock and pins
  // ==========================================================================

  // Inputs change a fixed time after each rising edge at the pin, within the
  // external delay of 0 to 8 ns, and the tester strobes the scan outputs
  // 8 ns before the next rising edge.
  realtime input_delay;
  realtime clock_rise = 0.0;
  bit      clock_running = 0;
  int      cycle_count = 0;

  task automatic clock_cycle(input logic [3:0] data, input logic enable, output logic [3:0] strobe);
    clk_core    = 1;
    clock_rise  = $realtime;
    cycle_count++;
    #(input_delay);
    scan_in = data;
    scan_en = enable;
    #(SCAN_PERIOD / 2.0 - input_delay);
    clk_core = 0;
    #(OUTPUT_VALID - SCAN_PERIOD / 2.0);
    strobe = lcd_r[3:0];
    if (spi_io !== scan_in)
      fault($sformatf("spi_io is %b, the bench drives %b weakly", spi_io, scan_in));
    #(SCAN_PERIOD - OUTPUT_VALID);
  endtask

  // Every scan output must change within OUTPUT_VALID after the rising edge
  // at the pin. A change before that edge shows up as one almost a whole
  // period late.
  realtime output_delay_min = 1.0e9;
  realtime output_delay_max = 0.0;
  int      output_changes   = 0;

  always @(lcd_r[3:0])
    if (clock_running) begin
      realtime delay;
      delay = $realtime - clock_rise;
      output_changes++;
      if (delay < output_delay_min)
        output_delay_min = delay;
      if (delay > output_delay_max)
        output_delay_max = delay;
      if (delay > OUTPUT_VALID)
        fault($sformatf("lcd_r[3:0] changed to %b %0.3f ns after the rising edge of clk_core", lcd_r[3:0], delay));
    end

  // ==========================================================================
  // Chains
  // ==========================================================================

  int chain_length[CHAINS];
  int longest;
  bit pattern[CHAINS][$];

  task automatic read_lengths();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) || chain_length[chain] < 1)
        $fatal(1, "delay: no +chain_length_%0d", chain);
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
  endtask

  function automatic logic [3:0] column(int index);
    logic [3:0] bits;
    for (int chain = 0; chain < CHAINS; chain++)
      bits[chain] = pattern[chain][index];
    return bits;
  endfunction

  // Clears the clock gate latches and lockup latches from their unknown start
  task automatic idle();
    logic [3:0] unused;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++)
      clock_cycle(4'b0000, 1'b1, unused);
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets a lone 1 in zeros, a lone 0 in ones, each segment longer
  // than the longest chain, then random words over more than the longest
  // chain. The lone bits sit at the chain's own index, so no two chains
  // carry the same data.
  task automatic run_shift();
    int         segment;
    int         words;
    int         cycles;
    int         compared[CHAINS];
    int         wrong[CHAINS];
    int         first_one[CHAINS];
    logic [3:0] strobe;

    segment = longest + MARGIN;
    words   = (longest + MARGIN + 31) / 32;
    cycles  = 2 * segment + 32 * words + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < segment; index++)
        pattern[chain].push_back(index == chain);
      for (int index = 0; index < segment; index++)
        pattern[chain].push_back(index != chain);
      for (int word = 0; word < words; word++) begin
        bit [31:0] value;
        value = $urandom();
        for (int index = 0; index < 32; index++)
          pattern[chain].push_back(value[index]);
      end
      while (pattern[chain].size() <= cycles)
        pattern[chain].push_back($urandom_range(0, 1));
      compared[chain]  = 0;
      wrong[chain]     = 0;
      first_one[chain] = -1;
    end

    // A chain of n flops shows input bit i after clock edge i + n - 1. The
    // first bit goes in on the last idle edge, at the input delay.
    clock_cycle(column(0), 1'b1, strobe);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clock_cycle(column(cycle + 1), 1'b1, strobe);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle + 1 - chain_length[chain];
        if (first_one[chain] < 0 && cycle < segment && strobe[chain] === 1'b1)
          first_one[chain] = cycle;
        if (source < 0)
          continue;
        compared[chain]++;
        if (strobe[chain] !== pattern[chain][source]) begin
          wrong[chain]++;
          fault($sformatf("lcd_r[%0d] is %b after edge %0d, expected bit %0d of the pattern, %b",
                          chain, strobe[chain], cycle, source, pattern[chain][source]));
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("delay: chain %0d length %0d, lone 1 out after %0d edges, %0d bits compared, %0d wrong",
               chain, chain_length[chain], first_one[chain] < 0 ? -1 : first_one[chain] + 1 - chain,
               compared[chain], wrong[chain]);
  endtask

  // ==========================================================================
  // Capture
  // ==========================================================================

  // Random data is shifted into every flop, one clock is given with scan_en
  // low, and the flops are shifted out. The response is written for the
  // script, which compares it with that of the netlist without delays.
  task automatic run_capture(string response_file);
    logic [3:0] strobe;
    logic [3:0] unload[$];
    int         file;

    for (int chain = 0; chain < CHAINS; chain++)
      for (int index = 0; index <= 2 * longest + 1; index++)
        pattern[chain].push_back($urandom_range(0, 1));

    clock_cycle(column(0), 1'b1, strobe);
    for (int cycle = 0; cycle < longest - 1; cycle++)
      clock_cycle(column(cycle + 1), 1'b1, strobe);
    clock_cycle(column(longest), 1'b0, strobe);
    $display("delay: %0d flops loaded, capture edge at %0.3f ns", longest, $realtime);

    // Capture edge, then the unload while the next data goes in
    for (int cycle = longest; cycle < 2 * longest; cycle++) begin
      clock_cycle(column(cycle + 1), 1'b1, strobe);
      unload.push_back(strobe);
    end

    file = $fopen(response_file, "w");
    if (file == 0)
      $fatal(1, "delay: cannot write %s", response_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      string bits;
      int    unknown;
      bits    = "";
      unknown = 0;
      for (int index = 0; index < chain_length[chain]; index++) begin
        bits = {bits, $sformatf("%b", unload[index][chain])};
        unknown += $isunknown(unload[index][chain]);
      end
      $fdisplay(file, "chain %0d %s", chain, bits);
      $display("delay: chain %0d length %0d, %0d response bits, %0d unknown",
               chain, chain_length[chain], chain_length[chain], unknown);
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string test;
    string response_file;
    int    seed;

    if (!$value$plusargs("test=%s", test))
      test = "shift";
    if (!$value$plusargs("input_delay=%f", input_delay))
      input_delay = 8.0;
    if (input_delay < 0.0 || input_delay > 8.0)
      $fatal(1, "delay: input delay %0.1f ns outside 0 to 8 ns", input_delay);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    read_lengths();

    // The clock starts only after every net has settled from its unknown
    // start, so that no timing check fires on the start itself.
    #(SETTLE);
    clock_running = 1;
    idle();

    case (test)
      "shift":
        run_shift();
      "capture": begin
        if (!$value$plusargs("response=%s", response_file))
          $fatal(1, "delay: no +response file for the capture test");
        run_capture(response_file);
      end
      default:
        $fatal(1, "delay: no test %s", test);
    endcase

    $display("delay: clock stopped after %0d cycles", cycle_count);
    $display("delay: %0d scan output changes %0.3f to %0.3f ns after the rising edge of clk_core",
             output_changes, output_delay_min, output_delay_max);
    if (faults != 0)
      $fatal(1, "delay: FAIL test=%s, %0d faults", test, faults);
    $display("delay: PASS test=%s", test);
    $finish;
  end

endmodule
