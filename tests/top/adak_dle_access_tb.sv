// ============================================================================
// adak_dle_access_tb.sv  Host access, BIST faults, clock stops, resets and timing lock
// ============================================================================

`timescale 1ns/1ps

module adak_dle_access_tb;

  import dle_model_pkg::*;
  import dle_check_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic       clk_core  = 0;
  logic       clk_pix   = 0;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire  [3:0] spi_io;
  logic       rst_n     = 1;
  logic       test_mode = 0;
  logic       scan_en   = 0;
  wire        irq;
  wire  [5:0] lcd_r;
  wire  [5:0] lcd_g;
  wire  [5:0] lcd_b;
  wire        lcd_hsync;
  wire        lcd_vsync;
  wire        lcd_de;
  wire        lcd_pclk;

  pullup (spi_io[0]);
  pullup (spi_io[1]);
  pullup (spi_io[2]);
  pullup (spi_io[3]);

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

  dle_spi_host host (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_io   (spi_io)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam realtime CORE_PERIOD  = 9.708;
  localparam realtime PIX_PERIOD   = 30.03;
  localparam realtime RESET_MIN_NS = 20.0;

  localparam int BITMAP_WORDS  = BITMAP_BYTES / 4;
  localparam int LINE_DEADLINE = 3260;
  localparam int FILL_CYCLES   = 25;

  // shortest legal panel timing
  localparam int SHORT_H_TOTAL = 803;
  localparam int SHORT_V_TOTAL = 483;

  localparam bit [31:0] NOP = 32'h8000_0000;

  string   test_name;
  int      seed;
  realtime core_period = CORE_PERIOD;
  realtime spec_period = CORE_PERIOD;
  realtime watchdog_us = 8000.0;
  bit      clocks_ready = 0;
  realtime core_phase;
  realtime pix_phase;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // core_held stops clk_core low at the end of its current period
  bit core_held = 0;

  initial begin
    wait (clocks_ready);
    #(core_phase);
    forever begin
      if (core_held)
        wait (!core_held);
      clk_core = 1;
      #(core_period / 2.0);
      clk_core = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    wait (clocks_ready);
    #(pix_phase);
    forever begin
      clk_pix = 1;
      #(PIX_PERIOD / 2.0);
      clk_pix = 0;
      #(PIX_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
    $error("watchdog");
    $finish;
  end

  // ==========================================================================
  // Panel rows
  // ==========================================================================

  // The token of row v comes 8 pixel clocks before lcd_de falls in that
  // row, and the engine starts line v + 2 on it. The syncs keep their reset
  // polarity (active low) in both runs.
  int      row = -1;
  bit      de_before = 0;
  event    row_end;
  realtime row_end_time = 0;

  always @(negedge lcd_pclk) begin
    if (!lcd_vsync)
      row = -1;
    if (lcd_de && !de_before)
      row++;
    if (!lcd_de && de_before) begin
      row_end_time = $realtime;
      -> row_end;
    end
    de_before = lcd_de;
  end

  // ==========================================================================
  // Host edges
  // ==========================================================================

  realtime last_sclk_rise = 0;

  always @(posedge spi_sclk)
    last_sclk_rise = $realtime;

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(int address, bit [31:0] value);
    host.write_word(address, value);
  endtask

  task automatic reg_read(int address, output bit [31:0] value);
    host.read_word(address, value);
  endtask

  task automatic expect_reg(string what, int address, bit [31:0] expected);
    bit [31:0] value;
    reg_read(address, value);
    expect_equal($sformatf("%s (0x%06h)", what, address), value, expected);
  endtask

  // ==========================================================================
  // Reset and bring-up
  // ==========================================================================

  // ignored transfers read the pull-ups
  task automatic wake();
    bit [31:0] data[$];
    for (int i = 0; i < 4; i++) begin
      host.read_quiet(REG_ID, 1, data);
      if (data[0] == ID_VALUE)
        return;
    end
    fail("ID not read in 4 transfers after reset");
  endtask

  // A first pulse lets every reset synchronizer release, so that the second
  // one reaches the flops behind closed clock gates from any start state.
  task automatic bring_up();
    rst_n = 0;
    #(RESET_MIN_NS);
    rst_n = 1;
    #(10 * core_period + 4 * PIX_PERIOD);
    rst_n = 0;
    #(50.0 + real'($urandom_range(0, 33000)) / 1000.0);
    rst_n = 1;
    #(8 * core_period);
    wake();
  endtask

  // ==========================================================================
  // Memory images
  // ==========================================================================

  bit [31:0] list_image   [LIST_WORDS];
  bit [31:0] bitmap_image [BITMAP_WORDS];
  bit        bitmap_known [BITMAP_WORDS];

  function automatic bit [31:0] random_word();
    bit [31:0] value;
    value = $urandom;
    return (value == 0) ? 32'h0000_0001 : value;
  endfunction

  // host byte addresses
  function automatic int list_address(int index);
    return ADDR_LIST + 4 * index;
  endfunction

  function automatic int bitmap_address(int index);
    return ADDR_BITMAP + 4 * index;
  endfunction

  task automatic write_list(int first, int count);
    bit [31:0] burst[$];
    for (int i = 0; i < count; i++)
      burst.push_back(list_image[first + i]);
    host.write(list_address(first), burst);
  endtask

  task automatic write_bitmap(int first, int count);
    bit [31:0] burst[$];
    for (int i = 0; i < count; i++) begin
      burst.push_back(bitmap_image[first + i]);
      bitmap_known[first + i] = 1;
    end
    host.write(bitmap_address(first), burst);
  endtask

  task automatic check_list(string what, int first, int count);
    bit [31:0] data[$];
    host.read(list_address(first), count, data);
    foreach (data[i])
      expect_equal($sformatf("%s: list word %0d", what, first + i), data[i], list_image[first + i]);
  endtask

  task automatic check_bitmap(string what, int first, int count);
    bit [31:0] data[$];
    host.read(bitmap_address(first), count, data);
    foreach (data[i])
      expect_equal($sformatf("%s: bitmap word %0d", what, first + i), data[i], bitmap_image[first + i]);
  endtask

  // reads across region ends
  task automatic check_burst(string what, int address, bit [31:0] expected[$]);
    bit [31:0] data[$];
    host.read(address, expected.size(), data);
    foreach (expected[i])
      expect_equal($sformatf("%s: word %0d of a read at 0x%06h", what, i, address), data[i], expected[i]);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  localparam bit [31:0] H_TOTAL_RESET = 32'h0000_0420;
  localparam bit [31:0] H_SYNC_RESET  = 32'h03C8_0348;
  localparam bit [31:0] V_TOTAL_RESET = 32'h0000_020D;
  localparam bit [31:0] V_SYNC_RESET  = 32'h01F0_01ED;

  // writable bits by offset
  function automatic bit [31:0] writable_bits(int offset);
    case (offset)
      32'h04:  return 32'h0000_001F;
      32'h0C:  return 32'h0000_0007;
      32'h10:  return 32'h00FF_FFFF;
      32'h20:  return 32'h0000_07FF;
      32'h24:  return 32'h07FF_07FF;
      32'h28:  return 32'h0000_03FF;
      32'h2C:  return 32'h03FF_03FF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic run_register_readback();
    bit [31:0] data[$];
    bit [31:0] value;
    bit [31:0] expected[$];
    int offsets[$] = '{32'h04, 32'h0C, 32'h10, 32'h20, 32'h24, 32'h28, 32'h2C};

    // reset values, whole page
    host.read(REG_ID, 64, data);
    expected = '{ID_VALUE, 0, 0, 0, 0, 0, 0, 0, H_TOTAL_RESET, H_SYNC_RESET, V_TOTAL_RESET, V_SYNC_RESET};
    foreach (data[i])
      expect_equal($sformatf("register offset 0x%02h after reset", 4 * i), data[i],
                   (i < expected.size()) ? expected[i] : 32'h0);

    // random values, one by one
    for (int pass = 0; pass < 4; pass++) begin
      offsets.shuffle();
      foreach (offsets[i]) begin
        value = (offsets[i] == 32'h04) ? ($urandom & 32'hFFFF_FFFE) : $urandom;
        if (pass == 3)
          value = (offsets[i] == 32'h04) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
        reg_write(REG_ID + offsets[i], value);
        expect_reg($sformatf("register offset 0x%02h after writing 0x%08h", offsets[i], value),
                   REG_ID + offsets[i], value & writable_bits(offsets[i]));
      end
    end

    // burst write and read
    value = $urandom;
    host.write(REG_IRQ_ENABLE, {32'h0, value});
    host.read(REG_IRQ_ENABLE, 2, data);
    expect_equal("IRQ_ENABLE written in a burst", data[0], 0);
    expect_equal("CLEAR_COLOR written in a burst", data[1], value & 32'h00FF_FFFF);

    // read-only and cleared fields
    reg_write(REG_ID, 32'h0);
    expect_reg("ID after a write", REG_ID, ID_VALUE);
    reg_write(REG_BIST_RESULT, 32'hFFFF_FFFF);
    expect_reg("BIST_RESULT after a write", REG_BIST_RESULT, 0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg("STATUS after writing ones", REG_STATUS, 0);
    reg_write(REG_LINE_CYCLES, 32'hFFFF_FFFF);
    expect_reg("LINE_CYCLES after a write with no line drawn", REG_LINE_CYCLES, 0);

    // unused offsets and aliases
    data = {};
    for (int i = 12; i < 64; i++)
      data.push_back($urandom);
    host.write(REG_ID + 32'h30, data);
    host.read(REG_ID + 32'h30, 52, data);
    foreach (data[i])
      expect_equal($sformatf("unused register offset 0x%02h after a write", 32'h30 + 4 * i), data[i], 0);
    host.read(REG_ID, 12, data);
    expected = '{ID_VALUE, 32'h1E, 0, 0, value & 32'h00FF_FFFF, 0, 0, 0, 32'h7FF, 32'h07FF_07FF, 32'h3FF,
                 32'h03FF_03FF};
    foreach (data[i])
      expect_equal($sformatf("register offset 0x%02h after writes to unused offsets", 4 * i), data[i],
                   expected[i]);

    // back to the reset state
    host.write(REG_CTRL, {32'h0});
    host.write(REG_CLEAR_COLOR, {32'h0});
    host.write(REG_H_TOTAL, {H_TOTAL_RESET, H_SYNC_RESET, V_TOTAL_RESET, V_SYNC_RESET});
    host.read(REG_H_TOTAL, 4, data);
    expected = '{H_TOTAL_RESET, H_SYNC_RESET, V_TOTAL_RESET, V_SYNC_RESET};
    foreach (data[i])
      expect_equal($sformatf("timing register %0d restored", i), data[i], expected[i]);
  endtask

  // ==========================================================================
  // Memories
  // ==========================================================================

  // region edges and images under missing address bits
  int unused_addresses[$] = '{32'h001000, 32'h001004, 32'h00FFFC, 32'h004000, 32'h008000, 32'h014000,
                              32'h014004, 32'h017FFC, 32'h018000, 32'h01FFFC, 32'h020100, 32'h020104,
                              32'h021004, 32'h030004, 32'h040000, 32'h050000, 32'h100000, 32'h800000,
                              32'hFFFFFC};

  function automatic bit mapped(int address);
    return (address >= 32'h000000 && address <= 32'h000FFF) || (address >= 32'h010000 && address <= 32'h013FFF)
        || (address >= 32'h020000 && address <= 32'h0200FF);
  endfunction

  task automatic run_list_readback();
    int order[$] = '{0, 1, 2, 3};
    int index;
    bit [31:0] value;
    bit [31:0] data[$];

    // whole list
    foreach (list_image[i])
      list_image[i] = random_word();
    order.shuffle();
    foreach (order[i])
      write_list(256 * order[i], 256);
    check_list("whole list in one read", 0, LIST_WORDS);

    // single words
    check_list("first list word", 0, 1);
    check_list("last list word", LIST_WORDS - 1, 1);
    for (int i = 0; i < 24; i++) begin
      index = $urandom_range(0, LIST_WORDS - 1);
      check_list("sampled list word", index, 1);
    end

    // read straight after write
    for (int i = 0; i < 12; i++) begin
      index = (i < 2) ? i * (LIST_WORDS - 1) : $urandom_range(0, LIST_WORDS - 1);
      list_image[index] = random_word();
      write_list(index, 1);
      check_list("list word read straight after its write", index, 1);
    end

    // byte offsets ignored
    index = $urandom_range(1, LIST_WORDS - 2);
    list_image[index] = random_word();
    host.write_word(list_address(index) + 3, list_image[index]);
    for (int offset = 0; offset < 4; offset++) begin
      host.read_word(list_address(index) + offset, value);
      expect_equal($sformatf("list word %0d read at byte offset %0d", index, offset), value, list_image[index]);
    end

    // list end and address wrap
    check_burst("list end", list_address(LIST_WORDS - 2), '{list_image[LIST_WORDS - 2], list_image[LIST_WORDS - 1],
                                                            32'h0, 32'h0});
    check_burst("address wrap into the list", 32'hFFFFF8, '{32'h0, 32'h0, list_image[0], list_image[1]});
  endtask

  task automatic run_bitmap_readback();
    int first;
    int index;
    int written[$];

    foreach (bitmap_image[i]) begin
      bitmap_image[i] = random_word();
      bitmap_known[i] = 0;
    end

    // first, last and middle bursts
    write_bitmap(0, 256);
    write_bitmap(BITMAP_WORDS - 256, 256);
    for (int i = 0; i < 6; i++) begin
      first = 256 + 32 * $urandom_range(0, (BITMAP_WORDS - 512) / 32 - 1);
      write_bitmap(first, 32);
    end
    check_bitmap("first bitmap words", 0, 256);
    check_bitmap("last bitmap words", BITMAP_WORDS - 256, 256);

    // single words
    foreach (bitmap_known[i])
      if (bitmap_known[i])
        written.push_back(i);
    check_bitmap("first bitmap word", 0, 1);
    check_bitmap("last bitmap word", BITMAP_WORDS - 1, 1);
    for (int i = 0; i < 32; i++) begin
      index = written[$urandom_range(0, written.size() - 1)];
      check_bitmap("sampled bitmap word", index, 1);
    end

    // read straight after write, both banks and halves
    for (int i = 0; i < 8; i++) begin
      index = 4 * $urandom_range(64, 1000) + i % 4;
      bitmap_image[index] = random_word();
      write_bitmap(index, 1);
      check_bitmap("bitmap word read straight after its write", index, 1);
    end

    check_burst("bitmap end", bitmap_address(BITMAP_WORDS - 2),
                '{bitmap_image[BITMAP_WORDS - 2], bitmap_image[BITMAP_WORDS - 1], 32'h0, 32'h0});
    check_burst("bitmap start", bitmap_address(-2), '{32'h0, 32'h0, bitmap_image[0], bitmap_image[1]});
    check_burst("register page start", REG_ID - 8, '{32'h0, 32'h0, ID_VALUE, 32'h0});
    check_burst("register page end", REG_ID + 32'hF8, '{32'h0, 32'h0, 32'h0, 32'h0});
  endtask

  // --------------------------------------------------------------------------
  // Unused addresses
  // --------------------------------------------------------------------------

  task automatic run_unused_addresses();
    bit [31:0] value;
    bit [31:0] data[$];
    int address;

    for (int i = 0; i < 8; i++) begin
      do
        address = $urandom_range(0, 32'hFFFFFF) & ~3;
      while (mapped(address));
      unused_addresses.push_back(address);
    end
    foreach (unused_addresses[i]) begin
      host.write_word(unused_addresses[i], 32'hFFFF_FFFF);
      host.read_word(unused_addresses[i], value);
      expect_equal($sformatf("unused address 0x%06h after a write", unused_addresses[i]), value, 0);
    end
    host.read(32'h001000, 16, data);
    foreach (data[i])
      expect_equal($sformatf("unused word 0x%06h in a burst", 32'h001000 + 4 * i), data[i], 0);

    // no write landed
    check_list("list after writes to unused addresses", 0, 4);
    check_list("list words 1020 to 1023 after writes to unused addresses", LIST_WORDS - 4, 4);
    check_bitmap("bitmap after writes to unused addresses", 0, 4);
    check_bitmap("last bitmap words after writes to unused addresses", BITMAP_WORDS - 4, 4);
    expect_reg("CTRL after writes to unused addresses", REG_CTRL, 0);
    expect_reg("STATUS after access to unused addresses", REG_STATUS, 0);
  endtask

  // --------------------------------------------------------------------------
  // Reads with a slow core clock
  // --------------------------------------------------------------------------

  // Below its rated frequency the core may return a word too late for its
  // launch. That word and every later word of the transfer must then read 0,
  // and each word before it must be right.
  task automatic check_prefix(string what, int first, int count, realtime period);
    bit [31:0] data[$];
    int good;
    host.read(list_address(first), count, data);
    good = 0;
    while (good < count && data[good] == list_image[first + good])
      good++;
    for (int i = good; i < count; i++)
      expect_equal($sformatf("%s: list word %0d (word %0d of the read, the first %0d right) at a %0.2f ns core clock",
                             what, first + i, i, good, period), data[i], 0);
    if (period <= spec_period)
      expect_equal($sformatf("%s: words right at the rated core clock", what), good, count);
  endtask

  task automatic run_slow_core_reads();
    int steps;
    int first;
    realtime period;

    steps = 96;
    for (int step = 0; step <= steps; step++) begin
      period = spec_period * (1.0 + 5.0 * real'(step) / real'(steps));
      core_period = period;
      #(4 * period);
      first = $urandom_range(0, LIST_WORDS - 12);
      check_prefix("slow core read", first, 12, period);
    end

    // rated clock again
    core_period = spec_period;
    #(20 * spec_period);
    for (int i = 0; i < 4; i++) begin
      first = $urandom_range(0, LIST_WORDS - 12);
      check_prefix("read after the slow core clock", first, 12, core_period);
    end
  endtask

  task automatic run_memories();
    bit [31:0] status;

    // registers and memories
    bring_up();
    run_register_readback();
    run_list_readback();
    run_bitmap_readback();

    // irq through HOST_ERR
    reg_write(REG_IRQ_ENABLE, 32'h7);
    run_unused_addresses();
    expect_equal("irq after access to unused addresses", irq, 0);
    run_slow_core_reads();

    // contents kept
    check_list("whole list at the end", 0, LIST_WORDS);
    check_bitmap("first bitmap words at the end", 0, 256);
    check_bitmap("last bitmap words at the end", BITMAP_WORDS - 256, 256);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS at the end of the memory run", status, 0);
    expect_equal("irq at the end of the memory run", irq, 0);
  endtask

  // ==========================================================================
  // Line cycles
  // ==========================================================================

  dle_model model = new();

  // No list of this run takes more than 1,024 words and 25 fill cycles, so a
  // write that starts 1,100 core cycles after a token and ends before the
  // next meets no engine activity and no line in passing. The window is
  // taken in the current line only where 3 us of it are left.
  localparam int QUIET_CYCLES = 1100;

  task automatic wait_quiet();
    realtime elapsed;
    realtime opens;
    elapsed = $realtime - row_end_time;
    opens = QUIET_CYCLES * core_period;
    if (elapsed > SHORT_H_TOTAL * PIX_PERIOD - 3000.0) begin
      @(row_end);
      elapsed = 0;
    end
    if (elapsed < opens)
      #(opens - elapsed);
  endtask

  task automatic write_list_quiet(int first, int count);
    wait_quiet();
    write_list(first, count);
  endtask

  // Waits for a line that the engine started after this call and then for
  // the next token, by which that line has finished. A token within 1 us
  // of the call may still meet the last word of a write.
  task automatic wait_fresh_line();
    realtime called;
    called = $realtime;
    do
      @(row_end);
    while (row > ACTIVE_HEIGHT - 3 || $realtime - called < 1000.0);
    @(row_end);
  endtask

  task automatic read_line_cycles(output int last, output int largest);
    bit [31:0] value;
    reg_read(REG_LINE_CYCLES, value);
    expect_equal("LINE_CYCLES bits 31:28 and 15:12", value & 32'hF000_F000, 0);
    last = int'(value[11:0]);
    largest = int'(value[27:16]);
  endtask

  task automatic measure(output int last, output int largest);
    wait_fresh_line();
    read_line_cycles(last, largest);
  endtask

  task automatic set_short_timing();
    host.write(REG_H_TOTAL, {SHORT_H_TOTAL, (SHORT_H_TOTAL << 16) | 801, SHORT_V_TOTAL, (SHORT_V_TOTAL << 16) | 481});
  endtask

  task automatic display_on();
    row = -1;
    reg_write(REG_CTRL, 1 << CTRL_DISPLAY_EN);
  endtask

  task automatic display_off();
    bit [31:0] status;
    reg_write(REG_CTRL, 0);
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_DISPLAY_ACTIVE])
        return;
      #(4000.0);
    end
    fail("DISPLAY_ACTIVE still set 80 us after the display was disabled");
  endtask

  // Bounds of specification section 5.2 and of the pipeline timing in its
  // sections 2 and 3. A list word read in cycle t returns in t+2, so the
  // line ends no earlier than words + 2 cycles after its start, counted
  // from 1. A group issued in cycle t is written in t+9 and groups issue at
  // most one a cycle, so the last write comes no earlier than groups + 9
  // cycles after the issue of the first group, which waits for its vertex.
  task automatic check_bounds(string what, int last, int words, int groups, int last_vertex, int paint_spans);
    int upper;
    int lower;
    upper = words + FILL_CYCLES + groups + 4 * paint_spans;
    lower = (groups > 0) ? last_vertex + 2 + groups + 9 : words + 2;
    expect_true($sformatf("%s: LINE_CYCLES.LAST %0d at least %0d", what, last, lower), last >= lower);
    expect_true($sformatf("%s: LINE_CYCLES.LAST %0d at most %0d (F %0d, P %0d, G %0d, K %0d)", what, last, upper,
                          words, FILL_CYCLES, groups, 4 * paint_spans), last <= upper);
    expect_true($sformatf("%s: LINE_CYCLES.LAST %0d within the deadline", what, last), last <= LINE_DEADLINE);
  endtask

  // --------------------------------------------------------------------------
  // Lists of NOP words
  // --------------------------------------------------------------------------

  // A line of NOP words is only the fetch, one word a cycle, so each word
  // adds exactly one cycle. A list without DISPLAY ends after word 1023.
  int ends_up[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 100, 511, 1022, 1023, 1024};
  int ends_down[$] = '{700, 31, 0};

  int full_list_cycles;

  // new DISPLAY first
  task automatic move_display(int from_word, int to_word);
    wait_quiet();
    if (to_word < LIST_WORDS) begin
      list_image[to_word] = cmd_display();
      write_list(to_word, 1);
    end
    if (from_word < LIST_WORDS && from_word != to_word) begin
      list_image[from_word] = NOP;
      write_list(from_word, 1);
    end
  endtask

  task automatic run_nop_lists();
    int last;
    int largest;
    int base;
    int highest;
    int ending;

    foreach (list_image[i])
      list_image[i] = NOP;
    list_image[0] = cmd_display();
    write_list(0, LIST_WORDS);
    display_on();
    measure(last, largest);

    // first line after a write
    wait_quiet();
    reg_write(REG_LINE_CYCLES, 32'h0);
    measure(last, largest);
    expect_equal("LINE_CYCLES.MAX of the first line after a write", largest, last);
    base = last;

    // longer lists
    ending = 0;
    foreach (ends_up[i]) begin
      move_display(ending, ends_up[i]);
      ending = ends_up[i];
      measure(last, largest);
      note($sformatf("DISPLAY at word %0d: LINE_CYCLES.LAST %0d", ending, last));
      check_bounds($sformatf("DISPLAY at word %0d", ending), last, (ending < LIST_WORDS) ? ending + 1 : LIST_WORDS,
                   0, 0, 0);
      expect_equal($sformatf("LINE_CYCLES.LAST with DISPLAY at word %0d, against word 0 plus one a word", ending),
                   last, base + ((ending < LIST_WORDS) ? ending : LIST_WORDS - 1));
      expect_equal($sformatf("LINE_CYCLES.MAX with DISPLAY at word %0d, the longest list so far", ending),
                   largest, last);
    end
    highest = last;
    full_list_cycles = last;

    // shorter lists
    foreach (ends_down[i]) begin
      move_display(ending, ends_down[i]);
      ending = ends_down[i];
      measure(last, largest);
      expect_equal($sformatf("LINE_CYCLES.LAST with DISPLAY moved back to word %0d", ending), last, base + ending);
      expect_equal($sformatf("LINE_CYCLES.MAX after DISPLAY moved back to word %0d", ending), largest, highest);
    end

    // clears at random points of the line
    for (int i = 0; i < 8; i++) begin
      @(row_end);
      #(real'($urandom_range(0, SHORT_H_TOTAL - 20)) * PIX_PERIOD);
      reg_write(REG_LINE_CYCLES, $urandom);
      read_line_cycles(last, largest);
      expect_equal("LINE_CYCLES.LAST after a write", last, base);
      expect_true($sformatf("LINE_CYCLES.MAX %0d read straight after a write, 0 or %0d", largest, base),
                  largest == 0 || largest == base);
    end
    measure(last, largest);
    expect_equal("LINE_CYCLES.MAX a line after the last write", largest, base);
  endtask

  // --------------------------------------------------------------------------
  // Rectangles
  // --------------------------------------------------------------------------

  typedef struct {
    int x0;
    int x1;
  } columns_t;

  int rect_words;
  int rect_words_most = 0;
  int rect_last_vertex;

  // full-height rectangles over columns [x0, x1)
  function automatic void build_rects(int prefix, columns_t rects[$], bit painted);
    int index;
    index = 0;
    for (int i = 0; i < prefix; i++) begin
      list_image[index] = NOP;
      index++;
    end
    list_image[index] = cmd_begin(PRIM_RECTS);
    index++;
    foreach (rects[i]) begin
      if (painted) begin
        list_image[index] = cmd_color_rgb(24'($urandom));
        index++;
      end
      list_image[index] = vertex(16 * rects[i].x0, 0);
      list_image[index + 1] = vertex(16 * rects[i].x1, 16 * ACTIVE_HEIGHT);
      rect_last_vertex = index + 1;
      index += 2;
    end
    list_image[index] = cmd_end();
    list_image[index + 1] = cmd_display();
    rect_words = index + 2;
    if (rect_words > rect_words_most)
      rect_words_most = rect_words;
  endfunction

  // groups of the busiest line
  function automatic int model_groups();
    int most;
    most = 0;
    foreach (list_image[i])
      model.list[i] = (i < rect_words) ? list_image[i] : NOP;
    for (int y = 0; y < ACTIVE_HEIGHT; y += 97) begin
      model.render_line(y);
      if (model.groups > most)
        most = model.groups;
    end
    return most;
  endfunction

  task automatic measure_rects(string what, int prefix, columns_t rects[$], bit painted, output int last,
                               output int groups);
    int largest;
    build_rects(prefix, rects, painted);
    groups = model_groups();
    write_list_quiet(0, rect_words);
    measure(last, largest);
    note($sformatf("%s: %0d words, %0d groups, LINE_CYCLES.LAST %0d", what, rect_words, groups, last));
    check_bounds(what, last, rect_words, groups, rect_last_vertex, painted ? rects.size() : 0);
  endtask

  task automatic run_rect_lists();
    int last;
    int groups;
    int base;
    int base_groups;
    int wide;
    int wide_groups;
    int prefixes[$] = '{1, 2, 3, 9, 40, 300};
    int widths[$] = '{4, 8, 13, 200, 401};

    // NOP words ahead of the span
    measure_rects("full-width rectangle", 0, '{'{0, ACTIVE_WIDTH}}, 0, base, base_groups);
    foreach (prefixes[i]) begin
      measure_rects($sformatf("full-width rectangle after %0d NOP words", prefixes[i]), prefixes[i],
                    '{'{0, ACTIVE_WIDTH}}, 0, last, groups);
      expect_equal($sformatf("LINE_CYCLES.LAST of a rectangle after %0d NOP words, against none", prefixes[i]),
                   last, base + prefixes[i]);
    end

    // one cycle a group
    foreach (widths[i]) begin
      measure_rects($sformatf("rectangle of %0d columns", widths[i]), 0, '{'{ACTIVE_WIDTH - widths[i], ACTIVE_WIDTH}},
                    0, last, groups);
      expect_equal($sformatf("LINE_CYCLES.LAST of a rectangle of %0d groups, against %0d", groups, base_groups),
                   last - groups, base - base_groups);
    end

    // two spans, no cycle between
    measure_rects("two rectangles side by side", 0, '{'{0, 400}, '{400, ACTIVE_WIDTH}}, 0, wide, wide_groups);
    expect_equal("groups of two rectangles side by side", wide_groups, base_groups);
    expect_equal("LINE_CYCLES.LAST of two rectangles side by side, against one of the same groups", wide, base);

    // Paint entries and overlaps are held to the bounds alone. A word comes
    // back in an overlapping span only after many other groups, so no hazard
    // stall is counted.
    measure_rects("four painted rectangles", 0, '{'{0, 200}, '{200, 400}, '{400, 600}, '{600, ACTIVE_WIDTH}}, 1,
                  last, groups);
    measure_rects("three overlapping rectangles", 0, '{'{0, 600}, '{100, 700}, '{200, ACTIVE_WIDTH}}, 1, last,
                  groups);
  endtask

  // --------------------------------------------------------------------------
  // An abandoned line
  // --------------------------------------------------------------------------

  // The full NOP list runs at least 1,026 core cycles from the token (8.9 us
  // at 8.696 ns), so an engine reset that lands 3 us after lcd_de falls
  // abandons that line in its middle.
  task automatic run_abandoned_line();
    int full;
    int last;
    int largest;
    bit [31:0] status;

    // full NOP list
    foreach (list_image[i])
      list_image[i] = NOP;
    write_list(0, rect_words_most);
    wait_quiet();
    reg_write(REG_LINE_CYCLES, 32'h0);
    measure(full, largest);
    expect_equal("LINE_CYCLES.LAST of the full NOP list", full, full_list_cycles);
    expect_equal("LINE_CYCLES.MAX of the full NOP list", largest, full);
    reg_write(REG_STATUS, 32'h3);

    // engine reset in mid-line
    do
      @(row_end);
    while (row > ACTIVE_HEIGHT - 5);
    #(2400.0);
    reg_write(REG_CTRL, (1 << CTRL_DISPLAY_EN) | (1 << CTRL_ENGINE_RESET));
    read_line_cycles(last, largest);
    expect_equal("LINE_CYCLES.LAST after a line abandoned by ENGINE_RESET", last, full);
    expect_equal("LINE_CYCLES.MAX after a line abandoned by ENGINE_RESET", largest, full);

    // engine held, then released
    @(row_end);
    @(row_end);
    read_line_cycles(last, largest);
    expect_equal("LINE_CYCLES.LAST while ENGINE_RESET holds the engine", last, full);
    reg_write(REG_CTRL, 1 << CTRL_DISPLAY_EN);
    measure(last, largest);
    expect_equal("LINE_CYCLES.LAST after ENGINE_RESET is released", last, full);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.UNDERRUN after a line abandoned by ENGINE_RESET", status[STATUS_UNDERRUN], 0);
  endtask

  task automatic run_line_cycles();
    int last;
    int largest;
    bit [31:0] status;

    bring_up();
    reg_write(REG_IRQ_ENABLE, 1 << IRQ_UNDERRUN);
    set_short_timing();
    run_nop_lists();
    run_rect_lists();
    run_abandoned_line();
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.UNDERRUN after the line runs", status[STATUS_UNDERRUN], 0);
    expect_equal("irq with UNDERRUN enabled", irq, 0);

    // write with the display off
    display_off();
    read_line_cycles(last, largest);
    reg_write(REG_LINE_CYCLES, 32'hFFFF_FFFF);
    expect_reg("LINE_CYCLES after a write with the display off", REG_LINE_CYCLES, 32'(last));
  endtask

  // ==========================================================================
  // BIST with stuck bits
  // ==========================================================================

  localparam int MARCH_CYCLES = 10240;
  localparam int BIST_CYCLES  = 80000;

  typedef struct {
    int    flag;
    string port;
    int    position;
    bit    value;
  } stuck_bit_t;

  // Port A of every macro group and port B of the line buffers, with bits
  // and levels other than those of the netlist march check
  stuck_bit_t stuck_bits[$] = '{
    '{0,  "A", 17, 1'b0},
    '{0,  "A", 30, 1'b1},
    '{1,  "A", 3,  1'b1},
    '{2,  "A", 58, 1'b0},
    '{4,  "A", 12, 1'b1},
    '{7,  "A", 21, 1'b0},
    '{6,  "B", 0,  1'b1},
    '{9,  "B", 29, 1'b0}
  };

  realtime irq_rise = 0;

  always @(posedge irq)
    irq_rise = $realtime;

  // The stuck bit is forced by the binding at the end of this file, on the
  // read data of the kit's macro model. The fault is behind every register
  // of the design, as a defective bit cell would be.
  int    stuck_flag     = -1;
  string stuck_port     = "A";
  int    stuck_position = 0;
  bit    stuck_value    = 0;
  int    stuck_changes  = 0;

  // flag of the macro whose binding has this path
  function automatic int macro_flag(string path);
    string names[$];
    string tail;
    names.push_back("u_list_ram");
    names.push_back("u_bmp_ram_0");
    names.push_back("u_bmp_ram_1");
    for (int buffer = 0; buffer < 2; buffer++)
      for (int lane = 0; lane < 4; lane++)
        names.push_back($sformatf("u_lb_%0d_%0d", buffer, lane));
    foreach (names[i]) begin
      tail = {names[i], ".u_macro.u_stuck"};
      if (path.len() >= tail.len() && path.substr(path.len() - tail.len(), path.len() - 1) == tail)
        return i;
    end
    fail($sformatf("stuck bit bound into an unknown macro %s", path));
    return -1;
  endfunction

  function automatic bit stuck_at(int flag, string port, int position);
    return flag == stuck_flag && port == stuck_port && position == stuck_position;
  endfunction

  task automatic stick(int index, bit on);
    stuck_flag = on ? stuck_bits[index].flag : -1;
    stuck_port = stuck_bits[index].port;
    stuck_position = stuck_bits[index].position;
    stuck_value = stuck_bits[index].value;
    stuck_changes++;
    #(1.0);
  endtask

  function automatic string macro_name(int flag);
    if (flag == 0)
      return "display list";
    if (flag <= 2)
      return $sformatf("bitmap bank %0d", flag - 1);
    return $sformatf("line buffer %0d lane %0d", (flag - 3) / 4, (flag - 3) % 4);
  endfunction

  // BIST_DONE is read from irq, whose register follows it one core cycle
  // later, so the run time is bounded from the last edge of the START write.
  task automatic run_bist(string what, bit [10:0] failing);
    bit [31:0] status;
    bit [31:0] result;
    realtime   started;
    realtime   limit;
    int        cycles;

    reg_write(REG_BIST_CTRL, 32'h1);
    started = last_sclk_rise;
    reg_read(REG_STATUS, status);
    expect_equal($sformatf("%s: STATUS.BIST_BUSY after START", what), status[STATUS_BIST_BUSY], 1);
    expect_equal($sformatf("%s: STATUS.BIST_DONE after START", what), status[STATUS_BIST_DONE], 0);
    expect_equal($sformatf("%s: irq after START", what), irq, 0);

    limit = started + BIST_CYCLES * core_period;
    while (!irq && $realtime < limit)
      #(1000.0);
    if (!irq) begin
      fail($sformatf("%s: BIST_DONE not set %0d core cycles after START", what, BIST_CYCLES));
      return;
    end
    cycles = int'((irq_rise - started) / core_period);
    expect_true($sformatf("%s: BIST_DONE after %0d core cycles, at least %0d", what, cycles, MARCH_CYCLES),
                cycles >= MARCH_CYCLES);

    reg_read(REG_STATUS, status);
    expect_equal($sformatf("%s: STATUS.BIST_BUSY at the end", what), status[STATUS_BIST_BUSY], 0);
    expect_equal($sformatf("%s: STATUS.BIST_DONE at the end", what), status[STATUS_BIST_DONE], 1);
    expect_equal($sformatf("%s: STATUS.BIST_FAIL", what), status[STATUS_BIST_FAIL], |failing);
    reg_read(REG_BIST_RESULT, result);
    expect_equal($sformatf("%s: BIST_RESULT", what), result, (32'h1 << 16) | 32'(failing));
    note($sformatf("%s: BIST_DONE after %0d core cycles, BIST_RESULT 0x%08h", what, cycles, result));
  endtask

  task automatic run_bist_fault();
    bit [31:0] data[$];
    bit [31:0] status;
    string     what;

    bring_up();
    reg_write(REG_IRQ_ENABLE, 1 << IRQ_BIST_DONE);
    run_bist("BIST without a fault", 11'h0);

    foreach (stuck_bits[i]) begin
      what = $sformatf("BIST with %s_DOUT[%0d] of the %s stuck at %0d", stuck_bits[i].port, stuck_bits[i].position,
                       macro_name(stuck_bits[i].flag), stuck_bits[i].value);
      stick(i, 1);
      run_bist(what, 11'h1 << stuck_bits[i].flag);
      stick(i, 0);
    end

    // released
    run_bist("BIST after the stuck bits are released", 11'h0);

    // a passing run leaves zeros
    host.read(list_address(0), 8, data);
    foreach (data[i])
      expect_equal($sformatf("list word %0d after a passing BIST", i), data[i], 0);
    host.read(list_address(LIST_WORDS - 8), 8, data);
    foreach (data[i])
      expect_equal($sformatf("list word %0d after a passing BIST", LIST_WORDS - 8 + i), data[i], 0);
    host.read(bitmap_address(0), 8, data);
    foreach (data[i])
      expect_equal($sformatf("bitmap word %0d after a passing BIST", i), data[i], 0);
    host.read(bitmap_address(BITMAP_WORDS - 8), 8, data);
    foreach (data[i])
      expect_equal($sformatf("bitmap word %0d after a passing BIST", BITMAP_WORDS - 8 + i), data[i], 0);

    reg_read(REG_STATUS, status);
    expect_equal("STATUS.UNDERRUN and HOST_ERR after the BIST runs", status[1:0], 0);
  endtask

  // ==========================================================================
  // Core clock stopped
  // ==========================================================================

  localparam int STOP_PHASES       = 90;
  localparam int STOP_BITMAP_WORDS = 512;

  // register page by word, with the writable bits of the words the run writes
  bit [31:0] register_image [16];
  int        stop_registers[$] = '{3, 4, 8, 9, 10, 11};

  int stop_reads        = 0;
  int stop_words_served = 0;
  int stop_words_zero   = 0;

  function automatic int region_address(int region, int index);
    case (region)
      0:       return list_address(index);
      1:       return bitmap_address(index);
      default: return REG_ID + 4 * index;
    endcase
  endfunction

  function automatic string region_name(int region);
    case (region)
      0:       return "list";
      1:       return "bitmap";
      default: return "register";
    endcase
  endfunction

  function automatic bit [31:0] image_word(int region, int index);
    case (region)
      0:       return list_image[index];
      1:       return bitmap_image[index];
      default: return register_image[index];
    endcase
  endfunction

  function automatic void store_word(int region, int index, bit [31:0] value);
    case (region)
      0:       list_image[index] = value;
      1:       bitmap_image[index] = value;
      default: register_image[index] = value & writable_bits(4 * index);
    endcase
  endfunction

  // nonzero, so that no late word passes for data
  function automatic bit [31:0] stop_value(int region, int index);
    bit [31:0] value;
    value = random_word();
    if (region == 2)
      value = (value & writable_bits(4 * index)) | 32'h1;
    return value;
  endfunction

  // Plans that move clk_core during one transfer
  localparam int PLAN_NONE    = 0;
  localparam int PLAN_RELEASE = 1;
  localparam int PLAN_BURST   = 2;
  localparam int PLAN_HOLD    = 3;

  typedef struct {
    int      kind;
    int      sclk_edge;
    realtime delay;
    int      cycles;
  } clock_plan_t;

  // After rising edge sclk_edge of the next transfer (0 is the fall of chip
  // select) and a further delay, the clock is held or released. A burst
  // holds it again after the given number of rising edges.
  task automatic apply_plan(clock_plan_t plan);
    if (plan.kind == PLAN_NONE)
      return;
    @(negedge spi_cs_n);
    repeat (plan.sclk_edge)
      @(posedge spi_sclk);
    #(plan.delay);
    if (plan.kind == PLAN_HOLD) begin
      core_held = 1;
      return;
    end
    core_held = 0;
    if (plan.kind == PLAN_BURST) begin
      repeat (plan.cycles) @(posedge clk_core);
      core_held = 1;
    end
  endtask

  // A READ sends its request on edge 8 and launches word 0 on edge 16, so
  // most plans act between the two.
  function automatic clock_plan_t make_plan(int kind, int first_edge, int last_edge);
    clock_plan_t plan;
    plan.kind = kind;
    plan.sclk_edge = $urandom_range(first_edge, last_edge);
    plan.delay = real'($urandom_range(0, 33000)) / 1000.0;
    plan.cycles = $urandom_range(1, 16);
    return plan;
  endfunction

  function automatic clock_plan_t read_plan(int words);
    case ($urandom_range(0, 5))
      0:       return make_plan(PLAN_NONE, 0, 0);
      1:       return make_plan(PLAN_RELEASE, 0, 15);
      2:       return make_plan(PLAN_RELEASE, 8, 16 + 8 * words);
      3:       return make_plan(PLAN_BURST, 8, 15);
      4:       return make_plan(PLAN_BURST, 0, 16 + 8 * words);
      default: return make_plan(PLAN_HOLD, 0, 16 + 8 * words);
    endcase
  endfunction

  function automatic clock_plan_t write_plan(int words);
    case ($urandom_range(0, 5))
      0, 1, 2: return make_plan(PLAN_NONE, 0, 0);
      3:       return make_plan(PLAN_RELEASE, 0, 8 + 8 * words);
      4:       return make_plan(PLAN_BURST, 0, 8 + 8 * words);
      default: return make_plan(PLAN_HOLD, 0, 8 + 8 * words);
    endcase
  endfunction

  // A word is the image's or zero, and after a zero word in place of a
  // nonzero one the rest of the transfer is zero.
  task automatic check_stopped_read(string what, int region, int first, int count, clock_plan_t plan, bit exact);
    bit [31:0] data[$];
    bit [31:0] expected;
    bit        late;

    fork
      apply_plan(plan);
      host.read(region_address(region, first), count, data);
    join
    stop_reads++;

    late = 0;
    foreach (data[i]) begin
      expected = image_word(region, first + i);
      if (late)
        expect_equal($sformatf("%s: %s word %0d, word %0d of a read after a zero word", what, region_name(region),
                               first + i, i), data[i], 0);
      else if (exact || data[i] != 0 || expected == 0)
        expect_equal($sformatf("%s: %s word %0d, word %0d of a %0d-word read (plan %0d at edge %0d, %0d cycles)",
                               what, region_name(region), first + i, i, count, plan.kind, plan.sclk_edge,
                               plan.cycles), data[i], expected);
      else
        late = 1;
      if (late)
        stop_words_zero++;
      else
        stop_words_served++;
    end
  endtask

  task automatic write_stopped(int region, int first, int count, clock_plan_t plan);
    bit [31:0] burst[$];
    for (int i = 0; i < count; i++) begin
      burst.push_back(stop_value(region, first + i));
      store_word(region, first + i, burst[i]);
    end
    fork
      apply_plan(plan);
      host.write(region_address(region, first), burst);
    join
  endtask

  function automatic int stop_target(int region);
    case (region)
      0:       return $urandom_range(1, LIST_WORDS - 8);
      1:       return $urandom_range(1, STOP_BITMAP_WORDS - 8);
      default: return stop_registers[$urandom_range(0, stop_registers.size() - 2)];
    endcase
  endfunction

  // Each phase starts with the clock running and the write queue empty, and
  // writes at most four words, so no word finds the queue full.
  task automatic clock_stop_phase(int phase);
    int          region;
    int          first;
    int          words;
    int          second;
    int          low;
    int          high;
    int          start;
    int          count;
    clock_plan_t plan;
    string       what;

    region = phase % 3;
    words = $urandom_range(1, 2);
    first = stop_target(region);
    if (region == 2 && first == 4)
      words = 1;
    what = $sformatf("clock stop phase %0d", phase);

    core_held = 0;
    #(30 * core_period);
    core_held = ($urandom_range(0, 3) != 0);
    #(real'($urandom_range(0, 200)));

    // one or two writes, at most four words
    write_stopped(region, first, words, write_plan(words));
    low = first;
    high = first + words - 1;
    if ($urandom_range(0, 1)) begin
      second = (region == 2) ? 8 + $urandom_range(0, 2) : first + words + $urandom_range(0, 2);
      write_stopped(region, second, 2, write_plan(2));
      low = (second < low) ? second : low;
      high = (second + 1 > high) ? second + 1 : high;
    end

    // reads with the clock held, released or both
    for (int i = $urandom_range(1, 4); i > 0; i--) begin
      start = low - $urandom_range(0, 1);
      count = high - start + 1 + $urandom_range(0, 1);
      check_stopped_read(what, region, start, count, read_plan(count), 0);
    end

    // running again before the read
    core_held = 0;
    #(real'($urandom_range(0, 300)));
    plan = make_plan(PLAN_NONE, 0, 0);
    check_stopped_read({what, ", clock running"}, region, low, high - low + 1, plan, 1);
  endtask

  // The clock is held from before a write until the read that follows has
  // sent its request, and then runs for the given number of cycles only.
  task automatic clock_burst_phase(int region, int cycles);
    int          first;
    clock_plan_t plan;
    string       what;

    what = $sformatf("%s write and read, clock held after a burst of %0d cycles", region_name(region), cycles);
    first = stop_target(region);
    core_held = 0;
    #(30 * core_period);
    core_held = 1;
    #(real'($urandom_range(0, 200)));
    write_stopped(region, first, 1, make_plan(PLAN_NONE, 0, 0));
    plan = make_plan(PLAN_BURST, 8, 9);
    plan.cycles = cycles;
    check_stopped_read(what, region, first, 1, plan, 0);
    core_held = 0;
    check_stopped_read({what, ", clock running"}, region, first, 1, make_plan(PLAN_NONE, 0, 0), 1);
  endtask

  task automatic run_clock_stop();
    bit [31:0] data[$];
    bit [31:0] status;

    bring_up();

    // nonzero images
    foreach (list_image[i])
      list_image[i] = random_word();
    write_list(0, LIST_WORDS);
    foreach (bitmap_image[i])
      bitmap_image[i] = random_word();
    write_bitmap(0, STOP_BITMAP_WORDS);
    host.read(REG_ID, 16, data);
    foreach (data[i])
      register_image[i] = data[i];
    expect_equal("ID before the clock stops", register_image[0], ID_VALUE);

    for (int phase = 0; phase < STOP_PHASES; phase++)
      clock_stop_phase(phase);
    for (int region = 0; region < 3; region++)
      for (int cycles = 1; cycles <= 32; cycles++)
        clock_burst_phase(region, cycles);
    note($sformatf("%0d reads with the core clock stopped or restarted: %0d words served, %0d read as zero",
                   stop_reads, stop_words_served, stop_words_zero));

    // everything in place
    core_held = 0;
    #(30 * core_period);
    check_list("list after the clock stops", 0, LIST_WORDS);
    check_bitmap("bitmap after the clock stops", 0, STOP_BITMAP_WORDS);
    host.read(REG_ID, 16, data);
    foreach (data[i])
      expect_equal($sformatf("register offset 0x%02h after the clock stops", 4 * i), data[i], register_image[i]);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS after the clock stops", status, 0);
  endtask

  // ==========================================================================
  // Engine reset around line tokens
  // ==========================================================================

  localparam realtime   LINE_NS           = SHORT_H_TOTAL * PIX_PERIOD;
  localparam bit [23:0] RESET_CLEAR_COLOR = 24'h3C5A96;
  localparam realtime   OPEN_END          = 1.0e12;

  // A write takes effect within 8 core cycles of its last edge and a token
  // is taken within 5 core cycles of its pixel clock edge. One more cycle
  // covers the phase of the core clock.
  localparam int WRITE_CYCLES = 9;
  localparam int TOKEN_CYCLES = 6;

  typedef enum int {
    ROW_EITHER,
    ROW_DRAWN,
    ROW_CLEAR,
    ROW_NEITHER
  } row_kind_t;

  // Terms of the line bound of specification section 5.2 for one row of the
  // scene: every word fetched, the fill, each group with two hazard stalls,
  // and a hit-test hold and a paint entry for every primitive that hits the
  // row. The host touches no memory during the trials, so W is 0.
  localparam int GROUP_CYCLES     = 3;
  localparam int PRIMITIVE_CYCLES = 34;

  bit        check_rows = 0;
  bit [17:0] expected_rows [ACTIVE_HEIGHT][ACTIVE_WIDTH];
  int        line_bound [ACTIVE_HEIGHT];
  int        bound_most = 0;
  bit [17:0] row_pixels [ACTIVE_WIDTH];
  realtime   token_time [ACTIVE_HEIGHT];
  row_kind_t row_kind [ACTIVE_HEIGHT];
  row_kind_t row_needed [ACTIVE_HEIGHT];
  int        capture_row = -1;
  int        pixel_count = 0;
  bit        capture_de  = 0;
  event      row_judged;
  int        rows_drawn = 0;
  int        rows_clear = 0;
  int        rows_bound = 0;
  int        rows_finished = 0;
  bit        row_finished [ACTIVE_HEIGHT];

  // last edges of the writes that set and clear ENGINE_RESET
  realtime reset_set[$];
  realtime reset_clear[$];

  function automatic string kind_name(row_kind_t kind);
    case (kind)
      ROW_DRAWN: return "drawn";
      ROW_CLEAR: return "CLEAR_COLOR";
      ROW_NEITHER: return "neither";
      default: return "either";
    endcase
  endfunction

  // Row r starts at the token of row r - 2 and is shown from the token of
  // row r - 1. A start that comes due while the bit is 1 waits for it to
  // clear. The row must be CLEAR_COLOR when the bit is surely 1 from before
  // its start token until its show token has been taken, so that it never
  // starts. It must be drawn when the bit is surely 0 from its start token
  // until its show token, or when the bit surely held its start and surely
  // cleared half a line ahead of its show token, which leaves the engine
  // the time that this scene needs. It must also be drawn when no reset
  // comes near its start and the bit rises only after the row is surely
  // finished, by its line bound from a start two cycles after the token is
  // taken, whatever the bit is at the show token (interface section 10.4,
  // third row).
  function automatic row_kind_t needed_kind(int r, realtime token, output bit finished_first);
    realtime start;
    realtime shown;
    realtime finished;
    bit      undisturbed;
    bit      free;

    finished_first = 0;
    if (r < 2)
      return ROW_EITHER;
    start = token_time[r - 2];
    shown = token_time[r - 1];
    if (shown - start < LINE_NS - 1.0 || shown - start > LINE_NS + 1.0 || token - shown > LINE_NS + 1.0)
      return ROW_EITHER;

    finished = start + (TOKEN_CYCLES + 2 + line_bound[r]) * core_period;
    undisturbed = 1;
    foreach (reset_set[i])
      if (reset_set[i] <= finished && reset_clear[i] + WRITE_CYCLES * core_period >= start)
        undisturbed = 0;

    free = 1;
    foreach (reset_set[i]) begin
      if (reset_set[i] + WRITE_CYCLES * core_period <= start
          && reset_clear[i] >= shown + TOKEN_CYCLES * core_period)
        return ROW_CLEAR;
      if (reset_set[i] + WRITE_CYCLES * core_period <= start
          && reset_clear[i] + WRITE_CYCLES * core_period <= shown - LINE_NS / 2.0)
        continue;
      if (reset_set[i] <= shown + TOKEN_CYCLES * core_period
          && reset_clear[i] + WRITE_CYCLES * core_period >= start) begin
        if (undisturbed && reset_set[i] > finished)
          finished_first = 1;
        else
          free = 0;
      end
    end
    if (!free)
      finished_first = 0;
    return free ? ROW_DRAWN : ROW_EITHER;
  endfunction

  function automatic void judge_row(int r, realtime token);
    bit        drawn;
    bit        clear;
    int        wrong;
    int        first_wrong;
    row_kind_t kind;

    if (r < 0 || r >= ACTIVE_HEIGHT)
      return;
    drawn = 1;
    clear = 1;
    wrong = 0;
    first_wrong = -1;
    for (int x = 0; x < ACTIVE_WIDTH; x++) begin
      if (row_pixels[x] != expected_rows[r][x]) begin
        drawn = 0;
        wrong++;
        if (first_wrong < 0)
          first_wrong = x;
      end
      if (row_pixels[x] != rgb666(RESET_CLEAR_COLOR))
        clear = 0;
    end
    kind = drawn ? ROW_DRAWN : clear ? ROW_CLEAR : ROW_NEITHER;
    token_time[r] = token;
    row_kind[r] = kind;
    row_needed[r] = needed_kind(r, token, row_finished[r]);
    if (kind == ROW_DRAWN)
      rows_drawn++;
    if (kind == ROW_CLEAR)
      rows_clear++;
    if (row_needed[r] != ROW_EITHER)
      rows_bound++;
    if (row_finished[r])
      rows_finished++;

    expect_equal($sformatf("pixels in row %0d", r), pixel_count, ACTIVE_WIDTH);
    if (first_wrong < 0)
      first_wrong = 0;
    expect_true($sformatf("row %0d is neither the model's line nor CLEAR_COLOR: %0d pixels differ from the model, %s",
                          r, wrong, $sformatf("the first at x %0d (0x%05h, expected 0x%05h)", first_wrong,
                                              row_pixels[first_wrong], expected_rows[r][first_wrong])),
                kind != ROW_NEITHER);
    if (row_needed[r] != ROW_EITHER)
      expect_true($sformatf("row %0d is %s, expected %s", r, kind_name(kind), kind_name(row_needed[r])),
                  kind == row_needed[r] || kind == ROW_NEITHER);
    -> row_judged;
  endfunction

  // The colour pins change on the rising edge and are sampled on the
  // falling one. lcd_de falls at h = 800, eight pixel clocks after the token.
  always @(negedge lcd_pclk) begin
    if (check_rows) begin
      if (!lcd_vsync)
        capture_row = -1;
      if (lcd_de) begin
        if (!capture_de) begin
          capture_row++;
          pixel_count = 0;
        end
        if (pixel_count < ACTIVE_WIDTH)
          row_pixels[pixel_count] = {lcd_r, lcd_g, lcd_b};
        pixel_count++;
      end else if (capture_de) begin
        judge_row(capture_row, $realtime - PIX_PERIOD / 2.0 - 8 * PIX_PERIOD);
      end
      capture_de = lcd_de;
    end
  end

  // Filled background, so that no drawn row looks like CLEAR_COLOR, then
  // rows that differ in translucent bands, crossing lines and points
  task automatic build_reset_scene(output int words);
    int index;
    index = 0;
    list_image[index++] = cmd_color_rgb(24'h204060);
    list_image[index++] = cmd_begin(PRIM_RECTS);
    list_image[index++] = vertex_px(0, 0);
    list_image[index++] = vertex_px(ACTIVE_WIDTH, ACTIVE_HEIGHT);
    list_image[index++] = cmd_color_a(8'd150);
    for (int band = 0; band < 8; band++) begin
      list_image[index++] = cmd_color_rgb(24'($urandom));
      list_image[index++] = vertex(16 * (40 + 90 * band), 16 * (60 * band) + 5);
      list_image[index++] = vertex(16 * (200 + 70 * band), 16 * (60 * band + 50) + 11);
    end
    list_image[index++] = cmd_end();
    list_image[index++] = cmd_color_a(8'd255);
    list_image[index++] = cmd_line_width(20);
    list_image[index++] = cmd_color_rgb(24'hE0C020);
    list_image[index++] = cmd_begin(PRIM_LINES);
    list_image[index++] = vertex(0, 0);
    list_image[index++] = vertex(16 * 799, 16 * 479);
    list_image[index++] = vertex(0, 16 * 479);
    list_image[index++] = vertex(16 * 799, 16 * 200);
    list_image[index++] = cmd_end();
    list_image[index++] = cmd_point_size(16 * 7);
    list_image[index++] = cmd_color_rgb(24'hF04080);
    list_image[index++] = cmd_begin(PRIM_POINTS);
    for (int point = 0; point < 24; point++)
      list_image[index++] = vertex(16 * (17 + 33 * point) + 3, 16 * (11 + 19 * point) + 7);
    list_image[index++] = cmd_end();
    list_image[index++] = cmd_display();
    words = index;
  endtask

  realtime write_lead;
  int      follow_cycles;

  task automatic write_at(realtime edge_time, bit [31:0] value);
    if (edge_time - write_lead > $realtime)
      #(edge_time - write_lead - $realtime);
    reg_write(REG_CTRL, value);
  endtask

  // One reset around the token of the next row. The offsets are in core
  // cycles from the token's pixel clock edge, and the clear may fall some
  // lines later.
  task automatic reset_trial(string what, int set_cycles, int clear_cycles, int lines);
    realtime token;
    int      v;
    string   rows;

    do
      @(row_judged);
    while (capture_row < 2 || capture_row + lines + 5 >= ACTIVE_HEIGHT);
    v = capture_row + 1;
    token = token_time[capture_row] + LINE_NS;

    write_at(token + set_cycles * core_period, (1 << CTRL_DISPLAY_EN) | (1 << CTRL_ENGINE_RESET));
    reset_set.push_back(last_sclk_rise);
    reset_clear.push_back(OPEN_END);
    write_at(token + lines * LINE_NS + clear_cycles * core_period, 1 << CTRL_DISPLAY_EN);
    reset_clear[$] = last_sclk_rise;

    while (capture_row < v + lines + 3)
      @(row_judged);
    rows = "";
    for (int r = v + 1; r <= v + lines + 3; r++) begin
      rows = {rows, $sformatf(" %0d %s", r, kind_name(row_kind[r]))};
      if (row_finished[r])
        rows = {rows, " (bound, finished before the set)"};
      else if (row_needed[r] != ROW_EITHER)
        rows = {rows, " (bound)"};
      if (r < v + lines + 3)
        rows = {rows, ","};
    end
    note($sformatf("%s: set %0.1f, clear %0.1f core cycles from the token of row %0d, rows%s", what,
                   (reset_set[$] - token) / core_period, (reset_clear[$] - token) / core_period, v, rows));
  endtask

  task automatic show_reset_scene();
    int      words;
    realtime first_edge;

    bring_up();
    set_short_timing();
    reg_write(REG_IRQ_ENABLE, 1 << IRQ_UNDERRUN);
    reg_write(REG_CLEAR_COLOR, RESET_CLEAR_COLOR);
    build_reset_scene(words);
    write_list(0, words);

    // reference rows
    foreach (model.list[i])
      model.list[i] = (i < words) ? list_image[i] : NOP;
    model.clear_color = RESET_CLEAR_COLOR;
    for (int r = 0; r < ACTIVE_HEIGHT; r++) begin
      model.render_line(r);
      for (int x = 0; x < ACTIVE_WIDTH; x++)
        expected_rows[r][x] = model.pixel666(x);
      line_bound[r] = model.words_fetched + FILL_CYCLES + GROUP_CYCLES * model.groups
                      + PRIMITIVE_CYCLES * model.primitives_hit;
      if (line_bound[r] > bound_most)
        bound_most = line_bound[r];
    end

    // Chip select falls at once, so the last edge of a write follows its
    // call by a fixed time, and that of a second write follows the first by
    // a fixed number of core cycles.
    host.random_gaps = 0;
    write_lead = $realtime;
    reg_write(REG_CLEAR_COLOR, RESET_CLEAR_COLOR);
    write_lead = last_sclk_rise - write_lead;
    first_edge = last_sclk_rise;
    reg_write(REG_CLEAR_COLOR, RESET_CLEAR_COLOR);
    follow_cycles = int'($ceil((last_sclk_rise - first_edge) / core_period));
    note($sformatf("a CTRL write ends %0.1f ns after its call and %0d core cycles after the one before",
                   write_lead, follow_cycles));

    check_rows = 1;
    display_on();
  endtask

  task automatic run_engine_reset();
    bit [31:0] status;
    int        last;
    int        largest;
    int        offsets[$] = '{-40, -20, -10, -6, -4, -2, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 16, 20, 25, 30, 40,
                              50, 60};

    show_reset_scene();

    // The clear follows the set by one write.
    foreach (offsets[i])
      reset_trial("set near a token", offsets[i], offsets[i] + follow_cycles, 0);
    foreach (offsets[i])
      reset_trial("clear near a token", offsets[i] - 150, offsets[i], 0);
    reset_trial("set inside the line", 150, 150 + follow_cycles, 0);
    reset_trial("set inside the line", 400, 400 + follow_cycles, 0);

    // over several lines
    for (int i = 0; i < 6; i++)
      reset_trial("held over several lines", $urandom_range(0, 100) - 40, $urandom_range(0, 100) - 40,
                  $urandom_range(1, 5));

    // undisturbed rows
    repeat (8)
      @(row_judged);
    check_rows = 0;
    note($sformatf("%0d rows drawn, %0d CLEAR_COLOR, %0d of them bound to one of the two", rows_drawn, rows_clear,
                   rows_bound));
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.UNDERRUN after the engine resets", status[STATUS_UNDERRUN], 0);
    expect_equal("irq with UNDERRUN enabled after the engine resets", irq, 0);

    // finished ahead of the set
    read_line_cycles(last, largest);
    note($sformatf("%0d rows bound to drawn as finished before the bit rose, line bound at most %0d, LINE_CYCLES.MAX %0d",
                   rows_finished, bound_most, largest));
    expect_true("a row finished before the bit rose was bound to drawn", rows_finished > 0);
    expect_true($sformatf("LINE_CYCLES.MAX %0d of the scene within its largest line bound, %0d cycles", largest,
                          bound_most), largest > 0 && largest <= bound_most);
  endtask

  // --------------------------------------------------------------------------
  // Short engine resets across a line token
  // --------------------------------------------------------------------------

  // The bit is set some core cycles ahead of the token of row v, which
  // starts row v + 2, and cleared some cycles after that token. The start
  // waits for the clear, so STATUS.LINE still names row v + 1 while the bit
  // is 1, and rows v to v + 4 are drawn as the model gives. Row v + 1 must
  // be finished before the bit is set, which the scene's LINE_CYCLES.MAX
  // shows at the end of the run.
  localparam int STATUS_READ_CYCLES = 10;
  localparam int HOLD_READ_CYCLES   = 150;
  localparam int ACROSS_CYCLES      = 30;

  int token_leads[$] = '{200, 40};
  int token_holds[$] = '{40, 200, 1000};

  task automatic token_trial(int lead, int hold);
    realtime   token;
    realtime   ahead;
    realtime   held;
    int        v;
    bit [31:0] status;
    string     rows;

    do
      @(row_judged);
    while (capture_row < 2 || capture_row + 8 >= ACTIVE_HEIGHT);
    v = capture_row + 1;
    token = token_time[capture_row] + LINE_NS;

    write_at(token - lead * core_period, (1 << CTRL_DISPLAY_EN) | (1 << CTRL_ENGINE_RESET));
    reset_set.push_back(last_sclk_rise);
    reset_clear.push_back(OPEN_END);

    // start still pending
    if (hold >= HOLD_READ_CYCLES) begin
      if (token + STATUS_READ_CYCLES * core_period > $realtime)
        #(token + STATUS_READ_CYCLES * core_period - $realtime);
      reg_read(REG_STATUS, status);
      expect_equal($sformatf("STATUS.LINE while ENGINE_RESET holds the start of row %0d", v + 2), status[24:16],
                   v + 1);
    end

    write_at(token + hold * core_period, 1 << CTRL_DISPLAY_EN);
    reset_clear[$] = last_sclk_rise;

    while (capture_row < v + 4)
      @(row_judged);
    ahead = token_time[v] - reset_set[$];
    held = reset_clear[$] - token_time[v];
    expect_true($sformatf("engine reset set %0.1f core cycles ahead of the token of row %0d", ahead / core_period, v),
                ahead > ACROSS_CYCLES * core_period);
    expect_true($sformatf("engine reset held %0.1f core cycles past the token of row %0d", held / core_period, v),
                held > ACROSS_CYCLES * core_period);
    rows = "";
    for (int r = v; r <= v + 4; r++) begin
      expect_true($sformatf("row %0d around an engine reset across the token of row %0d is %s, expected drawn", r, v,
                            kind_name(row_kind[r])), row_kind[r] == ROW_DRAWN);
      rows = {rows, $sformatf(" %0d %s", r, kind_name(row_kind[r]))};
    end
    reg_read(REG_STATUS, status);
    expect_equal($sformatf("STATUS.UNDERRUN after an engine reset across the token of row %0d", v),
                 status[STATUS_UNDERRUN], 0);
    note($sformatf("reset across a token: set %0.1f, clear %0.1f core cycles from the token of row %0d, rows%s",
                   -ahead / core_period, held / core_period, v, rows));
  endtask

  task automatic run_reset_token();
    bit [31:0] status;
    int        last;
    int        largest;
    int        line_cycles;

    show_reset_scene();
    foreach (token_leads[i])
      foreach (token_holds[j])
        token_trial(token_leads[i], token_holds[j]);
    check_rows = 0;

    line_cycles = int'(LINE_NS / core_period);
    read_line_cycles(last, largest);
    note($sformatf("LINE_CYCLES.MAX %0d of %0d core cycles a line", largest, line_cycles));
    expect_true($sformatf("LINE_CYCLES.MAX %0d of the scene ends %0d core cycles ahead of a set %0d cycles before a token",
                          largest, line_cycles - largest, token_leads[0]),
                largest + token_leads[0] + WRITE_CYCLES + TOKEN_CYCLES < line_cycles);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.UNDERRUN after the resets across tokens", status[STATUS_UNDERRUN], 0);
    expect_equal("irq with UNDERRUN enabled after the resets across tokens", irq, 0);
  endtask

  // ==========================================================================
  // Timing registers after a disable
  // ==========================================================================

  // Line and hsync lengths in lcd_pclk clocks, from one hsync start to the
  // next. The syncs keep their reset polarity, active low.
  int      hsync_starts = 0;
  int      line_clocks  = 0;
  int      sync_clocks  = 0;
  int      hsync_since  = -1;
  bit      hsync_before = 1;
  realtime hsync_time   = 0;

  always @(negedge lcd_pclk) begin
    if (hsync_since >= 0)
      hsync_since++;
    if (!lcd_hsync && hsync_before) begin
      if (hsync_since > 0)
        line_clocks = hsync_since;
      hsync_since = 0;
      hsync_starts++;
      hsync_time = $realtime - PIX_PERIOD / 2.0;
    end
    if (lcd_hsync && !hsync_before && hsync_since >= 0)
      sync_clocks = hsync_since;
    hsync_before = lcd_hsync;
  end

  task automatic measure_line(int starts);
    int first;
    hsync_since = -1;
    line_clocks = 0;
    sync_clocks = 0;
    first = hsync_starts;
    while (hsync_starts < first + starts)
      @(negedge lcd_pclk);
  endtask

  // Frame length in lcd_pclk clocks, from the first lcd_de of a frame to
  // that of the next, and the vsync start and length within it. A frame
  // starts at the first lcd_de after a vsync.
  int frame_starts  = 0;
  int frame_clocks  = 0;
  int frame_since   = -1;
  int vsync_offset  = 0;
  int vsync_clocks  = 0;
  int vsync_since   = -1;
  bit vsync_seen    = 0;
  bit vsync_before  = 1;
  bit frame_de      = 0;
  int de_pixels     = 0;

  always @(negedge lcd_pclk) begin
    if (frame_since >= 0)
      frame_since++;
    if (vsync_since >= 0)
      vsync_since++;
    if (!lcd_vsync && vsync_before) begin
      vsync_seen = 1;
      if (frame_since >= 0)
        vsync_offset = frame_since;
      vsync_since = 0;
    end
    if (lcd_vsync && !vsync_before && vsync_since >= 0)
      vsync_clocks = vsync_since;
    if (lcd_de && !frame_de && vsync_seen) begin
      if (frame_since > 0)
        frame_clocks = frame_since;
      frame_since = 0;
      frame_starts++;
      vsync_seen = 0;
    end
    if (lcd_de)
      de_pixels++;
    vsync_before = lcd_vsync;
    frame_de = lcd_de;
  end

  localparam bit [31:0] LOCK_H_TOTAL = 32'd1000;
  localparam bit [31:0] LOCK_H_SYNC  = (32'd900 << 16) | 32'd850;

  // The shortest frame that the rules of interface section 4.3 allow
  localparam bit [31:0] LOCK_V_TOTAL = 32'd482;
  localparam bit [31:0] LOCK_V_SYNC  = (32'd482 << 16) | 32'd481;

  // A read every 2 us or so sees the fall of DISPLAY_ACTIVE up to 4 us late
  localparam realtime POLL_NS = 4000.0;

  task automatic wait_inactive(output realtime fell);
    bit [31:0] status;
    fell = 0;
    for (int i = 0; i < 40 && fell == 0; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_DISPLAY_ACTIVE])
        fell = $realtime;
      else
        #(2000.0);
    end
  endtask

  // One disable whose last SCLK edge comes edge_clocks pixel clocks into
  // line 1 of the new timing, followed at once by a V_TOTAL write. The
  // write must be refused exactly when the pixel side sends line 2, since
  // DISPLAY_ACTIVE stays 1 through that line and falls within a few core
  // cycles of the end of line 1 otherwise, long before the write lands. A
  // line sent shows as its hsync and 800 lcd_de pixels. With early set the
  // disable takes effect ahead of the last 4 pixel clocks, so line 2 must
  // not be sent.
  int window_trials = 0;
  int next_lines    = 0;

  task automatic window_trial(real edge_clocks, bit [31:0] value, bit early);
    bit [31:0] status;
    bit [31:0] previous;
    realtime   line_start;
    realtime   disabled;
    realtime   fell;
    realtime   last_clock;
    int        first;
    int        pixels;
    int        syncs;
    bit        sent;
    bit        refused;
    string     what;
    string     outcome;
    string     line_sent;

    what = $sformatf("disable at h %0.2f of %0d, then V_TOTAL %0d", edge_clocks, LOCK_H_TOTAL, value);
    reg_read(REG_V_TOTAL, previous);
    reg_write(REG_STATUS, 1 << STATUS_HOST_ERR);
    display_on();

    // line 1, the fourth after the enable
    first = hsync_starts;
    while (hsync_starts < first + 4)
      @(negedge lcd_pclk);
    line_start = hsync_time - 850 * PIX_PERIOD;
    pixels = de_pixels;
    syncs = hsync_starts;
    write_at(line_start + edge_clocks * PIX_PERIOD, 0);
    disabled = last_sclk_rise;
    reg_write(REG_V_TOTAL, value);
    reg_read(REG_STATUS, status);
    refused = status[STATUS_HOST_ERR];
    expect_equal($sformatf("%s: irq with HOST_ERR enabled", what), irq, refused);

    // DISPLAY_ACTIVE falls within 3 core cycles after the last pixel clock
    // of the last line sent starts
    wait_inactive(fell);
    sent = hsync_starts > syncs;
    line_sent = sent ? "sent" : "not sent";
    last_clock = line_start + (LOCK_H_TOTAL - 1 + (sent ? LOCK_H_TOTAL : 0)) * PIX_PERIOD;
    expect_true($sformatf("%s: DISPLAY_ACTIVE read 0 %0.2f us after the last pixel clock of the last line started",
                          what, (fell - last_clock) / 1000.0),
                fell > last_clock && fell < last_clock + 3 * core_period + POLL_NS);
    expect_true($sformatf("%s: %0d hsync starts after the disable, expected at most one", what, hsync_starts - syncs),
                hsync_starts - syncs <= 1);
    expect_equal($sformatf("%s: lcd_de pixels after the disable, line 2 %s", what, line_sent), de_pixels - pixels,
                 sent ? ACTIVE_WIDTH : 0);
    if (early)
      expect_equal($sformatf("%s: line 2 sent after a disable ahead of the last 4 pixel clocks", what), sent, 0);
    expect_equal($sformatf("%s: HOST_ERR, against line 2 sent", what), refused, sent);
    if (sent)
      expect_equal($sformatf("%s: DISPLAY_ACTIVE after the write, line 2 sent", what), status[STATUS_DISPLAY_ACTIVE],
                   1);
    expect_reg($sformatf("%s: V_TOTAL after the write", what), REG_V_TOTAL, refused ? previous : value);

    // again once DISPLAY_ACTIVE has fallen
    if (refused) begin
      reg_write(REG_STATUS, 1 << STATUS_HOST_ERR);
      reg_write(REG_V_TOTAL, value);
      reg_read(REG_STATUS, status);
      expect_equal($sformatf("%s: HOST_ERR after the write again with DISPLAY_ACTIVE at 0", what),
                   status[STATUS_HOST_ERR], 0);
      expect_reg($sformatf("%s: V_TOTAL after the write again", what), REG_V_TOTAL, value);
    end
    expect_equal($sformatf("%s: lcd_de pixels up to the next enable", what), de_pixels - pixels,
                 sent ? ACTIVE_WIDTH : 0);
    expect_equal($sformatf("%s: hsync starts up to the next enable", what), hsync_starts - syncs, sent);
    if (sent)
      next_lines++;
    window_trials++;
    outcome = refused ? "refused" : "accepted";
    note($sformatf("%s: disable's last edge at h %0.2f, %s, line 2 %s, DISPLAY_ACTIVE read 0 %0.2f us later",
                   what, (disabled - line_start) / PIX_PERIOD, outcome, line_sent, (fell - disabled) / 1000.0));
  endtask

  // A disable written as an active line starts, so that the whole line is
  // left to run, and then at once new values for all four timing
  // registers. The writes must be refused with HOST_ERR while
  // DISPLAY_ACTIVE is 1, and the same writes accepted once it has fallen,
  // after which the next enable runs the new line and frame at the pins.
  // Then disables near the end of a line of the new timing.
  task automatic run_timing_lock();
    bit [31:0] status;
    realtime   disabled;
    realtime   fell;
    realtime   called;
    int        first;

    bring_up();
    reg_write(REG_IRQ_ENABLE, 1 << IRQ_HOST_ERR);
    list_image[0] = cmd_display();
    write_list(0, 1);
    display_on();
    measure_line(3);
    expect_equal("line at the reset timing, lcd_pclk clocks", line_clocks, H_TOTAL_RESET);
    expect_equal("hsync at the reset timing, lcd_pclk clocks", sync_clocks, 128);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.HOST_ERR with the display on", status[STATUS_HOST_ERR], 0);

    // refused while the line runs
    @(posedge lcd_de);
    reg_write(REG_CTRL, 0);
    disabled = last_sclk_rise;
    reg_write(REG_H_TOTAL, LOCK_H_TOTAL);
    reg_write(REG_H_SYNC, LOCK_H_SYNC);
    reg_write(REG_V_TOTAL, LOCK_V_TOTAL);
    reg_write(REG_V_SYNC, LOCK_V_SYNC);
    reg_read(REG_STATUS, status);
    note($sformatf("timing writes %0.2f us after the disable, STATUS 0x%08h", (last_sclk_rise - disabled) / 1000.0,
                   status));
    expect_equal("STATUS.DISPLAY_ACTIVE in the line that a disable lets finish", status[STATUS_DISPLAY_ACTIVE], 1);
    expect_equal("STATUS.HOST_ERR after timing writes while DISPLAY_ACTIVE is 1", status[STATUS_HOST_ERR], 1);
    expect_equal("irq with HOST_ERR enabled after the refused timing writes", irq, 1);
    expect_reg("H_TOTAL after a refused write", REG_H_TOTAL, H_TOTAL_RESET);
    expect_reg("H_SYNC after a refused write", REG_H_SYNC, H_SYNC_RESET);
    expect_reg("V_TOTAL after a refused write", REG_V_TOTAL, V_TOTAL_RESET);
    expect_reg("V_SYNC after a refused write", REG_V_SYNC, V_SYNC_RESET);

    // DISPLAY_ACTIVE falls at the end of that line
    wait_inactive(fell);
    expect_true($sformatf("DISPLAY_ACTIVE 0 within a line of a disable at the start of a line (read 0 after %0.2f us)",
                          (fell - disabled) / 1000.0), fell > 0 && fell - disabled < H_TOTAL_RESET * PIX_PERIOD + POLL_NS);

    note($sformatf("DISPLAY_ACTIVE read 0 %0.2f us after the disable", (fell - disabled) / 1000.0));

    // accepted after the fall
    reg_write(REG_STATUS, 1 << STATUS_HOST_ERR);
    expect_equal("irq after HOST_ERR is cleared", irq, 0);
    reg_write(REG_H_TOTAL, LOCK_H_TOTAL);
    reg_write(REG_H_SYNC, LOCK_H_SYNC);
    reg_write(REG_V_TOTAL, LOCK_V_TOTAL);
    reg_write(REG_V_SYNC, LOCK_V_SYNC);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.HOST_ERR after timing writes with DISPLAY_ACTIVE at 0", status[STATUS_HOST_ERR], 0);
    expect_equal("irq after the accepted timing writes", irq, 0);
    expect_reg("H_TOTAL after a write with the display stopped", REG_H_TOTAL, LOCK_H_TOTAL);
    expect_reg("H_SYNC after a write with the display stopped", REG_H_SYNC, LOCK_H_SYNC);
    expect_reg("V_TOTAL after a write with the display stopped", REG_V_TOTAL, LOCK_V_TOTAL);
    expect_reg("V_SYNC after a write with the display stopped", REG_V_SYNC, LOCK_V_SYNC);

    // the next enable runs the new line and frame
    frame_since = -1;
    vsync_since = -1;
    vsync_seen = 0;
    first = frame_starts;
    display_on();
    measure_line(3);
    expect_equal("line after the accepted H_TOTAL, lcd_pclk clocks", line_clocks, LOCK_H_TOTAL);
    expect_equal("hsync after the accepted H_SYNC, lcd_pclk clocks", sync_clocks, 50);
    reg_read(REG_STATUS, status);
    expect_equal("STATUS.HOST_ERR with the new timing", status[STATUS_HOST_ERR], 0);
    expect_equal("STATUS.UNDERRUN with the new timing", status[STATUS_UNDERRUN], 0);
    note($sformatf("line %0d and hsync %0d lcd_pclk clocks after the enable", line_clocks, sync_clocks));
    while (frame_starts < first + 2)
      @(negedge lcd_pclk);
    expect_equal("frame after the accepted V_TOTAL, lcd_pclk clocks", frame_clocks, LOCK_V_TOTAL * LOCK_H_TOTAL);
    expect_equal("vsync start after the accepted V_SYNC, lcd_pclk clocks from the first lcd_de of the frame",
                 vsync_offset, 481 * LOCK_H_TOTAL);
    expect_equal("vsync after the accepted V_SYNC, lcd_pclk clocks", vsync_clocks, LOCK_H_TOTAL);
    note($sformatf("frame %0d lcd_pclk clocks, vsync %0d clocks from %0d clocks into the frame", frame_clocks,
                   vsync_clocks, vsync_offset));
    display_off();

    // Disables near a line end, each followed at once by a timing write.
    // The last SCLK edge of a CTRL write follows its call by a fixed time,
    // and the write takes effect within WRITE_CYCLES of that edge, so a
    // disable at h 992 lands ahead of the last 4 pixel clocks and the others
    // from h 996 on in or just after them.
    host.random_gaps = 0;
    called = $realtime;
    reg_write(REG_IRQ_ENABLE, 1 << IRQ_HOST_ERR);
    write_lead = last_sclk_rise - called;
    window_trial(LOCK_H_TOTAL - 8, LOCK_V_TOTAL + 1, 1);
    for (int i = 0; i < 4; i++)
      window_trial(LOCK_H_TOTAL - 4 + 2 * i * core_period / PIX_PERIOD, LOCK_V_TOTAL + 2 + i, 0);
    note($sformatf("%0d disables near a line end, %0d of them sending the next line", window_trials, next_lines));
    expect_true("a disable in the last 4 pixel clocks let the next line out, so a write met the lock of two lines",
                next_lines > 0);

    reg_read(REG_STATUS, status);
    expect_equal("STATUS.HOST_ERR after the disables near a line end", status[STATUS_HOST_ERR], 0);
    expect_equal("STATUS.UNDERRUN after the disables near a line end", status[STATUS_UNDERRUN], 0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  bit run_started  = 0;
  bit run_finished = 0;

  initial begin
    wait (run_started);
    if (test_name == "memories") begin
      run_memories();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "line_cycles") begin
      run_line_cycles();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bist_fault") begin
      run_bist_fault();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "clock_stop") begin
      run_clock_stop();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "engine_reset") begin
      run_engine_reset();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_token") begin
      run_reset_token();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "timing_lock") begin
      run_timing_lock();
      run_finished = 1;
    end
  end

  initial begin
    realtime period_ns;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "memories";
    if (test_name == "engine_reset")
      watchdog_us = 12000.0;
    if (test_name == "timing_lock")
      watchdog_us = 20000.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period = period_ns;
      spec_period = period_ns;
    end
    // rst_n falls before the first clock edge, so that the reset
    // synchronizers take it from a random start state too
    rst_n = 0;
    #1;
    void'($urandom(seed));
    core_phase = real'($urandom_range(0, 9708)) / 9708.0 * core_period;
    pix_phase = real'($urandom_range(0, 30030)) / 1000.0;
    clocks_ready = 1;
    note($sformatf("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period));

    if (!(test_name inside {"memories", "line_cycles", "bist_fault", "clock_stop", "engine_reset", "reset_token",
                            "timing_lock"}))
      fail($sformatf("unknown run %s", test_name));
    else begin
      run_started = 1;
      wait (run_finished);
    end

    note($sformatf("%0d checks, %0d SPI transfers", checks, host.transfers));
    if (checks == 0)
      fail("run checked nothing");
    if (failures > 0) begin
      $display("BENCH FAIL %0d failures in run %s", failures, test_name);
      $error("run %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

// ============================================================================
// Stuck read bits, bound into the macro models of the kit
// ============================================================================

// Each binding reaches its macro by the module name, so the same bench runs
// on the RTL and on a flattened netlist, whose instance names are escaped.
module adak_dle_stuck_list ();
  int here;
  initial here = adak_dle_access_tb.macro_flag($sformatf("%m"));
  for (genvar b = 0; b < 32; b++) begin : g_bit
    always @(adak_dle_access_tb.stuck_changes)
      if (adak_dle_access_tb.stuck_at(here, "A", b))
        force RM_IHPSG13_1P_1024x32_c2_bm_bist.A_DOUT[b] = adak_dle_access_tb.stuck_value;
      else
        release RM_IHPSG13_1P_1024x32_c2_bm_bist.A_DOUT[b];
  end
endmodule

module adak_dle_stuck_bitmap ();
  int here;
  initial here = adak_dle_access_tb.macro_flag($sformatf("%m"));
  for (genvar b = 0; b < 64; b++) begin : g_bit
    always @(adak_dle_access_tb.stuck_changes)
      if (adak_dle_access_tb.stuck_at(here, "A", b))
        force RM_IHPSG13_1P_1024x64_c2_bm_bist.A_DOUT[b] = adak_dle_access_tb.stuck_value;
      else
        release RM_IHPSG13_1P_1024x64_c2_bm_bist.A_DOUT[b];
  end
endmodule

module adak_dle_stuck_line_buffer ();
  int here;
  initial here = adak_dle_access_tb.macro_flag($sformatf("%m"));
  for (genvar b = 0; b < 32; b++) begin : g_bit
    always @(adak_dle_access_tb.stuck_changes)
      if (adak_dle_access_tb.stuck_at(here, "A", b))
        force RM_IHPSG13_2P_256x32_c2_bm_bist.A_DOUT[b] = adak_dle_access_tb.stuck_value;
      else
        release RM_IHPSG13_2P_256x32_c2_bm_bist.A_DOUT[b];
    always @(adak_dle_access_tb.stuck_changes)
      if (adak_dle_access_tb.stuck_at(here, "B", b))
        force RM_IHPSG13_2P_256x32_c2_bm_bist.B_DOUT[b] = adak_dle_access_tb.stuck_value;
      else
        release RM_IHPSG13_2P_256x32_c2_bm_bist.B_DOUT[b];
  end
endmodule

bind RM_IHPSG13_1P_1024x32_c2_bm_bist adak_dle_stuck_list        u_stuck ();
bind RM_IHPSG13_1P_1024x64_c2_bm_bist adak_dle_stuck_bitmap      u_stuck ();
bind RM_IHPSG13_2P_256x32_c2_bm_bist  adak_dle_stuck_line_buffer u_stuck ();
