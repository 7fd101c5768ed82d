// ============================================================================
// adak_dle_tb.sv  Self-checking top-level testbench of adak_dle
// ============================================================================

`timescale 1ns/1ps

module adak_dle_tb;

  import dle_model_pkg::*;
  import dle_lists_pkg::*;
  import dle_check_pkg::*;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic       clk_core  = 0;
  logic       clk_pix   = 0;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire  [3:0] spi_io;
  logic       rst_n     = 0;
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

  dle_panel_monitor monitor (
    .lcd_pclk  (lcd_pclk),
    .lcd_r     (lcd_r),
    .lcd_g     (lcd_g),
    .lcd_b     (lcd_b),
    .lcd_hsync (lcd_hsync),
    .lcd_vsync (lcd_vsync),
    .lcd_de    (lcd_de)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam realtime CORE_PERIOD  = 9.708;
  localparam realtime PIX_PERIOD   = 30.03;
  localparam realtime SPI_PERIOD   = 33.33;
  localparam realtime SCAN_PERIOD  = 40.0;
  localparam realtime RESET_MIN_NS = 20.0;
  localparam realtime SELECT_MIN_NS = 33.4;

  localparam int LINE_DEADLINE = 3260;
  localparam int CHECK_LINES   = 8;
  localparam int FRAME_LINES   = 483;
  localparam int SHORT_LINE    = 803;

  string     test_name;
  int        seed;
  realtime   core_period  = CORE_PERIOD;
  realtime   watchdog_us  = 60000.0;
  bit        core_running = 1;
  bit        clocks_ready = 0;
  realtime   core_phase;
  realtime   pix_phase;

  dle_model  model  = new();
  dle_timing timing = new();
  bit [31:0] ctrl_value;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Phases are drawn after the seed is set, so each seed gives its own
  initial begin
    wait (clocks_ready);
    #(core_phase);
    forever begin
      if (!core_running)
        wait (core_running);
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
  // Interface and deadline properties
  // ==========================================================================

  // The properties follow the temporal style of Sugar 2.0 Formal
  // Specification Language, slides "The Temporal Layer" and "Properties"
  // (suffix implication over Boolean atoms), kept within the simple subset
  // with the built-ins rose, fell and prev as listed in Porting of IBM Tools
  // to Support Accellera-Standard Version of PSL, section 2. The counters
  // below are auxiliary state of the modeling layer (Sugar 2.0 slides,
  // "Structure of Sugar").

  bit watch_bus      = 0;
  bit watch_panel    = 0;
  bit watch_deadline = 0;
  bit watch_reset    = 0;

  int de_run;
  int hsync_gap;
  bit hsync_seen;
  bit hsync_polarity;
  bit hsync_was_on;
  int line_total;

  wire hsync_on   = (lcd_hsync == hsync_polarity);
  wire hsync_rise = hsync_on && !hsync_was_on;

  // The panel pins are sampled half a pixel clock after their launch edge.
  // The settings are copied each clock, since a property cannot read an
  // object.
  always @(negedge lcd_pclk) begin
    hsync_polarity <= timing.hsync_pol;
    line_total <= timing.h_total;
    de_run <= lcd_de ? de_run + 1 : 0;
    hsync_was_on <= hsync_on;
    hsync_gap <= hsync_rise ? 1 : hsync_gap + 1;
    if (!watch_panel)
      hsync_seen <= 0;
    else if (hsync_rise)
      hsync_seen <= 1;
  end

  // No output enable on spi_io while chip select has been high for two clk_core cycles
  a_spi_idle: assert property (@(posedge clk_core) disable iff (!watch_bus)
    (spi_cs_n && $past(spi_cs_n) && $past(spi_cs_n, 2) && !host.drive_enable) |-> (spi_io == 4'hF))
    else fail("spi_io driven while chip select is high");

  // Outside the active area the colour pins are low
  a_blank_colour: assert property (@(negedge lcd_pclk) disable iff (!watch_panel)
    !lcd_de |-> ({lcd_r, lcd_g, lcd_b} == 18'd0))
    else fail("colour pins not low while lcd_de is low");

  // An active line is exactly 800 pixel clocks long
  a_line_width: assert property (@(negedge lcd_pclk) disable iff (!watch_panel)
    $fell(lcd_de) |-> (de_run == ACTIVE_WIDTH))
    else fail($sformatf("lcd_de was high for %0d pixel clocks", de_run));

  // Horizontal sync repeats every H_TOTAL pixel clocks
  a_line_period: assert property (@(negedge lcd_pclk) disable iff (!watch_panel)
    (hsync_rise && hsync_seen) |-> (hsync_gap == line_total))
    else fail($sformatf("horizontal sync period %0d, expected %0d", hsync_gap, line_total));

  // Line deadline: with the underrun interrupt enabled, irq never rises
  a_deadline: assert property (@(posedge clk_core) disable iff (!watch_deadline)
    !irq)
    else fail("irq raised while every line must meet its deadline");

  // No output is unknown once reset has acted
  a_known_outputs: assert property (@(negedge lcd_pclk) disable iff (!watch_reset)
    !$isunknown({lcd_de, lcd_hsync, lcd_vsync, lcd_r, lcd_g, lcd_b, irq}))
    else fail($sformatf("unknown panel or irq output: de %b hsync %b vsync %b rgb %b %b %b irq %b",
                        lcd_de, lcd_hsync, lcd_vsync, lcd_r, lcd_g, lcd_b, irq));

  // While rst_n is low the outputs rest: no drive on spi_io, irq, lcd_de and
  // colour low, syncs high
  a_reset_quiet: assert property (@(negedge clk_pix) disable iff (!watch_reset)
    !rst_n |-> (!lcd_de && {lcd_r, lcd_g, lcd_b} == 18'd0 && lcd_hsync && lcd_vsync && !irq
                && (host.drive_enable || spi_io == 4'hF)))
    else fail($sformatf("outputs active while rst_n is low: de %b hsync %b vsync %b irq %b spi_io %b",
                        lcd_de, lcd_hsync, lcd_vsync, irq, spi_io));

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(int address, bit [31:0] value);
    host.write_word(address, value);
  endtask

  task automatic reg_read(int address, output bit [31:0] value);
    host.read_word(address, value);
  endtask

  task automatic expect_reg(string what, int address, bit [31:0] mask, bit [31:0] expected);
    bit [31:0] value;
    reg_read(address, value);
    expect_equal($sformatf("%s (0x%06h)", what, address), value & mask, expected & mask);
  endtask

  task automatic set_ctrl(bit [31:0] value);
    ctrl_value = value;
    reg_write(REG_CTRL, value);
  endtask

  task automatic read_status(output bit [31:0] value);
    reg_read(REG_STATUS, value);
  endtask

  task automatic clear_status();
    reg_write(REG_STATUS, 32'h3);
  endtask

  // ==========================================================================
  // Memory loading
  // ==========================================================================

  function automatic int list_length();
    for (int i = 0; i < LIST_WORDS; i++)
      if (model.list[i] == cmd_display())
        return i + 1;
    return LIST_WORDS;
  endfunction

  task automatic load_list(int first, int count);
    bit [31:0] burst[$];
    int index;
    index = first;
    while (index < first + count) begin
      burst = {};
      for (int i = 0; i < 256 && index < first + count; i++) begin
        burst.push_back(model.list[index]);
        index++;
      end
      host.write(ADDR_LIST + 4 * (index - burst.size()), burst);
    end
  endtask

  task automatic load_bitmap(int first_word, int count);
    bit [31:0] burst[$];
    int index;
    index = first_word;
    while (index < first_word + count) begin
      burst = {};
      for (int i = 0; i < 256 && index < first_word + count; i++) begin
        burst.push_back(model.read_bitmap_word(index));
        index++;
      end
      host.write(ADDR_BITMAP + 4 * (index - burst.size()), burst);
    end
  endtask

  task automatic check_list(int first, int count);
    bit [31:0] data[$];
    host.read(ADDR_LIST + 4 * first, count, data);
    foreach (data[i])
      expect_equal($sformatf("list word %0d", first + i), data[i], model.list[first + i]);
  endtask

  task automatic check_bitmap(int first_word, int count);
    bit [31:0] data[$];
    host.read(ADDR_BITMAP + 4 * first_word, count, data);
    foreach (data[i])
      expect_equal($sformatf("bitmap word %0d", first_word + i), data[i], model.read_bitmap_word(first_word + i));
  endtask

  // ==========================================================================
  // Reset and bring-up
  // ==========================================================================

  // An ignored transfer drives nothing, so a read then returns all ones from
  // the pull-ups
  task automatic wake(int attempts);
    bit [31:0] data[$];
    for (int i = 0; i < attempts; i++) begin
      host.read_quiet(REG_ID, 1, data);
      if (data[0] == ID_VALUE)
        return;
      if (data[0] != 32'hFFFFFFFF)
        fail($sformatf("ID read %0d after reset returned 0x%08h", i, data[0]));
    end
    fail($sformatf("ID not read in %0d transfers after reset", attempts));
  endtask

  function automatic void reset_timing();
    timing.h_total = 1056;
    timing.hsync_start = 840;
    timing.hsync_end = 968;
    timing.v_total = 525;
    timing.vsync_start = 493;
    timing.vsync_end = 496;
    timing.hsync_pol = 0;
    timing.vsync_pol = 0;
  endfunction

  task automatic assert_reset();
    watch_bus = 0;
    watch_panel = 0;
    monitor.off();
    rst_n = 0;
    ctrl_value = 0;
    reset_timing();
  endtask

  task automatic pulse_reset(realtime low_ns);
    assert_reset();
    #(low_ns);
    rst_n = 1;
  endtask

  // From a random start state a synchronized reset can start low, and the
  // flops behind a closed clock gate then see no reset edge. A first short
  // pulse lets every synchronizer release, so the second one reaches them
  // all. Chip select is low when rst_n falls, for the same reason. The first
  // transfer, three core cycles after the release, must be accepted.
  task automatic bring_up();
    assert_reset();
    #(RESET_MIN_NS);
    rst_n = 1;
    #(10 * CORE_PERIOD + 4 * PIX_PERIOD);
    fork
      host.select_pulse(SELECT_MIN_NS);
      begin
        #(1.0);
        assert_reset();
      end
    join
    #(50.0 + real'($urandom_range(0, 33000)) / 1000.0);
    rst_n = 1;
    watch_reset = 1;
    #(3 * CORE_PERIOD);
    wake(1);
    watch_bus = 1;
  endtask

  // ==========================================================================
  // Display control
  // ==========================================================================

  task automatic set_timing(int h_total, int v_total, bit hsync_pol, bit vsync_pol);
    timing.h_total = h_total;
    timing.hsync_start = (h_total >= 1056) ? 840 : 801;
    timing.hsync_end = (h_total >= 1056) ? 968 : h_total;
    timing.v_total = v_total;
    timing.vsync_start = (v_total >= 525) ? 493 : 481;
    timing.vsync_end = (v_total >= 525) ? 496 : v_total;
    timing.hsync_pol = hsync_pol;
    timing.vsync_pol = vsync_pol;
    reg_write(REG_H_TOTAL, timing.h_total);
    reg_write(REG_H_SYNC, (timing.hsync_end << 16) | timing.hsync_start);
    reg_write(REG_V_TOTAL, timing.v_total);
    reg_write(REG_V_SYNC, (timing.vsync_end << 16) | timing.vsync_start);
  endtask

  function automatic bit [31:0] polarity_bits();
    return (32'(timing.hsync_pol) << CTRL_HSYNC_POL) | (32'(timing.vsync_pol) << CTRL_VSYNC_POL);
  endfunction

  task automatic display_on();
    monitor.model_changed(0);
    monitor.expect_first_line();
    watch_panel = 1;
    set_ctrl(polarity_bits() | (1 << CTRL_DISPLAY_EN));
  endtask

  task automatic display_off();
    bit [31:0] status;
    monitor.off();
    watch_panel = 0;
    set_ctrl(polarity_bits());
    for (int i = 0; i < 20; i++) begin
      read_status(status);
      if (!status[STATUS_DISPLAY_ACTIVE])
        return;
      #(4000.0);
    end
    fail("DISPLAY_ACTIVE still set 80 us after the display was disabled");
  endtask

  task automatic expect_clean_lines(string what, int lines);
    expect_true($sformatf("%s: %0d lines checked, at least %0d expected", what, monitor.lines_checked, lines),
                monitor.lines_checked >= lines);
    expect_true($sformatf("%s: %0d lines shown as underrun", what, monitor.underrun_lines),
                monitor.underrun_lines == 0);
  endtask

  task automatic mid_line_delay();
    #(real'($urandom_range(1000, 31000)));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Reference workload
  // --------------------------------------------------------------------------

  bit stream_run  = 0;
  bit stream_done = 1;
  int stream_next = 0;
  int stream_pass = 0;
  int stream_last = 0;

  // Host bitmap writes at the full SPI rate into the half of bitmap memory
  // that the workload does not draw from
  task automatic stream_bitmaps();
    bit [31:0] burst[$];
    stream_done = 0;
    while (stream_run) begin
      burst = {};
      for (int i = 0; i < 128; i++) begin
        burst.push_back(dle_lists::stream_word(stream_next + i, stream_pass));
        model.write_bitmap_word(STREAM_FIRST_WORD + stream_next + i, burst[i]);
      end
      host.write(ADDR_BITMAP + 4 * (STREAM_FIRST_WORD + stream_next), burst);
      stream_last = stream_next;
      stream_next += 128;
      if (stream_next >= STREAM_WORDS) begin
        stream_next = 0;
        stream_pass++;
      end
    end
    stream_done = 1;
  endtask

  task automatic run_workload();
    bit [31:0] value;
    bit [31:0] status;
    int cycles;
    int busiest_groups;
    int lines;

    bring_up();
    dle_lists::build_workload(model);
    reg_write(REG_IRQ_ENABLE, 1 << IRQ_UNDERRUN);
    reg_write(REG_CLEAR_COLOR, model.clear_color);
    load_bitmap(0, GLYPH_COUNT * GLYPH_BYTES / 4);
    load_list(0, LIST_WORDS);
    check_list(LIST_WORDS - 8, 8);
    check_bitmap(0, 8);

    lines = 2 * WORKLOAD_LINE;
    reg_write(REG_LINE_CYCLES, 0);
    clear_status();
    watch_deadline = 1;
    display_on();
    $display("FIGURE workload_start_ns %0d", longint'($realtime));

    stream_run = 1;
    fork
      stream_bitmaps();
    join_none
    monitor.wait_lines(lines);
    stream_run = 0;
    wait (stream_done);

    reg_read(REG_LINE_CYCLES, value);
    cycles = int'(value[27:16]);
    $display("FIGURE line_cycles %0d", cycles);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));

    model.render_line(WORKLOAD_LINE);
    busiest_groups = model.groups;
    note($sformatf("busiest line %0d: %0d writes (%0d antialiased, %0d texels), %0d groups, %0d words",
                   WORKLOAD_LINE, model.writes, model.writes_smooth, model.writes_texel, busiest_groups,
                   model.words_fetched));
    expect_true($sformatf("line_cycles %0d within the deadline of %0d", cycles, LINE_DEADLINE),
                cycles <= LINE_DEADLINE);
    expect_true($sformatf("line_cycles %0d covers the %0d groups of the busiest line", cycles, busiest_groups),
                cycles >= busiest_groups);

    read_status(status);
    expect_equal("STATUS.UNDERRUN after the workload", status[STATUS_UNDERRUN], 0);
    expect_equal("STATUS.HOST_ERR after the workload", status[STATUS_HOST_ERR], 0);
    watch_deadline = 0;
    expect_clean_lines("workload", lines);
    check_bitmap(STREAM_FIRST_WORD + stream_last, 128);
    check_bitmap(0, GLYPH_COUNT * GLYPH_BYTES / 4);
    display_off();
  endtask

  // --------------------------------------------------------------------------
  // Random lists
  // --------------------------------------------------------------------------

  // Keeps a random list well inside the line deadline on every checked line
  function automatic bit within_budget(int rows);
    for (int y = 0; y < rows; y++) begin
      model.render_line(y);
      if (model.words_fetched + 3 * model.groups > 2800)
        return 0;
    end
    return 1;
  endfunction

  // Budget with line setup
  function automatic bit within_line_budget(int rows);
    for (int y = 0; y < rows; y++) begin
      model.render_line(y);
      if (model.words_fetched + 3 * model.groups + 20 * model.primitives_hit > 2800)
        return 0;
    end
    return 1;
  endfunction

  bit list_traffic_run  = 0;
  bit list_traffic_done = 1;

  // Host writes of the list with its own values, and reads of it, at the
  // full SPI rate while the engine replays it
  task automatic list_traffic(int words);
    bit [31:0] burst[$];
    bit [31:0] data[$];
    int first;
    list_traffic_done = 0;
    first = 0;
    while (list_traffic_run) begin
      burst = {};
      for (int i = 0; i < 32 && first + i < words; i++)
        burst.push_back(model.list[first + i]);
      host.write(ADDR_LIST + 4 * first, burst);
      host.read(ADDR_LIST + 4 * first, (words - first < 8) ? words - first : 8, data);
      foreach (data[i])
        expect_equal($sformatf("list word %0d read during a replay", first + i), data[i], model.list[first + i]);
      first = (first + 32 < words) ? first + 32 : 0;
    end
    list_traffic_done = 1;
  endtask

  task automatic show_list(string what, bit with_traffic = 0);
    bit [31:0] status;
    reg_write(REG_CLEAR_COLOR, model.clear_color);
    load_list(0, list_length());
    clear_status();
    display_on();
    if (with_traffic) begin
      list_traffic_run = 1;
      fork
        list_traffic(list_length());
      join_none
    end
    monitor.wait_lines(CHECK_LINES);
    list_traffic_run = 0;
    wait (list_traffic_done);
    display_off();
    read_status(status);
    expect_equal($sformatf("STATUS.UNDERRUN after %s", what), status[STATUS_UNDERRUN], 0);
  endtask

  // A list read returns in cycle t+2 of its request, and a group sent to the
  // lanes in cycle t is written in cycle t+9 (Adak-DLE Specification,
  // sections 2 and 3), so a line whose last vertex is word k takes at least
  // k+12 cycles. The bound in section 5.2 of that document gives at most
  // F+P+G: the words up to DISPLAY, 25 cycles of pipeline and one per group.
  task automatic check_short_line();
    bit [31:0] value;
    int low;
    int high;
    foreach (model.list[i])
      model.list[i] = cmd_display();
    model.list[0] = cmd_begin(PRIM_RECTS);
    model.list[1] = vertex(16 * 4 + 3, 0);
    model.list[2] = vertex(16 * 8 - 5, 16 * ACTIVE_HEIGHT);
    low = 2 + 12;
    high = 4 + 25 + 1;
    reg_write(REG_CLEAR_COLOR, model.clear_color);
    load_list(0, 4);
    display_on();
    monitor.wait_lines(2);
    reg_write(REG_LINE_CYCLES, 0);
    monitor.wait_lines(3);
    reg_read(REG_LINE_CYCLES, value);
    note($sformatf("one rectangle of one group: LINE_CYCLES 0x%08h", value));
    expect_true($sformatf("LINE_CYCLES.LAST %0d of a one-group line at least %0d", value[11:0], low),
                value[11:0] >= low);
    expect_true($sformatf("LINE_CYCLES.LAST %0d of a one-group line at most %0d", value[11:0], high),
                value[11:0] <= high);
    expect_true($sformatf("LINE_CYCLES.MAX %0d of one-group lines from %0d to %0d", value[27:16], low, high),
                value[27:16] >= low && value[27:16] <= high);
    display_off();
  endtask

  task automatic run_directed();
    int lines;
    for (int pass = 0; pass < 2; pass++) begin
      lines = 90;
      for (int attempt = 0; attempt < 20; attempt++) begin
        void'(dle_lists::build_lines(model, CHECK_LINES, lines));
        if (within_line_budget(CHECK_LINES))
          break;
        lines = lines * 3 / 4;
      end
      note($sformatf("line list %0d: %0d lines", pass, lines));
      show_list($sformatf("line list %0d", pass));
    end
    for (int pass = 0; pass < 2; pass++) begin
      void'(dle_lists::build_paint_churn(model, CHECK_LINES, 17 + 3 * pass));
      show_list($sformatf("paint list %0d", pass), pass == 1);
    end
    check_short_line();
    expect_clean_lines("directed lists", 7 * CHECK_LINES);
  endtask

  task automatic run_render();
    int drawn;
    int words;
    bit [31:0] status;

    bring_up();
    dle_lists::randomize_bitmap(model);
    load_bitmap(0, BITMAP_BYTES / 4);
    check_bitmap(BITMAP_BYTES / 4 - 4, 4);

    for (int pass = 0; pass < 3; pass++) begin
      words = (pass == 2) ? LIST_WORDS : 200 + 100 * pass;
      drawn = (pass == 2) ? 160 : words;
      for (int attempt = 0; attempt < 20; attempt++) begin
        dle_lists::build_random(model, CHECK_LINES, words, drawn);
        if (within_budget(CHECK_LINES))
          break;
        drawn = drawn * 3 / 4;
      end
      note($sformatf("random list %0d: %0d words, %0d drawn", pass, words, drawn));
      reg_write(REG_CLEAR_COLOR, model.clear_color);
      load_list(0, words);
      clear_status();
      display_on();
      monitor.wait_lines(CHECK_LINES);
      display_off();
      read_status(status);
      expect_equal($sformatf("STATUS.UNDERRUN after random list %0d", pass), status[STATUS_UNDERRUN], 0);
    end
    expect_clean_lines("random lists", 3 * CHECK_LINES);
    run_directed();
  endtask

  // --------------------------------------------------------------------------
  // Frames (DR-2, DR-3)
  // --------------------------------------------------------------------------

  // The engine starts line 0 at the token of line V_TOTAL-2, so STATUS.LINE
  // reads 0 during the last line of every frame
  task automatic check_frame_start();
    bit [31:0] status;
    while (!(monitor.is_locked() && monitor.v == timing.v_total - 1 && monitor.h > 10))
      @(negedge lcd_pclk);
    read_status(status);
    expect_equal($sformatf("STATUS.LINE in the last line of frame %0d", monitor.frames), status[24:16], 0);
  endtask

  task automatic run_frames();
    bit [31:0] status;

    bring_up();

    // stencil against zero on the first frame after enable
    dle_lists::build_stencil_check(model, seed);
    model.clear_color = 24'($urandom);
    reg_write(REG_CLEAR_COLOR, model.clear_color);
    load_list(0, list_length());
    set_timing(SHORT_LINE, FRAME_LINES, 0, 0);
    display_on();
    check_frame_start();
    monitor.wait_lines(CHECK_LINES);
    expect_equal("frames completed", monitor.frames, 1);

    // again with the other polarity and the reset line length
    display_off();
    dle_lists::build_banded(model, CHECK_LINES, seed);
    load_list(0, list_length());
    set_timing(1056, FRAME_LINES + 2, 1, 1);
    display_on();
    monitor.wait_lines(CHECK_LINES);

    read_status(status);
    expect_equal("STATUS.UNDERRUN after the frames", status[STATUS_UNDERRUN], 0);
    expect_clean_lines("frames", ACTIVE_HEIGHT + 2 * CHECK_LINES);
    display_off();
  endtask

  // --------------------------------------------------------------------------
  // Underrun (SR-1, DR-3)
  // --------------------------------------------------------------------------

  task automatic run_underrun();
    bit [31:0] value;
    bit [31:0] status;
    int cycles;
    int checked_before;

    bring_up();
    reg_write(REG_IRQ_ENABLE, 1 << IRQ_UNDERRUN);

    // 900 misses ahead of 10 full-width rectangles fit the bound
    dle_lists::build_late_rects(model, 900, 10, 1);
    load_list(0, list_length());
    reg_write(REG_LINE_CYCLES, 0);
    clear_status();
    watch_deadline = 1;
    display_on();
    monitor.wait_lines(CHECK_LINES);
    watch_deadline = 0;
    reg_read(REG_LINE_CYCLES, value);
    cycles = int'(value[27:16]);
    $display("FIGURE late_rects_cycles %0d", cycles);
    expect_true($sformatf("900 misses and 10 rectangles take %0d cycles", cycles), cycles <= LINE_DEADLINE);
    expect_true($sformatf("line_cycles %0d counts the 900 fetched misses", cycles), cycles >= 900 + 10 * 200);
    expect_clean_lines("misses and 10 rectangles", CHECK_LINES);

    // 900 misses ahead of 15 rectangles break the bound and underrun
    display_off();
    dle_lists::build_late_rects(model, 900, 15, 2);
    load_list(0, list_length());
    clear_status();
    monitor.allow_underrun = 1;
    display_on();
    monitor.wait_lines(CHECK_LINES);
    read_status(status);
    note($sformatf("900 misses and 15 rectangles: %0d of %0d lines underran, the first at line %0d",
                   monitor.underrun_lines, CHECK_LINES, monitor.first_underrun));
    expect_true("the overloaded list underruns", monitor.underrun_lines > 0);
    expect_equal("STATUS.UNDERRUN after underrun lines", status[STATUS_UNDERRUN], 1);
    expect_equal("irq with UNDERRUN enabled", irq, 1);

    // a light list replaces it while the display runs
    dle_lists::build_banded(model, 2 * CHECK_LINES, 3);
    load_list(0, list_length());
    monitor.allow_underrun = 0;
    monitor.model_changed(3);
    monitor.wait_lines(3);
    clear_status();
    expect_equal("irq after UNDERRUN is cleared", irq, 0);
    checked_before = monitor.lines_checked;
    watch_deadline = 1;
    monitor.wait_lines(CHECK_LINES);
    watch_deadline = 0;
    read_status(status);
    expect_equal("STATUS.UNDERRUN after recovery", status[STATUS_UNDERRUN], 0);
    expect_true("lines after the underrun match the model", monitor.lines_checked - checked_before >= CHECK_LINES);
    display_off();
  endtask

  // --------------------------------------------------------------------------
  // Chip select reset (DR-1, SR-3)
  // --------------------------------------------------------------------------

  task automatic run_spi_resets();
    bit [31:0] data[$];
    bit [31:0] status;
    int base;

    bring_up();
    for (int i = 0; i < 64; i++)
      model.list[i] = 32'($urandom);
    load_list(0, 64);
    check_list(0, 64);

    // a partial word is discarded
    model.list[10] = 32'hA5A5_0010;
    host.write_cut(ADDR_LIST + 4 * 10, {model.list[10], 32'h5A5A_0011}, 8 + 8 + 5);
    check_list(8, 6);

    // chip select 0.5 ns after the final rising edge, then the shortest
    // high time before the next transfer
    host.select_high = SELECT_MIN_NS;
    for (int i = 0; i < 12; i++) begin
      base = 16 + i;
      model.list[base] = 32'($urandom);
      host.write_cs_early(ADDR_LIST + 4 * base, {model.list[base]}, 0.5);
      model.write_bitmap_word(i, 32'($urandom));
      host.write_cs_early(ADDR_BITMAP + 4 * i, {model.read_bitmap_word(i)}, 0.5);
      model.clear_color = 24'($urandom);
      host.write_cs_early(REG_CLEAR_COLOR, {32'(model.clear_color)}, 0.5);
      host.read_cs_early(REG_CLEAR_COLOR, 1, 0.5, data);
      expect_equal($sformatf("CLEAR_COLOR read with early chip select %0d", i), data[0], model.clear_color);
    end
    check_list(0, 64);
    check_bitmap(0, 12);

    // back-to-back single-word writes and reads: nothing lost or replayed
    for (int i = 0; i < 16; i++) begin
      model.list[32 + i] = {16'hC0DE, 16'(i)};
      host.write_cs_early(ADDR_LIST + 4 * (32 + i), {model.list[32 + i]}, 0.5);
    end
    check_list(0, 64);
    for (int i = 0; i < 8; i++) begin
      host.read_cs_early(ADDR_LIST + 4 * (32 + i), 2, 0.5, data);
      expect_equal("list word read with early chip select", data[0], model.list[32 + i]);
      expect_equal("next list word read with early chip select", data[1], model.list[33 + i]);
      model.list[40 + i] = ~model.list[40 + i];
      host.write_cs_early(ADDR_LIST + 4 * (40 + i), {model.list[40 + i]}, 0.5);
    end
    check_list(0, 64);

    // transfers cut in every phase, each followed at once by a full one
    for (int cut = 1; cut < 26; cut++) begin
      model.list[48 + cut % 16] = 32'($urandom);
      host.read_cut(ADDR_LIST, 2, cut, data);
      host.write_cut(ADDR_LIST + 4 * (48 + cut % 16), {32'hDEAD_0000 | cut, 32'hBEEF_0000 | cut}, cut % 8);
      host.write_word(ADDR_LIST + 4 * (48 + cut % 16), model.list[48 + cut % 16]);
    end
    check_list(0, 64);
    host.select_high = 40.0;

    // unknown commands, address bits 1:0, unmapped space
    host.command_only(8'h5A, ADDR_LIST + 4 * 3, {32'h1234_5678});
    host.command_only(8'h03, ADDR_LIST + 4 * 4, {32'h1234_5678});
    model.list[5] = 32'h0BAD_F00D;
    host.write_word(ADDR_LIST + 4 * 5 + 3, model.list[5]);
    check_list(0, 8);
    host.write_word(32'h030000, 32'hFFFF_FFFF);
    expect_reg("unmapped address", 32'h030000, 32'hFFFF_FFFF, 0);
    expect_reg("unmapped address below the bitmap", 32'h008000, 32'hFFFF_FFFF, 0);
    read_status(status);
    expect_equal("STATUS.HOST_ERR after chip select resets", status[STATUS_HOST_ERR], 0);
  endtask

  // --------------------------------------------------------------------------
  // rst_n alone (DR-5, DR-10)
  // --------------------------------------------------------------------------

  task automatic run_resets();
    bit [31:0] burst[$];
    bit [31:0] data[$];
    int reset_word;
    int landed;
    int corrupt;

    bring_up();
    dle_lists::build_banded(model, CHECK_LINES, seed);
    load_list(0, list_length());
    for (int i = 0; i < 96; i++)
      model.write_bitmap_word(i, 32'h0F0F_0000 | i);
    load_bitmap(0, 96);
    display_on();
    monitor.wait_lines(2);

    // rst_n in mid-burst with the display running, where the data that
    // follows looks like WRITE commands to CTRL and CLEAR_COLOR
    for (int i = 0; i < 96; i++)
      burst.push_back((i % 2 == 0) ? 32'h0202_0010 : 32'h0202_0004);
    reset_word = 12 + $urandom_range(0, 7);
    fork
      host.write(ADDR_BITMAP, burst);
      begin
        #(21.0 + (8 + 8 * reset_word) * SPI_PERIOD + real'($urandom_range(0, 33330)) / 1000.0);
        pulse_reset(RESET_MIN_NS);
      end
    join
    #(3 * CORE_PERIOD);
    wake(1);
    watch_bus = 1;
    landed = 0;
    corrupt = 0;
    host.read(ADDR_BITMAP, 96, data);
    foreach (data[i]) begin
      if (data[i] == burst[i])
        landed = i + 1;
      else if (data[i] != model.read_bitmap_word(i)) begin
        corrupt++;
        expect_true($sformatf("bitmap word %0d after rst_n at word %0d: 0x%08h", i, reset_word, data[i]),
                    i >= reset_word - 2 && i <= reset_word + 1);
      end
    end
    note($sformatf("rst_n at word %0d of the burst: %0d words landed, %0d corrupt", reset_word, landed, corrupt));
    expect_true("no word after the reset landed", landed <= reset_word + 1);
    expect_true("at most one word corrupted by the reset", corrupt <= 1);
    expect_reg("CTRL after rst_n in mid-burst", REG_CTRL, 32'hFFFF_FFFF, 0);
    expect_reg("CLEAR_COLOR after rst_n in mid-burst", REG_CLEAR_COLOR, 32'hFFFF_FFFF, 0);
    foreach (data[i])
      model.write_bitmap_word(i, data[i]);

    // a read that starts with the release of rst_n
    for (int i = 0; i < 4; i++) begin
      assert_reset();
      #(RESET_MIN_NS);
      host.random_gaps = 0;
      fork
        begin
          #(real'(i) * 2.5);
          rst_n = 1;
        end
        host.read_quiet(REG_ID, 1, data);
      join
      host.random_gaps = 1;
      expect_true($sformatf("ID read at the release of rst_n gave 0x%08h", data[0]),
                  data[0] == ID_VALUE || data[0] == 32'hFFFFFFFF);
      wake(1);
    end

    // DR-10: transfers while clk_core is stopped are ignored
    core_running = 0;
    #(2 * CORE_PERIOD);
    pulse_reset(RESET_MIN_NS);
    #(200.0);
    host.command_only(8'h02, REG_CLEAR_COLOR, {32'h0012_3456});
    host.read_quiet(REG_ID, 1, data);
    expect_equal("ID read while clk_core is stopped", data[0], 32'hFFFF_FFFF);
    core_running = 1;
    #(3 * CORE_PERIOD);
    wake(1);
    watch_bus = 1;
    expect_reg("CLEAR_COLOR written while clk_core was stopped", REG_CLEAR_COLOR, 32'hFFFF_FFFF, 0);
    model.clear_color = 24'h65_4321;
    reg_write(REG_CLEAR_COLOR, model.clear_color);
    expect_reg("CLEAR_COLOR after clk_core restarted", REG_CLEAR_COLOR, 32'hFFFF_FFFF, model.clear_color);

    // the display comes back with the memories intact
    check_list(0, list_length());
    check_bitmap(0, 96);
    display_on();
    monitor.wait_lines(CHECK_LINES);
    expect_clean_lines("after rst_n", 2 + CHECK_LINES);
    display_off();
  endtask

  // --------------------------------------------------------------------------
  // Engine and scanout resets (DR-8, SR-5)
  // --------------------------------------------------------------------------

  // Clears the reset bits and, in the same burst, writes STATUS (no bit
  // cleared), IRQ_ENABLE and CLEAR_COLOR, so host accesses follow the end of
  // the reset closely
  task automatic release_soft_resets();
    ctrl_value &= ~((1 << CTRL_ENGINE_RESET) | (1 << CTRL_SCANOUT_RESET));
    host.write(REG_CTRL, {ctrl_value, 32'h0, 32'h0, 32'(model.clear_color)});
  endtask

  task automatic run_soft_resets();
    bit [31:0] status;
    int checked_before;
    int clear_lines;
    int index;

    bring_up();
    dle_lists::build_banded(model, 2 * CHECK_LINES, seed);
    load_list(0, list_length());
    display_on();
    monitor.wait_lines(2);

    // engine reset in mid-line: a line whose start is still held at its own
    // token shows the clear colour, and UNDERRUN stays clear
    for (int k = 0; k < 3; k++) begin
      index = 7 + 3 * k;
      model.list[index] = cmd_color_rgb(24'($urandom));
      host.write_word(ADDR_LIST + 4 * index, model.list[index]);
      monitor.model_changed(3);
      monitor.wait_lines(3);
      mid_line_delay();
      monitor.allow_underrun = 1;
      clear_lines = monitor.underrun_lines;
      set_ctrl(ctrl_value | (1 << CTRL_ENGINE_RESET));
      if (k == 2)
        #(70000.0);
      release_soft_resets();
      monitor.wait_lines(3);
      monitor.allow_underrun = 0;
      checked_before = monitor.lines_checked;
      monitor.wait_lines(3);
      read_status(status);
      expect_equal($sformatf("STATUS.UNDERRUN after engine reset %0d", k), status[STATUS_UNDERRUN], 0);
      expect_true("lines after the engine reset match the model", monitor.lines_checked - checked_before >= 3);
      if (k == 2)
        expect_true("a line held over its own token by a long engine reset shows the clear colour",
                    monitor.underrun_lines > clear_lines);
    end
    note($sformatf("%0d lines shown as the clear colour around engine resets", monitor.underrun_lines));
    monitor.underrun_lines = 0;

    // scanout reset in mid-line: the panel blanks and restarts at line 0
    for (int k = 0; k < 3; k++) begin
      mid_line_delay();
      monitor.off();
      watch_panel = 0;
      set_ctrl(ctrl_value | (1 << CTRL_SCANOUT_RESET));
      #(200.0);
      monitor.blank();
      if (k == 2)
        #(40000.0);
      release_soft_resets();
      monitor.expect_first_line();
      watch_panel = 1;
      index = 8 + 3 * k;
      model.list[index] = cmd_color_rgb(24'($urandom));
      host.write_word(ADDR_LIST + 4 * index, model.list[index]);
      monitor.model_changed(0);
      checked_before = monitor.lines_checked;
      monitor.wait_lines(CHECK_LINES);
      read_status(status);
      expect_equal($sformatf("STATUS.UNDERRUN after scanout reset %0d", k), status[STATUS_UNDERRUN], 0);
      expect_true("lines after the scanout reset match the model", monitor.lines_checked - checked_before >= CHECK_LINES);
    end
    expect_true("no underrun after scanout resets", monitor.underrun_lines == 0);
    display_off();
  endtask

  // --------------------------------------------------------------------------
  // Minimum-length resets swept across the crossings
  // --------------------------------------------------------------------------

  task automatic run_reset_sweep();
    bit [31:0] data[$];
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] status;
    realtime offset;
    realtime first_edge;
    int checked_before;

    bring_up();
    for (int i = 0; i < 32; i++)
      model.list[64 + i] = 32'($urandom);
    load_list(64, 32);

    // A write starts across the release of rst_n. Started before the
    // release it is ignored, and with its first edge three core cycles after
    // the release it lands. In between either outcome is allowed.
    for (int k = 0; k < 16; k++) begin
      old_value = model.list[64 + k];
      new_value = ~old_value;
      offset = (k - 5) * CORE_PERIOD / 2.0 + real'($urandom_range(0, 2000)) / 1000.0;
      first_edge = offset + host.select_setup;
      assert_reset();
      #(RESET_MIN_NS);
      host.random_gaps = 0;
      fork
        begin
          if (offset < 0.0)
            #(-offset);
          rst_n = 1;
        end
        begin
          if (offset > 0.0)
            #(offset);
          host.command_only(8'h02, ADDR_LIST + 4 * (64 + k), {new_value});
        end
      join
      host.random_gaps = 1;
      wake(1);
      watch_bus = 1;
      host.read_word(ADDR_LIST + 4 * (64 + k), data[0]);
      if (offset < 0.0)
        expect_equal($sformatf("write started %0.2f ns before the release", -offset), data[0], old_value);
      else if (first_edge >= 3.0 * CORE_PERIOD)
        expect_equal($sformatf("write with its first edge %0.2f ns after the release", first_edge), data[0], new_value);
      else
        expect_true($sformatf("write with its first edge %0.2f ns after the release gave 0x%08h", first_edge, data[0]),
                    data[0] == old_value || data[0] == new_value);
      model.list[64 + k] = data[0];
      model.list[80 + k] = 32'($urandom);
      host.write_word(ADDR_LIST + 4 * (80 + k), model.list[80 + k]);
    end
    check_list(64, 32);

    // both soft resets together at their shortest, released at points a
    // third of a line apart
    dle_lists::build_banded(model, 2 * CHECK_LINES, seed);
    load_list(0, list_length());
    display_on();
    monitor.wait_lines(2);
    for (int k = 0; k < 3; k++) begin
      #(real'(k) * 10570.0 + real'($urandom_range(0, 2000)));
      monitor.off();
      watch_panel = 0;
      set_ctrl(ctrl_value | (1 << CTRL_ENGINE_RESET) | (1 << CTRL_SCANOUT_RESET));
      release_soft_resets();
      monitor.expect_first_line();
      watch_panel = 1;
      checked_before = monitor.lines_checked;
      monitor.wait_lines(CHECK_LINES);
      expect_true("lines after both soft resets match the model", monitor.lines_checked - checked_before >= CHECK_LINES);
      read_status(status);
      expect_equal($sformatf("STATUS.UNDERRUN after soft resets %0d", k), status[STATUS_UNDERRUN], 0);
    end
    expect_clean_lines("soft resets together", 2 + 3 * CHECK_LINES);

    // every reset together: rst_n and chip select at their minimum length
    // while both soft resets are set
    monitor.off();
    watch_panel = 0;
    set_ctrl(ctrl_value | (1 << CTRL_ENGINE_RESET) | (1 << CTRL_SCANOUT_RESET));
    fork
      begin
        #(21.0 + 10.5 * SPI_PERIOD);
        pulse_reset(RESET_MIN_NS);
      end
      begin
        host.select_high = SELECT_MIN_NS;
        host.write_cut(ADDR_LIST + 4 * 100, {32'h1111_2222, 32'h3333_4444}, 11);
        host.select_high = 40.0;
      end
    join
    #(3 * CORE_PERIOD);
    wake(1);
    watch_bus = 1;
    expect_reg("CTRL after every reset together", REG_CTRL, 32'hFFFF_FFFF, 0);
    check_list(0, list_length());
    model.clear_color = 24'h0;
    display_on();
    checked_before = monitor.lines_checked;
    monitor.wait_lines(CHECK_LINES);
    expect_true("lines after every reset together match the model", monitor.lines_checked - checked_before >= CHECK_LINES);
    display_off();
  endtask

  // --------------------------------------------------------------------------
  // Memory BIST (DR-6, DR-7)
  // --------------------------------------------------------------------------

  // March C- makes ten operations on each of 1,024 words, one per core cycle
  // (Adak-DLE Interface Specification, section 9)
  localparam int BIST_MARCH_CYCLES = 10 * 1024;
  localparam int BIST_MAX_CYCLES   = 80000;
  localparam int BIST_MARGIN       = 16;

  realtime irq_rose = 0;

  always @(posedge irq)
    irq_rose = $realtime;

  task automatic run_bist();
    bit [31:0] status;
    bit [31:0] result;
    bit [31:0] value;
    realtime last_busy;
    realtime started;
    real cycles;
    int polls;

    bring_up();
    dle_lists::build_banded(model, 2 * CHECK_LINES, seed);
    load_list(0, list_length());
    reg_write(REG_IRQ_ENABLE, 1 << IRQ_BIST_DONE);
    display_on();
    monitor.wait_lines(2);
    expect_equal("irq before BIST", irq, 0);

    // started in mid-line with the display running, then with it idle
    for (int run = 0; run < 2; run++) begin
      if (run == 0)
        mid_line_delay();
      monitor.off();
      watch_panel = 0;
      reg_write(REG_BIST_CTRL, 1);
      started = $realtime;
      #(200.0);
      monitor.quiet();
      read_status(status);
      last_busy = $realtime;
      expect_equal("STATUS.BIST_BUSY after start", status[STATUS_BIST_BUSY], 1);
      expect_equal("STATUS.BIST_DONE cleared by start", status[STATUS_BIST_DONE], 0);
      expect_equal("STATUS.DISPLAY_ACTIVE during BIST", status[STATUS_DISPLAY_ACTIVE], 0);
      expect_equal("irq during BIST", irq, 0);

      // host access to the memories is refused during BIST
      host.write_word(ADDR_LIST + 4 * 2, 32'h0);
      host.read_word(ADDR_LIST, value);
      expect_equal("list read during BIST", value, 0);
      host.read_word(ADDR_BITMAP, value);
      expect_equal("bitmap read during BIST", value, 0);
      read_status(status);
      expect_equal("STATUS.HOST_ERR after memory access during BIST", status[STATUS_HOST_ERR], 1);
      reg_write(REG_STATUS, 1 << STATUS_HOST_ERR);
      reg_write(REG_BIST_CTRL, 1);

      // a passing march leaves every word at zero, so the restarted display
      // shows the clear colour
      foreach (model.list[i])
        model.list[i] = 32'd0;
      monitor.model_changed(0);
      polls = 0;
      forever begin
        #(20000.0);
        read_status(status);
        polls++;
        if (!status[STATUS_BIST_BUSY] || polls >= 60)
          break;
        last_busy = $realtime;
      end
      expect_equal("STATUS.BIST_BUSY at the end", status[STATUS_BIST_BUSY], 0);
      expect_equal("STATUS.BIST_DONE", status[STATUS_BIST_DONE], 1);
      expect_equal("STATUS.BIST_FAIL", status[STATUS_BIST_FAIL], 0);
      expect_equal("STATUS.UNDERRUN after BIST", status[STATUS_UNDERRUN], 0);
      expect_equal("STATUS.HOST_ERR after BIST", status[STATUS_HOST_ERR], 0);
      reg_read(REG_BIST_RESULT, result);
      expect_equal("BIST_RESULT.DONE", result[16], 1);
      for (int m = 0; m < 11; m++)
        expect_equal($sformatf("BIST_RESULT fail flag of macro %0d", m), result[m], 0);
      note($sformatf("BIST %0d: result 0x%08h after %0d polls, all 11 macros passed", run, result, polls));
      expect_equal("irq with BIST_DONE enabled", irq, 1);

      // run length
      cycles = (irq_rose - started) / core_period;
      note($sformatf("BIST %0d: BIST_DONE %0.1f core cycles after the START write", run, cycles));
      expect_true($sformatf("BIST_DONE %0.1f core cycles after START, at least %0d expected", cycles,
                            BIST_MARCH_CYCLES - BIST_MARGIN),
                  irq_rose > started && cycles >= real'(BIST_MARCH_CYCLES - BIST_MARGIN));
      expect_true($sformatf("BIST_DONE %0.1f core cycles after START, at most %0d allowed", cycles, BIST_MAX_CYCLES),
                  cycles <= real'(BIST_MAX_CYCLES));
      expect_true("panel stayed blank while BIST was busy", monitor.quiet_end == 0 || monitor.quiet_end > last_busy);
      check_list(0, 16);
      if (run == 0) begin
        watch_panel = 1;
        monitor.wait_lines(2);
        display_off();
      end
    end
    reg_write(REG_IRQ_ENABLE, 0);
    expect_equal("irq with BIST_DONE disabled", irq, 0);

    // the memories are written again and the display works
    dle_lists::build_banded(model, 2 * CHECK_LINES, seed + 1);
    load_list(0, list_length());
    display_on();
    monitor.wait_lines(CHECK_LINES);
    expect_clean_lines("around BIST", 4 + CHECK_LINES);
    display_off();
  endtask

  // --------------------------------------------------------------------------
  // Registers (SR-2, DR-9)
  // --------------------------------------------------------------------------

  task automatic run_registers();
    bit [31:0] status;
    bit [31:0] value;
    bit [31:0] data[$];
    int active;

    bring_up();

    // reset values
    expect_reg("ID", REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    expect_reg("CTRL", REG_CTRL, 32'hFFFF_FFFF, 0);
    expect_reg("STATUS", REG_STATUS, 32'hFFFF_FFFF, 0);
    expect_reg("IRQ_ENABLE", REG_IRQ_ENABLE, 32'hFFFF_FFFF, 0);
    expect_reg("CLEAR_COLOR", REG_CLEAR_COLOR, 32'hFFFF_FFFF, 0);
    expect_reg("BIST_CTRL", REG_BIST_CTRL, 32'hFFFF_FFFF, 0);
    expect_reg("BIST_RESULT", REG_BIST_RESULT, 32'hFFFF_FFFF, 0);
    expect_reg("LINE_CYCLES", REG_LINE_CYCLES, 32'hFFFF_FFFF, 0);
    expect_reg("H_TOTAL", REG_H_TOTAL, 32'hFFFF_FFFF, 32'h420);
    expect_reg("H_SYNC", REG_H_SYNC, 32'hFFFF_FFFF, 32'h03C8_0348);
    expect_reg("V_TOTAL", REG_V_TOTAL, 32'hFFFF_FFFF, 32'h20D);
    expect_reg("V_SYNC", REG_V_SYNC, 32'hFFFF_FFFF, 32'h01F0_01ED);
    expect_equal("irq after reset", irq, 0);
    host.read(REG_ID + 32'h30, 52, data);
    foreach (data[i])
      expect_equal($sformatf("unused register offset 0x%02h", 32'h30 + 4 * i), data[i], 0);

    // widths of the writable fields
    reg_write(REG_CLEAR_COLOR, 32'hFF12_3456);
    expect_reg("CLEAR_COLOR", REG_CLEAR_COLOR, 32'hFFFF_FFFF, 32'h0012_3456);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg("IRQ_ENABLE", REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h7);
    expect_equal("irq with nothing pending", irq, 0);
    reg_write(REG_H_TOTAL, 32'hFFFF_FFFF);
    expect_reg("H_TOTAL", REG_H_TOTAL, 32'hFFFF_FFFF, 32'h7FF);
    reg_write(REG_H_SYNC, 32'hFFFF_FFFF);
    expect_reg("H_SYNC", REG_H_SYNC, 32'hFFFF_FFFF, 32'h07FF_07FF);
    reg_write(REG_V_TOTAL, 32'hFFFF_FFFF);
    expect_reg("V_TOTAL", REG_V_TOTAL, 32'hFFFF_FFFF, 32'h3FF);
    reg_write(REG_V_SYNC, 32'hFFFF_FFFF);
    expect_reg("V_SYNC", REG_V_SYNC, 32'hFFFF_FFFF, 32'h03FF_03FF);
    reg_write(REG_ID, 32'h0);
    expect_reg("ID after a write", REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg("STATUS after writing ones", REG_STATUS, 32'hFFFF_FFFF, 0);

    // case 2: timing writes while the display runs are refused
    dle_lists::build_banded(model, 2 * CHECK_LINES, seed);
    model.clear_color = 24'h12_3456;
    load_list(0, list_length());
    set_timing(1056, 525, 0, 1);
    display_on();
    monitor.wait_lines(2);
    reg_write(REG_H_TOTAL, 1055);
    reg_write(REG_V_SYNC, (499 << 16) | 497);
    expect_reg("H_TOTAL after a write while enabled", REG_H_TOTAL, 32'hFFFF_FFFF, 1056);
    expect_reg("V_SYNC after a write while enabled", REG_V_SYNC, 32'hFFFF_FFFF, (496 << 16) | 493);
    read_status(status);
    expect_equal("STATUS.HOST_ERR after a refused timing write", status[STATUS_HOST_ERR], 1);
    expect_equal("STATUS.DISPLAY_ACTIVE while enabled", status[STATUS_DISPLAY_ACTIVE], 1);
    expect_equal("irq with HOST_ERR enabled", irq, 1);
    reg_write(REG_STATUS, 0);
    expect_reg("STATUS.HOST_ERR after writing 0", REG_STATUS, 1 << STATUS_HOST_ERR, 1 << STATUS_HOST_ERR);
    reg_write(REG_STATUS, 1 << STATUS_HOST_ERR);
    expect_reg("STATUS.HOST_ERR after writing 1", REG_STATUS, 1 << STATUS_HOST_ERR, 0);
    expect_equal("irq after HOST_ERR is cleared", irq, 0);

    // HSYNC_POL follows CTRL while the display runs
    monitor.off();
    watch_panel = 0;
    timing.hsync_pol = 1;
    set_ctrl(polarity_bits() | (1 << CTRL_DISPLAY_EN));
    #(10 * PIX_PERIOD);
    active = 0;
    repeat (1056) begin
      @(negedge lcd_pclk);
      if (lcd_hsync)
        active++;
    end
    expect_equal("pixel clocks of hsync high in a line with HSYNC_POL set", active, 968 - 840);

    // a write after the disable is acknowledged is accepted
    display_off();
    read_status(status);
    expect_equal("STATUS.DISPLAY_ACTIVE after disable", status[STATUS_DISPLAY_ACTIVE], 0);
    reg_write(REG_H_TOTAL, 1100);
    expect_reg("H_TOTAL written while disabled", REG_H_TOTAL, 32'hFFFF_FFFF, 1100);
    read_status(status);
    expect_equal("STATUS.HOST_ERR after a timing write while disabled", status[STATUS_HOST_ERR], 0);
    set_timing(1100, 525, 1, 0);
    display_on();
    monitor.wait_lines(4);
    expect_clean_lines("register run", 4);

    // LINE_CYCLES: a write clears the maximum, which then follows the lines
    reg_read(REG_LINE_CYCLES, value);
    expect_true($sformatf("LINE_CYCLES 0x%08h: maximum at least the last line", value), value[27:16] >= value[11:0]);
    expect_true($sformatf("LINE_CYCLES 0x%08h: last line counted", value), value[11:0] > 0);
    display_off();
    reg_write(REG_LINE_CYCLES, 32'hFFFF_FFFF);
    expect_reg("LINE_CYCLES maximum after a write", REG_LINE_CYCLES, 32'h0FFF_0000, 0);
    reg_write(REG_IRQ_ENABLE, 0);

    // DR-9: in test mode the chip never drives spi_io, with chip select low
    // and high
    watch_bus = 0;
    watch_reset = 0;
    test_mode = 1;
    scan_en = 1;
    core_period = SCAN_PERIOD;
    #(400.0);
    for (int i = 0; i < 3; i++) begin
      host.read_quiet(REG_ID, 2, data);
      expect_equal("spi_io in test mode, first word", data[0], 32'hFFFF_FFFF);
      expect_equal("spi_io in test mode, second word", data[1], 32'hFFFF_FFFF);
      #(200.0);
      expect_equal("spi_io in test mode with chip select high", spi_io, 4'hF);
    end
    scan_en = 0;
    #(400.0);
    test_mode = 0;
    core_period = CORE_PERIOD;
    pulse_reset(RESET_MIN_NS);
    watch_reset = 1;
    #(3 * CORE_PERIOD);
    wake(1);
    expect_reg("ID after test mode", REG_ID, 32'hFFFF_FFFF, ID_VALUE);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // Each run is a process of its own, which keeps the generated code of the
  // simulator in pieces of moderate size.
  bit run_started  = 0;
  bit run_finished = 0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "render") begin
      run_render();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "frames") begin
      run_frames();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "underrun") begin
      run_underrun();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "spi_resets") begin
      run_spi_resets();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "soft_resets") begin
      run_soft_resets();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_sweep") begin
      run_reset_sweep();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "bist") begin
      run_bist();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      run_registers();
      run_finished = 1;
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    realtime period_ns;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns;
    void'($urandom(seed));
    core_phase = real'($urandom_range(0, 9708)) / 1000.0;
    pix_phase = real'($urandom_range(0, 30030)) / 1000.0;
    clocks_ready = 1;

    monitor.model = model;
    monitor.timing = timing;
    note($sformatf("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period));

    if (!(test_name inside {"workload", "render", "frames", "underrun", "spi_resets", "resets", "soft_resets",
                            "reset_sweep", "bist", "registers"}))
      fail($sformatf("unknown run %s", test_name));
    else begin
      run_started = 1;
      wait (run_finished);
    end

    note($sformatf("%0d checks, %0d lines checked, %0d lines skipped, %0d SPI transfers", checks,
                   monitor.lines_checked, monitor.lines_skipped, host.transfers));
    if (checks == 0 && monitor.lines_checked == 0)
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
