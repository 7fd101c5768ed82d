// ============================================================================
// scanout_tb.sv  Unit testbench for the scanout
// ============================================================================

module scanout_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dle_pkg::*;

  // ==========================================================================
  // Run options and random numbers
  // ==========================================================================

  string       test_name;
  int unsigned seed;
  int unsigned rng_state;
  int          errors;

  function automatic int unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  typedef int unsigned count_t;

  function automatic int random_range(int low, int high);
    count_t span;
    span = count_t'(high - low + 1);
    return low + int'(next_random() % span);
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [23:0] pattern(int line, int x, int generation);
    logic [31:0] value;
    value = mix(32'(line * 1000003 + x * 7919 + generation * 104729));
    return value[23:0];
  endfunction

  function automatic bit written(int line, int x, int generation);
    logic [31:0] value;
    value = mix(32'(line * 7001 + x * 131 + generation * 65537 + 12345));
    return value[31:30] != 2'b00;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("%t  ERROR  %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  core_period;
  real  pix_period;
  logic clk_core   = 1'b0;
  logic clk_pix    = 1'b0;
  bit   pix_stopped = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pix_n  = 1'b0;
  logic test_mode  = 1'b0;
  bit   out_of_reset = 1'b0;

  // ==========================================================================
  // Register stand-in
  // ==========================================================================

  logic        display_en    = 1'b0;
  logic        engine_reset;
  logic        engine_reset_write = 1'b0;
  logic        scanout_reset = 1'b0;
  logic        hsync_pol     = 1'b0;
  logic        vsync_pol     = 1'b0;
  logic [23:0] clear_color   = 24'h000000;
  logic [10:0] h_total       = 11'd1056;
  logic [10:0] hsync_start   = 11'd840;
  logic [10:0] hsync_end     = 11'd968;
  logic [9:0]  v_total       = 10'd525;
  logic [9:0]  vsync_start   = 10'd493;
  logic [9:0]  vsync_end     = 10'd496;
  logic        bist_stop_req = 1'b0;

  // A planned stop replaces the task's value of its bit, so that a stop can
  // share a cycle with a planned edge of ENGINE_RESET, as one CTRL write.
  logic        stop_planned  = 1'b0;
  bit          stop_disables = 1'b0;
  int          stop_rise     = -1;
  int          stop_fall     = -1;
  logic        display_en_in;
  logic        scanout_reset_in;
  logic        scanout_stop;
  logic        scanout_halt;

  assign display_en_in    = display_en & ~(stop_planned & stop_disables);
  assign scanout_reset_in = scanout_reset | (stop_planned & ~stop_disables);
  assign scanout_stop     = scanout_reset_in | ~display_en_in | bist_stop_req;
  assign scanout_halt     = scanout_reset_in | bist_stop_req;

  logic        display_active;
  logic        clear_busy;
  logic        underrun_set;
  logic        scanout_idle;

  // ==========================================================================
  // Engine and line-buffer signals
  // ==========================================================================

  logic                        eng_start;
  logic [8:0]                  eng_line;
  logic                        eng_buf;
  logic                        eng_abandon;
  logic                        eng_busy;
  logic                        scan_rd_en;
  logic [7:0]                  scan_rd_addr;
  logic                        scan_rd_buf;
  logic [1:0][LANES-1:0]       scan_wr_en;
  logic [7:0]                  scan_wr_addr;
  logic [31:0]                 scan_wr_data;
  logic                        lb_capture_en;
  logic [1:0][LANES-1:0][31:0] lb_q;

  logic [5:0]                  lcd_r;
  logic [5:0]                  lcd_g;
  logic [5:0]                  lcd_b;
  logic                        lcd_hsync;
  logic                        lcd_vsync;
  logic                        lcd_de;

  scanout dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_n),
    .test_mode      (test_mode),
    .display_en     (display_en_in),
    .engine_reset   (engine_reset),
    .scanout_reset  (scanout_reset_in),
    .hsync_pol      (hsync_pol),
    .vsync_pol      (vsync_pol),
    .clear_color    (clear_color),
    .h_total        (h_total),
    .hsync_start    (hsync_start),
    .hsync_end      (hsync_end),
    .v_total        (v_total),
    .vsync_start    (vsync_start),
    .vsync_end      (vsync_end),
    .display_active (display_active),
    .clear_busy     (clear_busy),
    .underrun_set   (underrun_set),
    .eng_start      (eng_start),
    .eng_line       (eng_line),
    .eng_buf        (eng_buf),
    .eng_abandon    (eng_abandon),
    .eng_busy       (eng_busy),
    .scan_rd_en     (scan_rd_en),
    .scan_rd_addr   (scan_rd_addr),
    .scan_rd_buf    (scan_rd_buf),
    .scan_wr_en     (scan_wr_en),
    .scan_wr_addr   (scan_wr_addr),
    .scan_wr_data   (scan_wr_data),
    .lb_capture_en  (lb_capture_en),
    .lb_q           (lb_q),
    .bist_stop_req  (bist_stop_req),
    .scanout_idle   (scanout_idle),
    .lcd_r          (lcd_r),
    .lcd_g          (lcd_g),
    .lcd_b          (lcd_b),
    .lcd_hsync      (lcd_hsync),
    .lcd_vsync      (lcd_vsync),
    .lcd_de         (lcd_de)
  );

  // ==========================================================================
  // Background colour model
  // ==========================================================================

  localparam int TOKEN_H = ACTIVE_W - 8;

  // The token is sent at h = 792, but the core cycle that takes it depends on
  // its synchronizer and cannot be seen. CLEAR_COLOR writes are therefore
  // kept out of panel pixels 791 to 794, which covers a token taken from 3
  // core cycles before the pixel is seen to 9 after it, and every engine
  // start, which follows its token, must fall inside that window. Until a
  // sync or enable edge has fixed the position after a start, the window is
  // 789 to 797.
  localparam int GUARD_EARLY        = 1;
  localparam int GUARD_LATE         = 2;
  localparam int GUARD_EARLY_COARSE = 3;
  localparam int GUARD_LATE_COARSE  = 5;

  // The start sample is only known once CLEAR_BUSY has risen, so writes stop
  // a few cycles before the bench releases a start and resume a few cycles
  // after that rise.
  localparam int START_GUARD = 3;

  logic [23:0] period_color;
  bit          period_known    = 1'b0;
  logic [23:0] buffer_color [2];
  logic [23:0] token_color [ACTIVE_H];
  int          token_run [ACTIVE_H];
  logic [23:0] line_background [ACTIVE_H];
  int          run_count       = 0;
  int          last_token_next = -1;
  bit          start_due       = 1'b1;
  bit          start_open      = 1'b1;
  bit          start_rise;
  int          start_settle    = 0;
  int          start_samples   = 0;
  bit          stop_seen       = 1'b0;
  bit          write_hold      = 1'b0;
  bit          last_clear_busy = 1'b0;
  bit          last_guard      = 1'b0;
  int          core_cycle      = 0;
  int          pass_start_cycle = -100;
  int          pass_end_cycle  = -100;
  int          guard_end_cycle = -100;

  bit          track_on    = 1'b0;
  bit          track_armed = 1'b0;
  bit          track_exact = 1'b0;
  bit          track_hsync = 1'b0;
  bit          track_de    = 1'b0;
  int          track_h     = 0;
  int          track_v     = 0;
  bit          token_guard = 1'b0;

  // Panel position from the outputs, and the sample of each token
  always @(negedge clk_pix) begin
    bit hsync_on;

    hsync_on = hsync_pol ? lcd_hsync : !lcd_hsync;

    if (stop_seen) begin
      track_on    = 1'b0;
      track_armed = 1'b0;
      stop_seen   = 1'b0;
    end

    if (!track_on) begin
      if (!display_active) begin
        track_armed = 1'b1;
      end else if (track_armed) begin
        // DISPLAY_ACTIVE reaches the core a synchronizer after the counters
        // start, so the first pixel is taken as already shown. An early
        // estimate moves the bench's token ahead of the core's.
        track_on    = 1'b1;
        track_exact = 1'b0;
        track_h     = 1;
        track_v     = int'(v_total) - 2;
        run_count++;
      end
    end else begin
      track_h++;
      if (track_h == int'(h_total)) begin
        track_h = 0;
        track_v = (track_v == int'(v_total) - 1) ? 0 : track_v + 1;
      end

      // An early estimate can wrap the line before its hsync at the shortest
      // blank, so a count far below the hsync start goes back a line.
      if (hsync_on && !track_hsync) begin
        if (track_h < int'(hsync_start) - int'(h_total) / 2) begin
          track_v = (track_v == 0) ? int'(v_total) - 1 : track_v - 1;
        end
        if (track_exact && track_h != int'(hsync_start)) begin
          fail($sformatf("hsync at followed h %0d, expected %0d", track_h, hsync_start));
        end
        track_h     = int'(hsync_start);
        track_exact = 1'b1;
      end
      if (lcd_de && !track_de) begin
        if (track_exact && (track_h != 0 || track_v >= ACTIVE_H)) begin
          fail($sformatf("de rises at followed h %0d v %0d", track_h, track_v));
        end
        track_h     = 0;
        track_exact = 1'b1;
      end

      if (track_h == TOKEN_H) begin
        int next;
        next = (track_v == int'(v_total) - 1) ? 0 : track_v + 1;
        if (start_due) begin
          fail($sformatf("token for line %0d before the clear pass of the display start", next));
        end
        period_color    = clear_color;
        last_token_next = next;
        if (next < ACTIVE_H) begin
          token_color[next] = clear_color;
          token_run[next]   = run_count;
        end
        due_line = (next == int'(v_total) - 1) ? 0 : next + 1;
        if (due_line < ACTIVE_H) begin
          line_state[due_line] = LINE_DUE;
          held_line[due_line]  = engine_reset;
        end else begin
          due_line = -1;
        end
      end
    end

    track_hsync = hsync_on;
    track_de    = lcd_de;
    if (!track_on) begin
      token_guard = 1'b0;
    end else if (track_exact) begin
      token_guard = track_h >= TOKEN_H - GUARD_EARLY && track_h <= TOKEN_H + GUARD_LATE;
    end else begin
      token_guard = track_h >= TOKEN_H - GUARD_EARLY_COARSE && track_h <= TOKEN_H + GUARD_LATE_COARSE;
    end
  end

  // ==========================================================================
  // Line-buffer and engine stand-ins
  // ==========================================================================

  localparam int LINE_IDLE      = 0;
  localparam int LINE_RENDERING = 1;
  localparam int LINE_DONE      = 2;
  localparam int LINE_ABANDONED = 3;
  localparam int LINE_DUE       = 4;

  logic [31:0] lb_mem [2][LANES][256];
  logic [31:0] lb_raw [2][LANES];

  int  line_state [ACTIVE_H];
  int  line_generation [ACTIVE_H];
  bit  slow_line [ACTIVE_H];
  bit  held_line [ACTIVE_H];
  int  forced_length [ACTIVE_H];
  int  start_cycle [ACTIVE_H];
  bit  start_dropped [ACTIVE_H];
  int  shown_state [ACTIVE_H];
  int  shown_cycle [ACTIVE_H];

  logic        engine_busy = 1'b0;
  int          engine_line;
  int          engine_buffer;
  int          engine_generation;
  int          engine_cycle;
  int          engine_length;
  int          engine_first_write;
  int          engine_word;
  int          generation_count;
  int          last_start   = -1;
  int          line_cycles  = 3266;
  int          starts       = 0;
  int          underrun_abandons = 0;
  int          reset_abandons    = 0;
  int          underrun_pulses   = 0;
  int          stop_recent       = 0;
  int          lost_lines        = 0;
  int          held_abandons     = 0;
  int          reset_last        = -100;
  int          due_line          = -1;
  int          drawn_through     = -1;

  // Token timing of the locked clocks, known until the next stop
  int          line_period       = 0;
  int          token_base        = -1;
  int          token_base_next   = 0;
  bit          token_known       = 1'b0;

  // CLEAR_BUSY of the clear pass of a display start (interface section 8.2)
  localparam int START_PASS_CYCLES = 201;

  // From a stop to the end of the clear pass of the restart
  localparam int RESTART_NONE = 0;
  localparam int RESTART_WAIT = 1;
  localparam int RESTART_PASS = 2;

  int          restart_state     = RESTART_NONE;
  int          stop_cycle        = -100;
  int          restart_pass_end  = -100;
  int          stop_starts       = 0;
  int          stop_draws        = 0;
  int          pass_draws        = 0;
  int          start_passes      = 0;

  // Planned engine reset windows, in core cycles, inclusive
  int          plan_rise [2]     = '{-1, -1};
  int          plan_fall [2]     = '{-1, -1};
  bit          plan_on           = 1'b0;

  assign eng_busy = engine_busy;

  always @(posedge clk_core) begin
    core_cycle++;

    // start sample
    // A start follows every stop, and its clear pass over both buffers takes
    // CLEAR_COLOR one cycle before CLEAR_BUSY rises. The pass of a start is
    // the first rise after DISPLAY_ACTIVE was 0. A disable lets that pass
    // run to its end during the finishing line, so only SCANOUT_RESET and
    // BIST keep the rise from giving the sample.
    start_rise = start_open && !scanout_halt && clear_busy && !last_clear_busy;
    if (scanout_halt) begin
      start_due = 1'b1;
      stop_seen = 1'b1;
    end else if (start_due && start_rise) begin
      period_color = clear_color;
      period_known = 1'b1;
      start_due    = 1'b0;
      start_settle = START_GUARD;
      start_samples++;
    end else if (start_settle > 0) begin
      start_settle--;
    end
    if (!display_en_in) begin
      start_due = 1'b1;
      stop_seen = 1'b1;
    end
    if (!last_clear_busy && clear_busy) begin
      pass_start_cycle = core_cycle;
    end
    if (last_clear_busy && !clear_busy) begin
      pass_end_cycle = core_cycle;
    end
    if (last_guard && !token_guard) begin
      guard_end_cycle = core_cycle;
    end

    // restart after a stop
    if (restart_state == RESTART_PASS && last_clear_busy && !clear_busy) begin
      check_clean_buffers();
      if (pass_end_cycle - pass_start_cycle != START_PASS_CYCLES) begin
        fail($sformatf("CLEAR_BUSY high for %0d core cycles at a display start, expected %0d",
                       pass_end_cycle - pass_start_cycle, START_PASS_CYCLES));
      end
      start_passes++;
      restart_state    = RESTART_NONE;
      restart_pass_end = core_cycle;
    end else if (restart_state == RESTART_WAIT && start_rise) begin
      restart_state = RESTART_PASS;
      if (engine_busy) begin
        fail($sformatf("engine busy on line %0d as the clear pass of the restart starts", engine_line));
      end
    end
    last_clear_busy = clear_busy;
    last_guard      = token_guard;
    if (start_rise) begin
      start_open = 1'b0;
    end
    if (!display_active) begin
      start_open = 1'b1;
    end

    // port A read, capture register one cycle later on the gated clock
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (lb_capture_en) begin
          lb_q[b][l] <= lb_raw[b][l];
        end
        if (scan_rd_en && scan_rd_buf == 1'(b)) begin
          lb_raw[b][l] <= lb_mem[b][l][scan_rd_addr];
        end
      end
    end

    // port B clear writes
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (scan_wr_en[b][l]) begin
          lb_mem[b][l][scan_wr_addr] <= scan_wr_data;
        end
      end
    end

    // access rules
    if (scan_rd_en && scan_rd_addr >= 8'(LINE_WORDS)) begin
      fail($sformatf("read address %0d out of range", scan_rd_addr));
    end
    if (|scan_wr_en && scan_wr_addr >= 8'(LINE_WORDS)) begin
      fail($sformatf("clear address %0d out of range", scan_wr_addr));
    end
    if (engine_busy && scan_rd_en && scan_rd_buf == 1'(engine_buffer)) begin
      fail("scanout read the buffer that the engine is rendering");
    end
    if (engine_busy && |scan_wr_en[engine_buffer]) begin
      fail("scanout wrote the buffer that the engine is rendering");
    end
    if (scan_wr_en[0] != '0 && scan_wr_en[0] != '1) begin
      fail("clear write to part of buffer 0");
    end
    if (scan_wr_en[1] != '0 && scan_wr_en[1] != '1) begin
      fail("clear write to part of buffer 1");
    end
    if (scan_wr_en != '0) begin
      if (!period_known) begin
        fail("clear write before the first clear pass");
      end else if (scan_wr_data != {8'h00, period_color}) begin
        fail($sformatf("clear write with the wrong word (%h, expected %h)", scan_wr_data, {8'h00, period_color}));
      end
      for (int b = 0; b < 2; b++) begin
        if (scan_wr_en[b] != '0) begin
          buffer_color[b] = period_color;
        end
      end
    end
    if (bist_stop_req && scanout_idle && (scan_rd_en || scan_wr_en != '0)) begin
      fail("line-buffer access while scanout reports idle for BIST");
    end

    if (out_of_reset && $isunknown({eng_start, eng_line, eng_buf, eng_abandon, scan_rd_en, scan_rd_addr,
                                    scan_rd_buf, scan_wr_en, scan_wr_addr, lb_capture_en, display_active,
                                    clear_busy, underrun_set, scanout_idle})) begin
      fail("unknown control output");
    end

    // underrun pulses
    if (underrun_set) begin
      underrun_pulses++;
      if (bist_stop_req) begin
        fail("underrun set during BIST");
      end
    end

    if (scanout_stop) begin
      stop_recent = 8;
    end else if (stop_recent > 0) begin
      stop_recent--;
    end

    // engine
    // An engine reset drops the line in progress and ignores starts, so
    // the line is lost and its token shows it as CLEAR_COLOR. A start that
    // is due while the bit is 1 waits for it to clear.
    if (engine_reset && due_line >= 0 && line_state[due_line] == LINE_DUE) begin
      held_line[due_line] = 1'b1;
    end
    if (engine_reset) begin
      if (engine_busy) begin
        line_state[engine_line] = LINE_ABANDONED;
        lost_lines++;
      end
      engine_busy <= 1'b0;
    end else if (eng_abandon) begin
      if (engine_busy) begin
        line_state[engine_line] = LINE_ABANDONED;
        if (stop_recent > 0) begin
          reset_abandons++;
        end else if (held_line[engine_line]) begin
          held_abandons++;
        end else begin
          underrun_abandons++;
        end
      end
      engine_busy <= 1'b0;
    end else if (engine_busy) begin
      int word;
      engine_cycle++;
      if (engine_cycle >= engine_first_write && (engine_word < LINE_WORDS || engine_line == drawn_through)) begin
        word = engine_word % LINE_WORDS;
        for (int l = 0; l < LANES; l++) begin
          if (written(engine_line, word * LANES + l, engine_generation)) begin
            lb_mem[engine_buffer][l][word] <= {8'hA5, pattern(engine_line, word * LANES + l, engine_generation)};
          end
        end
        engine_word++;

        // The stop abandons the line, and the restart clears both buffers.
        if (restart_state == RESTART_PASS) begin
          if (pass_draws == 0) begin
            fail($sformatf("line %0d drawn into buffer %0d during the clear pass of the restart", engine_line,
                           engine_buffer));
          end
          pass_draws++;
        end else if (restart_state == RESTART_WAIT) begin
          if (stop_draws == 0) begin
            fail($sformatf("line %0d drawn into buffer %0d after the stop in cycle %0d", engine_line, engine_buffer,
                           stop_cycle));
          end
          stop_draws++;
        end
      end
      if (engine_cycle >= engine_length) begin
        engine_busy <= 1'b0;
        line_state[engine_line]      = LINE_DONE;
        line_generation[engine_line] = engine_generation;
      end
    end

    if (eng_start) begin
      int          expected_line;
      logic [23:0] background;
      expected_line = (last_start < 0 || last_start == ACTIVE_H - 1) ? 0 : last_start + 1;
      while (expected_line < ACTIVE_H - 1 && line_state[expected_line] == LINE_DUE && held_line[expected_line] &&
             int'(eng_line) != expected_line) begin
        expected_line++;
      end
      if (engine_busy && !eng_abandon && !engine_reset) begin
        fail($sformatf("engine started on line %0d while busy", eng_line));
      end
      if (int'(eng_line) != expected_line) begin
        fail($sformatf("engine started line %0d, expected %0d", eng_line, expected_line));
      end
      if (restart_state != RESTART_NONE) begin
        fail($sformatf("engine took line %0d in cycle %0d, after the stop in cycle %0d and before the clear pass of the restart ended",
                       eng_line, core_cycle, stop_cycle));
        stop_starts++;
      end
      if (token_known && (core_cycle - token_base) % line_period == 0) begin
        fail($sformatf("engine took line %0d in the cycle of a token", eng_line));
      end

      // Token window, or two cycles after the reset that held the start
      if (track_on && !token_guard &&
          !(held_line[eng_line] && core_cycle == reset_last + 2)) begin
        fail($sformatf("engine started line %0d at panel h %0d, outside the token window", eng_line, track_h));
      end
      if (track_on && int'(eng_line) != (last_token_next + 1) % int'(v_total) &&
          !(held_line[eng_line] && int'(eng_line) == last_token_next)) begin
        fail($sformatf("engine started line %0d after the token for line %0d", eng_line, last_token_next));
      end

      // Lines 0 and 1 follow lines that are not read, so their buffers keep
      // the colour of their last clear, the start sample after a start.
      background = buffer_color[eng_buf];
      if (eng_line >= 2 && token_run[eng_line - 2] == run_count) begin
        background = token_color[eng_line - 2];
      end
      line_background[eng_line] = background;

      for (int l = 0; l < LANES; l++) begin
        for (int w = 0; w < LINE_WORDS; w++) begin
          if (lb_mem[eng_buf][l][w] !== {8'h00, background}) begin
            fail($sformatf("line %0d starts in buffer %0d with word %0d lane %0d uncleared (%h, expected %h)",
                           eng_line, eng_buf, w, l, lb_mem[eng_buf][l][w], {8'h00, background}));
            l = LANES;
            break;
          end
        end
      end
      starts++;
      last_start = int'(eng_line);
      start_cycle[eng_line]   = core_cycle;
      start_dropped[eng_line] = engine_reset;
      if (int'(eng_line) == due_line) begin
        due_line = -1;
      end
      if (engine_reset) begin
        line_state[eng_line] = LINE_ABANDONED;
        lost_lines++;
      end else begin
        generation_count++;
        engine_line        = int'(eng_line);
        engine_buffer      = int'(eng_buf);
        engine_generation  = generation_count;
        engine_length      = slow_line[eng_line] ? 2 * line_cycles : random_range(250, line_cycles - 300);
        if (forced_length[eng_line] > 0) begin
          engine_length = forced_length[eng_line];
        end
        engine_first_write = random_range(0, engine_length - LINE_WORDS - 1);
        if (int'(eng_line) == drawn_through) begin
          engine_first_write = 0;
        end
        engine_cycle       = 0;
        engine_word        = 0;
        line_state[eng_line] = LINE_RENDERING;
        engine_busy <= 1'b1;
      end
    end

    if (engine_reset) begin
      reset_last = core_cycle;
    end
    if (scanout_halt || (scanout_stop && restart_state != RESTART_PASS)) begin
      if (restart_state != RESTART_WAIT) begin
        stop_cycle = core_cycle;
      end
      restart_state = RESTART_WAIT;
    end
    if (scanout_stop) begin
      token_known = 1'b0;
    end
  end

  // Both buffers hold the start sample in every word after the pass
  task automatic check_clean_buffers();
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int w = 0; w < LINE_WORDS; w++) begin
          if (lb_mem[b][l][w] !== {8'h00, period_color}) begin
            fail($sformatf("buffer %0d word %0d lane %0d not clear after the pass of the restart (%h, expected %h)",
                           b, w, l, lb_mem[b][l][w], {8'h00, period_color}));
            return;
          end
        end
      end
    end
  endtask

  // CTRL register bits, written by the tasks or by a plan. The cycle counts
  // of plans match core_cycle, which is c - 1 here at edge c.
  int reset_cycle = 0;

  always_ff @(posedge clk_core) begin
    reset_cycle  <= reset_cycle + 1;
    engine_reset <= plan_on ? planned_reset(reset_cycle + 2) : engine_reset_write;
    stop_planned <= reset_cycle + 2 >= stop_rise && reset_cycle + 2 <= stop_fall;
  end

  function automatic bit planned_reset(int cycle);
    for (int i = 0; i < 2; i++) begin
      if (plan_rise[i] >= 0 && cycle >= plan_rise[i] && cycle <= plan_fall[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Panel monitor
  // ==========================================================================

  localparam int MON_IDLE       = 0;
  localparam int MON_WAIT_BLANK = 1;
  localparam int MON_WAIT_FIRST = 2;
  localparam int MON_CHECK      = 3;
  localparam int MON_START_LINE = 4;
  localparam int MON_START_EDGE = 5;

  int monitor_state  = MON_IDLE;
  int monitor_settle = 0;
  int blank_run      = 0;
  int hsync_pulses   = 0;
  int ref_h          = 0;
  int ref_v          = 0;
  int frames_checked = 0;
  int lines_cleared  = 0;
  bit expect_blank   = 1'b0;
  bit last_hsync_on  = 1'b0;
  int background_moves = 0;

  // A disable under check keeps the monitor on until the end of its line,
  // which must be sent whole with DISPLAY_ACTIVE still 1. With finish_next
  // the next line may be sent as well, and the monitor decides at its first
  // pixel, by which DISPLAY_ACTIVE has fallen if the line before was the
  // last.
  bit      finish_armed    = 1'b0;
  bit      finish_restart  = 1'b0;
  bit      finish_next     = 1'b0;
  bit      finish_deciding = 1'b0;
  int      finish_line     = -1;
  realtime finish_edge     = 0;
  realtime pix_rise_time   = 0;
  realtime active_fall     = 0;

  // Pixel edges and DISPLAY_ACTIVE edges of a display start
  realtime pix_prev_rise = 0;
  int      pix_edges     = 0;
  realtime active_rise   = 0;
  realtime start_edge    = 0;
  realtime start_before  = 0;
  int      start_count   = 0;

  always @(posedge clk_pix) begin
    pix_prev_rise = pix_rise_time;
    pix_rise_time = $realtime;
    pix_edges++;
  end

  always @(negedge display_active) begin
    active_fall = $realtime;
  end

  always @(posedge display_active) begin
    active_rise = $realtime;
  end

  // A finished line shows its buffer's clear colour where it was not drawn,
  // and any other line the colour sampled at the token that shows it.
  function automatic logic [23:0] background_of(int line);
    return (line_state[line] == LINE_DONE) ? line_background[line] : token_color[line];
  endfunction

  function automatic logic [17:0] expected_pixel(int line, int x);
    logic [23:0] color;
    color = background_of(line);
    if (line_state[line] == LINE_DONE && written(line, x, line_generation[line])) begin
      color = pattern(line, x, line_generation[line]);
    end
    return {color[23:18], color[15:10], color[7:2]};
  endfunction

  task automatic monitor_stop();
    monitor_state = MON_IDLE;
  endtask

  task automatic monitor_restart();
    monitor_state  = MON_WAIT_BLANK;
    monitor_settle = 10;
    blank_run      = 0;
  endtask

  task automatic finish_stop();
    finish_armed = 1'b0;
    if (finish_restart) begin
      monitor_restart();
    end else begin
      monitor_state = MON_IDLE;
      expect_blank  = 1'b1;
    end
  endtask

  always @(negedge clk_pix) begin
    bit hsync_on;
    bit vsync_on;
    bit blank;

    hsync_on = hsync_pol ? lcd_hsync : !lcd_hsync;
    vsync_on = vsync_pol ? lcd_vsync : !lcd_vsync;
    blank    = !lcd_de && {lcd_r, lcd_g, lcd_b} == 18'd0 && !hsync_on && !vsync_on;

    if (out_of_reset && $isunknown({lcd_de, lcd_hsync, lcd_vsync, lcd_r, lcd_g, lcd_b})) begin
      fail("unknown panel output");
    end
    if (finish_deciding) begin
      finish_deciding = 1'b0;
      if (!display_active) begin
        finish_stop();
      end
    end
    if (expect_blank && !blank) begin
      fail("panel not blank while scanout is off");
    end

    case (monitor_state)
      MON_WAIT_BLANK: begin
        if (monitor_settle > 0) begin
          monitor_settle--;
        end else begin
          blank_run = blank ? blank_run + 1 : 0;
          if (blank_run >= 8) begin
            monitor_state = MON_WAIT_FIRST;
            hsync_pulses  = 0;
          end
        end
      end
      MON_WAIT_FIRST: begin
        if (hsync_on && !last_hsync_on) begin
          hsync_pulses++;
        end
        if (lcd_de) begin
          if (hsync_pulses != 2) begin
            fail($sformatf("%0d hsync pulses ahead of the first active line, expected 2", hsync_pulses));
          end
          monitor_state = MON_CHECK;
          ref_h         = 0;
          ref_v         = 0;
        end
      end
      // With V_SYNC.START at V_TOTAL - 2 the pins leave blank at h = 0 of
      // that line, so the first sample that is not blank marks the start.
      MON_START_EDGE: begin
        if (!blank) begin
          monitor_state = MON_CHECK;
          ref_h         = 0;
          ref_v         = int'(v_total) - 2;
          start_edge    = pix_rise_time;
          start_before  = pix_prev_rise;
          start_count   = pix_edges;
        end
      end
      MON_START_LINE: begin
        if (hsync_on && !last_hsync_on) begin
          monitor_state = MON_CHECK;
          ref_h         = int'(hsync_start);
          ref_v         = int'(v_total) - 2;
        end else if (!blank) begin
          fail($sformatf("panel not blank ahead of the hsync of line %0d", int'(v_total) - 2));
        end
      end
      default: begin
      end
    endcase

    if (monitor_state == MON_CHECK) begin
      bit          expect_de;
      bit          expect_hsync_on;
      bit          expect_vsync_on;
      logic [17:0] expect_rgb;

      expect_de       = ref_h < ACTIVE_W && ref_v < ACTIVE_H;
      expect_hsync_on = ref_h >= int'(hsync_start) && ref_h < int'(hsync_end);
      expect_vsync_on = ref_v >= int'(vsync_start) && ref_v < int'(vsync_end);
      expect_rgb      = 18'd0;

      if (expect_de && ref_h == 0) begin
        shown_state[ref_v] = line_state[ref_v];
        shown_cycle[ref_v] = core_cycle;
        if (line_state[ref_v] == LINE_DUE && held_line[ref_v]) begin
          lines_cleared++;
        end else if (line_state[ref_v] != LINE_DONE && line_state[ref_v] != LINE_ABANDONED) begin
          fail($sformatf("line %0d shown without being rendered (state %0d)", ref_v, line_state[ref_v]));
        end
        if (line_state[ref_v] == LINE_ABANDONED) begin
          lines_cleared++;
        end
        if (token_run[ref_v] != run_count) begin
          fail($sformatf("line %0d shown without a token in this run", ref_v));
        end
        if (background_of(ref_v) != clear_color) begin
          background_moves++;
        end
      end
      if (expect_de) begin
        expect_rgb = expected_pixel(ref_v, ref_h);
      end

      if (lcd_de != expect_de) begin
        fail($sformatf("de %0b at h %0d v %0d", lcd_de, ref_h, ref_v));
      end
      if (hsync_on != expect_hsync_on) begin
        fail($sformatf("hsync %0b at h %0d v %0d", lcd_hsync, ref_h, ref_v));
      end
      if (vsync_on != expect_vsync_on) begin
        fail($sformatf("vsync %0b at h %0d v %0d", lcd_vsync, ref_h, ref_v));
      end
      if ({lcd_r, lcd_g, lcd_b} !== expect_rgb) begin
        fail($sformatf("pixel %h at h %0d v %0d, expected %h", {lcd_r, lcd_g, lcd_b}, ref_h, ref_v, expect_rgb));
      end
      if (finish_armed && ref_h < int'(h_total) - 1 && !display_active) begin
        fail($sformatf("DISPLAY_ACTIVE 0 at h %0d v %0d, before the end of the line", ref_h, ref_v));
      end
      if (finish_armed && ref_h == int'(h_total) - 1) begin
        finish_edge = pix_rise_time;
      end

      ref_h++;
      if (ref_h == int'(h_total)) begin
        ref_h = 0;
        if (finish_armed) begin
          finish_line = ref_v;
          if (finish_next) begin
            finish_next     = 1'b0;
            finish_deciding = 1'b1;
          end else begin
            finish_stop();
          end
        end
        ref_v++;
        if (ref_v == int'(v_total)) begin
          ref_v = 0;
          frames_checked++;
        end
      end
    end

    last_hsync_on = hsync_on;
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic set_timing(int total_h, int start_h, int end_h, int total_v, int start_v, int end_v);
    if (display_en || display_active) begin
      fail("timing registers written while scanout is on");
    end
    h_total     <= 11'(total_h);
    hsync_start <= 11'(start_h);
    hsync_end   <= 11'(end_h);
    v_total     <= 10'(total_v);
    vsync_start <= 10'(start_v);
    vsync_end   <= 10'(end_v);
    line_cycles  = int'(real'(total_h) * pix_period / core_period);
  endtask

  // A start is seen within a few cycles, a stop only at the end of the line
  // that the pixel side is sending.
  task automatic wait_active(bit level);
    int waited;
    int limit;
    waited = 0;
    limit  = level ? 200 : 2 * line_cycles + 200;
    while (display_active != level) begin
      core_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("display_active did not reach %0b", level));
        break;
      end
    end
  endtask

  task automatic enable_display();
    expect_blank = 1'b0;
    last_start   = -1;
    @(posedge clk_core);
    display_en <= 1'b1;
    monitor_restart();
    wait_active(1'b1);
  endtask

  task automatic disable_display();
    @(posedge clk_core);
    display_en <= 1'b0;
    monitor_stop();
    wait_active(1'b0);
    core_cycles(20);
    check_engine_stopped("display disable");
    expect_blank = 1'b1;
  endtask

  task automatic check_engine_stopped(string cause);
    if (engine_busy) begin
      fail($sformatf("engine still busy after %s", cause));
    end
  endtask

  task automatic wait_frames(int count);
    int target;
    int waited;
    target = frames_checked + count;
    waited = 0;
    while (frames_checked < target) begin
      core_cycles(1000);
      waited++;
      if (waited > (count + 2) * line_cycles * 6 / 10) begin
        fail($sformatf("no frame checked (monitor state %0d)", monitor_state));
        break;
      end
    end
  endtask

  task automatic wait_random_point();
    core_cycles(random_range(1, line_cycles * int'(v_total)));
  endtask

  task automatic pulse_scanout_reset();
    int length;
    length = (random_range(0, 3) == 0) ? random_range(200, 3000) : random_range(1, 40);
    @(posedge clk_core);
    scanout_reset <= 1'b1;
    monitor_stop();
    core_cycles(length);
    scanout_reset <= 1'b0;
    if (length >= 4) begin
      check_engine_stopped("scanout reset");
    end
    last_start = -1;
    monitor_restart();
  endtask

  // ==========================================================================
  // Background colour writes
  // ==========================================================================

  localparam int WRITE_ANY          = 0;
  localparam int WRITE_BEFORE_TOKEN = 1;
  localparam int WRITE_AFTER_TOKEN  = 2;
  localparam int WRITE_BEFORE_START = 3;
  localparam int WRITE_START_PASS   = 4;

  int color_writes        = 0;
  int writes_before_token = 0;
  int writes_after_token  = 0;
  int writes_in_pass      = 0;
  int writes_after_pass   = 0;
  int writes_in_reset     = 0;
  int writes_before_start = 0;
  int writes_start_pass   = 0;
  bit writer_stop         = 1'b0;
  bit writer_done         = 1'b0;

  function automatic bit color_write_allowed();
    bit starting;
    starting = start_due && display_en && !scanout_reset && !bist_stop_req;
    return !write_hold && !token_guard && !starting && start_settle == 0;
  endfunction

  // Called just after a core clock edge. A write that would fall in a
  // guard window is dropped.
  task automatic write_color(int kind);
    logic [23:0] value;
    if (!color_write_allowed()) begin
      return;
    end
    value = 24'(next_random());
    while (value == clear_color) begin
      value = 24'(next_random());
    end
    clear_color <= value;
    color_writes++;

    if (kind == WRITE_BEFORE_TOKEN && track_exact && track_h == TOKEN_H - GUARD_EARLY - 1) begin
      writes_before_token++;
    end
    if (kind == WRITE_AFTER_TOKEN && core_cycle - guard_end_cycle <= 4) begin
      writes_after_token++;
    end
    if (kind == WRITE_BEFORE_START) begin
      writes_before_start++;
    end
    if (kind == WRITE_START_PASS && clear_busy) begin
      writes_start_pass++;
    end
    if (clear_busy) begin
      writes_in_pass++;
    end else if (core_cycle - pass_end_cycle <= 4) begin
      writes_after_pass++;
    end
    if (scanout_reset || engine_reset) begin
      writes_in_reset++;
    end
  endtask

  task automatic wait_outside_token();
    @(posedge clk_core);
    while (token_guard) begin
      @(posedge clk_core);
    end
  endtask

  // Both edges of the reset are kept out of the token window, so that the
  // bench knows whether the engine was held when its line came due.
  task automatic pulse_engine_reset(int length);
    wait_outside_token();
    engine_reset_write <= 1'b1;
    core_cycles(length);
    wait_outside_token();
    engine_reset_write <= 1'b0;
  endtask

  task automatic wait_start_sample();
    int waited;
    waited = 0;
    while ((start_due || start_settle > 0) && waited < 500) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 500) begin
      fail("no clear pass after a display start");
    end
  endtask

  task automatic color_enable();
    @(posedge clk_core);
    write_color(WRITE_BEFORE_START);
    write_hold = 1'b1;
    core_cycles(START_GUARD);
    enable_display();
    write_hold = 1'b0;
    wait_start_sample();
    write_color(WRITE_START_PASS);
  endtask

  task automatic color_scanout_reset();
    int length;
    length = (random_range(0, 2) == 0) ? random_range(200, 3000) : random_range(1, 40);
    @(posedge clk_core);
    write_color((length <= START_GUARD) ? WRITE_BEFORE_START : WRITE_ANY);
    if (length <= START_GUARD) begin
      write_hold = 1'b1;
      core_cycles(START_GUARD);
    end
    scanout_reset <= 1'b1;
    monitor_stop();
    if (length > START_GUARD) begin
      core_cycles(length - START_GUARD);
      write_color(WRITE_BEFORE_START);
      write_hold = 1'b1;
      core_cycles(START_GUARD);
    end else begin
      core_cycles(length);
    end
    scanout_reset <= 1'b0;
    if (length >= 4) begin
      check_engine_stopped("scanout reset");
    end
    last_start = -1;
    monitor_restart();
    core_cycles(2);
    write_hold = 1'b0;
    wait_start_sample();
    write_color(WRITE_START_PASS);
  endtask

  // Writes at random points, next to the token window, in and just after
  // clear passes. Every wait gives up after a few lines, since the display
  // may be stopped.
  task automatic color_writer();
    while (!writer_stop) begin
      int choice;
      int waited;
      choice = random_range(0, 9);
      waited = 0;
      if (choice < 3) begin
        while (!writer_stop && waited < 2 * line_cycles &&
               !(track_on && track_exact && track_h == TOKEN_H - GUARD_EARLY - 1)) begin
          core_cycles(1);
          waited++;
        end
        core_cycles(random_range(0, 2));
        write_color(WRITE_BEFORE_TOKEN);
      end else if (choice < 5) begin
        while (!writer_stop && waited < 2 * line_cycles && !token_guard) begin
          core_cycles(1);
          waited++;
        end
        while (!writer_stop && waited < 2 * line_cycles && token_guard) begin
          core_cycles(1);
          waited++;
        end
        core_cycles(random_range(0, 2));
        write_color(WRITE_AFTER_TOKEN);
      end else if (choice == 5) begin
        while (!writer_stop && waited < 4 * line_cycles && !clear_busy) begin
          core_cycles(1);
          waited++;
        end
        core_cycles(random_range(0, 150));
        write_color(WRITE_ANY);
      end else if (choice == 6) begin
        while (!writer_stop && waited < 4 * line_cycles && !clear_busy) begin
          core_cycles(1);
          waited++;
        end
        while (!writer_stop && waited < 4 * line_cycles && clear_busy) begin
          core_cycles(1);
          waited++;
        end
        core_cycles(random_range(0, 2));
        write_color(WRITE_ANY);
      end else begin
        core_cycles(random_range(1, line_cycles));
        write_color(WRITE_ANY);
      end
    end
    writer_done = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_frames();
    set_timing(1056, 840, 968, 525, 493, 496);
    enable_display();
    wait_frames(2);

    // disable in mid-frame, new timing and polarity
    wait_random_point();
    disable_display();
    core_cycles(random_range(10, 500));
    set_timing(900, 820, 860, 490, 482, 485);
    expect_blank = 1'b0;
    hsync_pol   <= 1'b1;
    vsync_pol   <= 1'b0;
    clear_color <= 24'(next_random());
    core_cycles(20);
    expect_blank = 1'b1;
    core_cycles(20);
    enable_display();
    wait_frames(2);

    if (underrun_pulses != 0) begin
      fail($sformatf("%0d underruns without a slow line", underrun_pulses));
    end
  endtask

  task automatic test_underrun();
    int chosen [7] = '{0, 1, 2, 57, 240, 241, 479};

    foreach (chosen[i]) begin
      slow_line[chosen[i]] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      slow_line[random_range(3, ACTIVE_H - 2)] = 1'b1;
    end

    set_timing(900, 820, 860, 490, 482, 485);
    enable_display();
    wait_frames(2);

    if (underrun_abandons == 0) begin
      fail("no underrun was forced");
    end
    if (underrun_pulses != underrun_abandons) begin
      fail($sformatf("%0d underrun pulses for %0d abandoned lines", underrun_pulses, underrun_abandons));
    end
    if (lines_cleared < underrun_abandons - 16) begin
      fail($sformatf("only %0d abandoned lines were shown", lines_cleared));
    end
  endtask

  task automatic test_reset();
    set_timing(900, 820, 860, 490, 482, 485);
    slow_line[random_range(0, ACTIVE_H - 1)] = 1'b1;
    enable_display();
    wait_frames(1);

    for (int i = 0; i < 5; i++) begin
      if (i == 0) begin
        while (!engine_busy) begin
          core_cycles(1);
        end
        core_cycles(random_range(1, 200));
      end else if (i == 2) begin
        core_cycles(random_range(1, 400));
      end else begin
        wait_random_point();
      end
      pulse_scanout_reset();
      wait_frames(1);
    end

    if (reset_abandons == 0) begin
      fail("no scanout reset abandoned a line");
    end
    if (underrun_pulses != underrun_abandons) begin
      fail($sformatf("%0d underrun pulses for %0d abandoned lines", underrun_pulses, underrun_abandons));
    end
  endtask

  task automatic test_bist();
    set_timing(900, 820, 860, 490, 482, 485);
    enable_display();
    wait_frames(1);

    for (int i = 0; i < 3; i++) begin
      int waited;
      wait_random_point();
      @(posedge clk_core);
      bist_stop_req <= 1'b1;
      monitor_stop();
      waited = 0;
      while (!scanout_idle) begin
        core_cycles(1);
        waited++;
        if (waited > 100) begin
          fail("scanout_idle not reported");
          break;
        end
      end
      core_cycles(4);
      check_engine_stopped("BIST stop");
      expect_blank = 1'b1;

      // the march leaves both buffers dirty
      for (int b = 0; b < 2; b++) begin
        for (int l = 0; l < LANES; l++) begin
          for (int w = 0; w < 256; w++) begin
            lb_mem[b][l][w] = next_random();
          end
        end
      end
      core_cycles(random_range(500, 5000));

      expect_blank = 1'b0;
      @(posedge clk_core);
      bist_stop_req <= 1'b0;
      last_start = -1;
      monitor_restart();
      wait_frames(1);
    end

    if (underrun_pulses != 0) begin
      fail($sformatf("%0d underruns in the BIST test", underrun_pulses));
    end
  endtask

  task automatic test_color();
    int chosen [6] = '{0, 1, 2, 150, 151, 479};

    foreach (chosen[i]) begin
      slow_line[chosen[i]] = 1'b1;
    end
    for (int i = 0; i < 10; i++) begin
      slow_line[random_range(3, ACTIVE_H - 2)] = 1'b1;
    end

    set_timing(900, 820, 860, 490, 482, 485);
    fork
      color_writer();
    join_none
    color_enable();
    wait_frames(2);

    // engine resets, the first over several tokens
    for (int i = 0; i < 3; i++) begin
      core_cycles(random_range(line_cycles, 40 * line_cycles));
      pulse_engine_reset((i == 0) ? random_range(3 * line_cycles, 5 * line_cycles) : random_range(2, 2 * line_cycles));
    end
    wait_frames(1);

    // scanout resets in mid-frame
    for (int i = 0; i < 3; i++) begin
      core_cycles(random_range(1, 100 * line_cycles));
      color_scanout_reset();
      wait_frames(1);
    end

    // disable and enable
    core_cycles(random_range(1, 100 * line_cycles));
    disable_display();
    core_cycles(random_range(100, 3000));
    color_enable();
    wait_frames(1);

    writer_stop = 1'b1;
    while (!writer_done) begin
      core_cycles(1);
    end

    $display("colour writes %0d  ahead of a token %0d  after a token %0d  in a pass %0d  after a pass %0d",
             color_writes, writes_before_token, writes_after_token, writes_in_pass, writes_after_pass);
    $display("colour writes in a reset %0d  ahead of a start %0d  in a start pass %0d  start samples %0d",
             writes_in_reset, writes_before_start, writes_start_pass, start_samples);
    $display("lines with a moved background %0d  lost lines %0d", background_moves, lost_lines);

    if (color_writes < 200 || writes_before_token < 20 || writes_after_token < 20) begin
      fail("too few colour writes next to tokens");
    end
    if (writes_in_pass < 10 || writes_after_pass < 5) begin
      fail("too few colour writes in or after clear passes");
    end
    if (writes_in_reset < 3 || writes_before_start < 3 || writes_start_pass < 4) begin
      fail("too few colour writes around resets and starts");
    end
    if (start_samples != 5) begin
      fail($sformatf("%0d start samples for 5 display starts", start_samples));
    end
    if (underrun_pulses < 5 || lost_lines == 0) begin
      fail($sformatf("%0d underruns and %0d lost lines, expected some of each", underrun_pulses, lost_lines));
    end
    if (underrun_pulses != underrun_abandons) begin
      fail($sformatf("%0d underrun pulses for %0d abandoned lines", underrun_pulses, underrun_abandons));
    end
    if (background_moves < 100) begin
      fail($sformatf("only %0d lines showed a background other than the register", background_moves));
    end
  endtask


  // ==========================================================================
  // Engine reset and line start
  // ==========================================================================

  // These tests run the pixel clock at exactly a third of the core clock, so
  // a line lasts 3 x H_TOTAL core cycles and the core takes every token a
  // whole number of lines after one that is known. A start that nothing
  // delays is taken in cycle T + 2 of its token, which gives the first T.
  // Cycles are counted by the engine stand-in, which sees ENGINE_RESET at
  // the same edges as the scanout when the reset comes from a plan.
  int pass_length     = 0;
  int case_rise [2];
  int case_length [2];
  int cases_run       = 0;
  int case_only       = -1;
  int cases_skipped   = 0;
  int case_token      = -1;

  // Cycle relative to a token, as T+3 or T-2
  function automatic string at(string token, int offset);
    return $sformatf("%s%s%0d", token, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  task automatic wait_cycle(int cycle);
    while (core_cycle < cycle) begin
      @(posedge clk_core);
    end
  endtask

  function automatic int token_next(int token);
    return (token_base_next + (token - token_base) / line_period) % int'(v_total);
  endfunction

  // First token at or after a cycle whose line next is in [low, high]
  function automatic int token_after(int cycle, int low, int high);
    int token;
    token = token_base + ((cycle - token_base + line_period - 1) / line_period) * line_period;
    while (token_next(token) < low || token_next(token) > high) begin
      token += line_period;
    end
    return token;
  endfunction

  // A start that no reset, clear pass or stop delayed gives T
  task automatic find_token_base();
    int seen;
    int waited;
    waited = 0;
    token_base = -1;
    while (token_base < 0 && waited < 20 * line_period) begin
      seen = starts;
      while (starts == seen && waited < 20 * line_period) begin
        core_cycles(1);
        waited++;
      end
      if (starts != seen && !held_line[last_start] && !start_dropped[last_start] &&
          start_cycle[last_start] - reset_last > line_period && start_cycle[last_start] - pass_end_cycle > 100) begin
        token_base      = start_cycle[last_start] - 2;
        token_base_next = (last_start == 0) ? int'(v_total) - 1 : last_start - 1;
        token_known     = 1'b1;
      end
    end
    if (token_base < 0) begin
      fail("no undisturbed start to time the tokens by");
    end
  endtask

  task automatic engine_setup();
    set_timing(900, 820, 860, 490, 482, 485);
    line_period = 3 * 900;
    enable_display();
    wait_frames(1);
    pass_length = pass_end_cycle - pass_start_cycle;
    find_token_base();
  endtask

  task automatic clear_plan();
    for (int i = 0; i < 2; i++) begin
      plan_rise[i]   = -1;
      plan_fall[i]   = -1;
      case_rise[i]   = 0;
      case_length[i] = 0;
    end
  endtask

  // Start rule of the handshake for the line whose token is in cycle token.
  // No start is issued in the cycle before the next token, T' - 1.
  function automatic int expected_take(int token);
    int issue;
    issue = token + 1;
    while (issue < token + line_period - 1 && planned_reset(issue)) begin
      issue++;
    end
    return (issue < token + line_period - 1) ? issue + 1 : -1;
  endfunction

  function automatic bit expected_drawn(int take, int length, int token);
    if (take < 0 || length + 20 >= token + line_period - take) begin
      return 1'b0;
    end
    for (int cycle = take; cycle <= take + length + 2; cycle++) begin
      if (planned_reset(cycle)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_start(string label, int line, int take, int token);
    if (take < 0) begin
      if (start_cycle[line] > token - line_period) begin
        fail($sformatf("%s: line %0d taken in cycle %s, expected no start", label, line, at("T", start_cycle[line] - token)));
      end
    end else if (start_cycle[line] != take) begin
      if (start_cycle[line] <= token - line_period) begin
        fail($sformatf("%s: line %0d not started, expected in cycle %s", label, line, at("T", take - token)));
      end else begin
        fail($sformatf("%s: line %0d taken in cycle %s, expected %s", label, line, at("T", start_cycle[line] - token),
                       at("T", take - token)));
      end
    end
  endtask

  function automatic string outcome(bit drawn);
    string text;
    text = drawn ? "drawn" : "as CLEAR_COLOR";
    return text;
  endfunction

  task automatic check_shown(string label, int line, bit drawn, int after);
    if (shown_cycle[line] <= after) begin
      fail($sformatf("%s: line %0d not shown", label, line));
    end else if ((shown_state[line] == LINE_DONE) != drawn) begin
      fail($sformatf("%s: line %0d shown %s, expected %s", label, line, outcome(shown_state[line] == LINE_DONE),
                     outcome(drawn)));
    end
  endtask

  task automatic run_case(string label, int length_n, int length_m, int underruns);
    run_case_at(label, length_n, length_m, underruns, 4, ACTIVE_H - 10, 3);
  endtask

  // One case at the token of line next = n in cycle T, with n in [low,
  // high]. The engine draws line n in length_n cycles and the lines m =
  // n + 1 to n + count in length_m, and the reset windows of case_rise and
  // case_length are relative to T.
  task automatic run_case_at(string label, int length_n, int length_m, int underruns, int low, int high, int count);
    int token;
    int line;
    int pulses;
    int take;
    int length;
    bit drawn;

    token = token_after(core_cycle + line_period + 100, low, high);
    line  = token_next(token);
    case_token = token;
    forced_length[line] = length_n;
    for (int i = 1; i <= count; i++) begin
      forced_length[line + i] = length_m;
    end
    for (int i = 0; i < 2; i++) begin
      if (case_length[i] > 0) begin
        plan_rise[i] = token + case_rise[i];
        plan_fall[i] = token + case_rise[i] + case_length[i] - 1;
      end
    end
    plan_on = 1'b1;
    pulses  = underrun_pulses;

    wait_cycle(token + 3 * line_period + 500);
    plan_on = 1'b0;

    // line n, started undisturbed a line earlier
    if (start_cycle[line] != token - line_period + 2) begin
      fail($sformatf("%s: line %0d taken in cycle %0d, %0d cycles off the token timing", label, line,
                     start_cycle[line], start_cycle[line] - token + line_period - 2));
    end
    check_shown(label, line, expected_drawn(token - line_period + 2, length_n, token - line_period), token);

    for (int i = 1; i <= count; i++) begin
      take  = expected_take(token + (i - 1) * line_period);
      length = length_m;
      drawn = expected_drawn(take, length, token + (i - 1) * line_period);
      check_start(label, line + i, take, token + (i - 1) * line_period);
      if (take >= 0 && start_dropped[line + i] != planned_reset(take)) begin
        fail($sformatf("%s: line %0d taken with ENGINE_RESET %0b", label, line + i, start_dropped[line + i]));
      end
      check_shown(label, line + i, drawn, token + (i - 1) * line_period);
    end

    if (underrun_pulses - pulses != underruns) begin
      fail($sformatf("%s: %0d UNDERRUN pulses, expected %0d", label, underrun_pulses - pulses, underruns));
    end
    for (int i = 0; i <= count; i++) begin
      forced_length[line + i] = 0;
    end
    clear_plan();
    cases_run++;
  endtask

  task automatic set_case(int window, int rise, int length);
    case_rise[window]   = rise;
    case_length[window] = length;
  endtask

  // +case=N runs case N alone in the tests that number their cases
  function automatic bit case_wanted(int index, string label);
    if (case_only >= 0 && case_only != index) begin
      cases_skipped++;
      return 1'b0;
    end
    $display("case %0d: %s", index, label);
    return 1'b1;
  endfunction

  task automatic finish_cases(int expected);
    $display("engine reset cases %0d", cases_run);
    if (cases_run != expected - cases_skipped) begin
      fail($sformatf("%0d cases run, expected %0d", cases_run, expected));
    end
  endtask

  // Reset rising in each cycle from the token T to just after the start
  task automatic test_engine_sweep();
    int lengths [9] = '{2, 3, 4, 5, 6, 8, 16, 64, 400};

    engine_setup();
    for (int rise = 0; rise <= 3; rise++) begin
      foreach (lengths[i]) begin
        clear_plan();
        set_case(0, rise, lengths[i]);
        run_case($sformatf("rise %s length %0d", at("T", rise), lengths[i]), 300, 600, 0);
      end
    end
    finish_cases(36);
  endtask

  // Reset across the token, with line n finished and unfinished at T
  task automatic test_engine_token();
    int rises [4] = '{-1, -2, -3, -6};
    int falls [6] = '{-1, 0, 1, 2, 5, 50};

    engine_setup();
    foreach (rises[i]) begin
      foreach (falls[j]) begin
        clear_plan();
        set_case(0, rises[i], falls[j] - rises[i] + 1);
        run_case($sformatf("rise %s fall %s", at("T", rises[i]), at("T", falls[j])), 300, 600, 0);
      end
    end

    // line n still drawn at the token, so the reset abandons it
    for (int rise = -3; rise <= 0; rise += 3) begin
      for (int fall = 0; fall <= 5; fall += 5) begin
        clear_plan();
        set_case(0, rise, fall - rise + 1);
        run_case($sformatf("slow line, rise %s fall %s", at("T", rise), at("T", fall)), 2 * line_period, 600, 0);
      end
    end
    finish_cases(28);
  endtask

  // Reset in the cycle in which the engine takes a start, prompt or held
  task automatic test_engine_take();
    int holds [3] = '{2, 3, 7};

    engine_setup();
    for (int length = 2; length <= 100; length = (length == 2) ? 5 : 100) begin
      clear_plan();
      set_case(0, 2, length);
      run_case($sformatf("rise T+2 length %0d", length), 300, 600, 0);
      if (length == 100) begin
        break;
      end
    end

    // a first reset holds the start, and a second meets its take or follows it
    foreach (holds[i]) begin
      for (int gap = 1; gap <= 2; gap++) begin
        clear_plan();
        set_case(0, 1, holds[i]);
        set_case(1, holds[i] + 1 + gap, 2);
        run_case($sformatf("hold %0d, second reset %0d cycles after the take", holds[i], gap - 1), 300, 600, 0);
      end
    end
    finish_cases(9);
  endtask

  // Reset across the clear pass of an underrun and the pass of a display start
  task automatic test_engine_clear();
    int lengths [4] = '{2, 10, 100, 300};
    int waited;

    engine_setup();

    // underrun at T, reset from T + 1 over the pass of the display buffer
    foreach (lengths[i]) begin
      clear_plan();
      set_case(0, 1, lengths[i]);
      run_case($sformatf("underrun, rise T+1 length %0d", lengths[i]), 2 * line_period, 600, 1);
    end

    // token while the bit is 1: no UNDERRUN for the unfinished line
    for (int length = 2; length <= 50; length += 48) begin
      clear_plan();
      set_case(0, 0, length);
      run_case($sformatf("underrun, rise T length %0d", length), 2 * line_period, 600, 0);
    end

    // display start: reset rising in the pass, falling in it, after it and
    // after the first token
    for (int i = 0; i < 3; i++) begin
      int pulses;
      int reset_fall;
      string label;

      label = $sformatf("start pass, fall %0d", i);
      disable_display();
      clear_plan();
      forced_length[0] = 600;
      forced_length[1] = 600;
      start_cycle[0]   = -1;
      start_cycle[1]   = -1;
      pulses = underrun_pulses;
      enable_display();
      waited = 0;
      while (!clear_busy && waited < 200) begin
        core_cycles(1);
        waited++;
      end
      plan_rise[0] = pass_start_cycle + 20;
      plan_fall[0] = pass_start_cycle + 100000;
      plan_on      = 1'b1;
      if (i == 0) begin
        plan_fall[0] = pass_start_cycle + 60;
      end else if (i == 1) begin
        wait_cycle(pass_start_cycle + pass_length + 2);
        plan_fall[0] = core_cycle + 30;
      end else begin
        while (due_line != 0) begin
          core_cycles(1);
        end
        plan_fall[0] = core_cycle + 40;
      end
      reset_fall = plan_fall[0];
      wait_first_lines();
      plan_on = 1'b0;
      check_start_pass(label, reset_fall);
      if (underrun_pulses != pulses) begin
        fail($sformatf("%s: %0d UNDERRUN pulses, expected 0", label, underrun_pulses - pulses));
      end
      forced_length[0] = 0;
      forced_length[1] = 0;
      cases_run++;
    end
    finish_cases(9);
  endtask

  // Until line 1 of a display start has been shown. Waiting for a whole
  // frame would let the next frame start lines 0 and 1 again.
  task automatic wait_first_lines();
    int waited;
    waited = 0;
    while (start_cycle[1] < 0 && waited < 4 * line_period) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(2 * line_period);
  endtask

  // Lines 0 and 1 after a display start with a reset of last cycle fall.
  // Line 1 is undisturbed and gives the first token, a line before its own.
  task automatic check_start_pass(string label, int fall);
    int first_token;
    int take;

    first_token = start_cycle[1] - 2 - line_period;
    take = ((fall + 1 > first_token + 1) ? fall + 1 : first_token + 1) + 1;
    if (start_cycle[1] < 0 || start_cycle[0] < 0) begin
      fail($sformatf("%s: lines 0 and 1 not started", label));
    end else if (start_cycle[0] != take) begin
      fail($sformatf("%s: line 0 taken in cycle %s, expected %s", label, at("T", start_cycle[0] - first_token),
                     at("T", take - first_token)));
    end
    if (start_cycle[0] <= pass_end_cycle && pass_end_cycle < first_token) begin
      fail($sformatf("%s: line 0 started during the clear pass", label));
    end
    if (pass_end_cycle - pass_start_cycle != pass_length) begin
      fail($sformatf("%s: clear pass of %0d cycles, %0d without a reset", label,
                     pass_end_cycle - pass_start_cycle, pass_length));
    end
    check_shown(label, 0, 1'b1, first_token);
    check_shown(label, 1, 1'b1, first_token);
  endtask

  // Display restarted with the engine reset still 1 or just released
  task automatic check_restart(string label, int line, int fall, int pulses);
    if (line < ACTIVE_H && start_cycle[line] >= 0) begin
      fail($sformatf("%s: pending line %0d taken in cycle %0d after the stop", label, line, start_cycle[line]));
    end
    check_start_pass(label, fall);
    if (underrun_pulses != pulses) begin
      fail($sformatf("%s: %0d UNDERRUN pulses, expected 0", label, underrun_pulses - pulses));
    end
  endtask

  // Start pending under a reset when the scanout stops, by SCANOUT_RESET
  // (stop 0) or DISPLAY_EN to 0 (stop 1). The reset falls during the stop,
  // during the start pass or after the first token.
  task automatic engine_stop_case(int stop, int fall_point, int delay);
    int token;
    int line;
    int pulses;
    int fall;
    string label;

    label = $sformatf("%s, reset from T+1, stop at T+%0d, fall %0d", (stop == 0) ? "scanout reset" : "disable",
                      delay, fall_point);
    token = token_after(core_cycle + line_period + 100, 4, ACTIVE_H - 10);
    line  = token_next(token) + 1;
    start_cycle[line] = -1;
    start_cycle[0]    = -1;
    start_cycle[1]    = -1;
    forced_length[0]  = 600;
    forced_length[1]  = 600;
    plan_rise[0] = token + 1;
    plan_fall[0] = token + 100000;
    plan_on      = 1'b1;
    pulses       = underrun_pulses;

    wait_cycle(token + delay);
    if (stop == 0) begin
      scanout_reset <= 1'b1;
      monitor_stop();
      core_cycles(delay % 3 + 1);
      scanout_reset <= 1'b0;
      if (fall_point == 0) begin
        plan_fall[0] = core_cycle + 2;
      end
      last_start = -1;
      monitor_restart();
    end else begin
      display_en <= 1'b0;
      monitor_stop();
      if (fall_point == 0) begin
        plan_fall[0] = core_cycle + 10;
      end
      wait_active(1'b0);
      core_cycles(20);
      expect_blank = 1'b1;
      core_cycles(100);
      enable_display();
    end
    if (fall_point == 1) begin
      while (!clear_busy) begin
        core_cycles(1);
      end
      plan_fall[0] = core_cycle + 30;
    end else if (fall_point == 2) begin
      while (due_line != 0) begin
        core_cycles(1);
      end
      plan_fall[0] = core_cycle + 40;
    end
    fall = plan_fall[0];
    wait_first_lines();
    plan_on = 1'b0;
    check_restart(label, line, fall, pulses);
    forced_length[0] = 0;
    forced_length[1] = 0;
    clear_plan();
    cases_run++;
  endtask

  task automatic test_engine_scanout();
    engine_setup();
    for (int fall_point = 0; fall_point < 3; fall_point++) begin
      engine_stop_case(0, fall_point, 1);
      engine_stop_case(0, fall_point, 6);
    end
    finish_cases(6);
  endtask

  task automatic test_engine_enable();
    int pulses;
    int fall;

    engine_setup();
    for (int fall_point = 0; fall_point < 3; fall_point++) begin
      engine_stop_case(1, fall_point, 4);
    end

    // enable written while the bit is 1, falling in the pass, after it
    // and after the first token
    for (int i = 0; i < 3; i++) begin
      disable_display();
      start_cycle[0]   = -1;
      start_cycle[1]   = -1;
      forced_length[0] = 600;
      forced_length[1] = 600;
      plan_rise[0] = core_cycle + 5;
      plan_fall[0] = core_cycle + 100000;
      plan_on      = 1'b1;
      pulses       = underrun_pulses;
      core_cycles(20);
      enable_display();
      while (!clear_busy) begin
        core_cycles(1);
      end
      if (i == 0) begin
        plan_fall[0] = core_cycle + 50;
      end else if (i == 1) begin
        plan_fall[0] = core_cycle + 400;
      end else begin
        while (due_line != 0) begin
          core_cycles(1);
        end
        plan_fall[0] = core_cycle + 40;
      end
      fall = plan_fall[0];
      wait_first_lines();
      plan_on = 1'b0;
      check_restart($sformatf("enable in reset, fall %0d", i), ACTIVE_H, fall, pulses);
      forced_length[0] = 0;
      forced_length[1] = 0;
      clear_plan();
      cases_run++;
    end
    finish_cases(6);
  endtask

  // Held start whose line then misses its token T', by the last reset
  // cycle, and a reset over several tokens
  task automatic test_engine_late();
    int befores [9] = '{400, 240, 100, 10, 6, 4, 3, 1, 0};

    engine_setup();
    foreach (befores[i]) begin
      clear_plan();
      set_case(0, 1, line_period - befores[i]);
      run_case($sformatf("reset T+1 to %s", at("T'", -befores[i])), 300, 300, 0);
    end
    clear_plan();
    set_case(0, 1, line_period + 3);
    run_case("reset T+1 to T'+3", 300, 300, 0);
    clear_plan();
    set_case(0, 1, 2 * line_period + 50);
    run_case("reset T+1 to T''+50", 300, 300, 0);
    finish_cases(11);
  endtask

  // Held start whose line m has its token T' within three cycles of the
  // last reset cycle. The start is issued no later than T' - 2, so the
  // engine never takes it in T', and the line is shown as CLEAR_COLOR
  // without UNDERRUN. The start of line m + 1 is taken in T' + 2.
  task automatic edge_case(int index, int lead, int low, int high);
    string label;
    int    token;
    int    line;
    int    take;

    label = $sformatf("reset T+1 to %s, line %0d", at("T'", -lead), high + 1);
    if (low != high) begin
      label = $sformatf("reset T+1 to %s", at("T'", -lead));
    end
    if (!case_wanted(index, label)) begin
      return;
    end
    clear_plan();
    set_case(0, 1, line_period - lead);
    run_case_at(label, 300, 300, 0, low, high, (high + 3 < ACTIVE_H) ? 3 : 1);

    token = case_token + line_period;
    line  = token_next(token);
    take  = (lead >= 3) ? token - lead + 2 : -1;
    if (take < 0 && start_cycle[line] > token - line_period) begin
      fail($sformatf("%s: line %0d taken in cycle %s, expected no start", label, line,
                     at("T'", start_cycle[line] - token)));
    end else if (take >= 0 && start_cycle[line] != take) begin
      fail($sformatf("%s: line %0d taken in cycle %s, expected %s", label, line, at("T'", start_cycle[line] - token),
                     at("T'", take - token)));
    end
    check_shown(label, line, 1'b0, token);
    if (line + 1 < ACTIVE_H) begin
      if (start_cycle[line + 1] != token + 2 || start_dropped[line + 1]) begin
        fail($sformatf("%s: line %0d taken in cycle %s, expected T'+2", label, line + 1,
                       at("T'", start_cycle[line + 1] - token)));
      end
      check_shown(label, line + 1, 1'b1, token + line_period);
    end
  endtask

  task automatic test_engine_edge();
    engine_setup();
    for (int lead = 3; lead >= 0; lead--) begin
      edge_case(3 - lead, lead, 4, ACTIVE_H - 10);
    end

    // Line 479 has no next start, so an engine that took it in T' would
    // draw into the buffer that the scanout reads.
    edge_case(4, 3, ACTIVE_H - 2, ACTIVE_H - 2);
    edge_case(5, 2, ACTIVE_H - 2, ACTIVE_H - 2);
    finish_cases(6);
  endtask

  // Scanout stop in cycle S = T + offset with the start of line m pending
  // since T + 1. With held set, ENGINE_RESET is 1 from T - 40 and falls in
  // S, written together with the stop. SCANOUT_RESET lasts length cycles,
  // and DISPLAY_EN is written back to 1 once DISPLAY_ACTIVE has fallen.
  // Line m is drawn in every cycle of two lines if the engine takes it, so
  // that any such start meets the clear pass of the restart.
  task automatic stop_case(int index, bit disabling, bit held, int offset, int length);
    string label;
    int    token;
    int    line;
    int    stop;
    int    fall;
    int    pulses;
    int    starts_before;
    int    draws_before;

    label = disabling ? "DISPLAY_EN to 0" : $sformatf("a %0d-cycle SCANOUT_RESET", length);
    label = held ? $sformatf("reset from T-40, cleared by %s in T+%0d", label, offset)
                 : $sformatf("%s in T+%0d", label, offset);
    if (!case_wanted(index, label)) begin
      return;
    end

    token = token_after(core_cycle + line_period + 100, 4, ACTIVE_H - 10);
    line  = token_next(token) + 1;
    stop  = token + offset;
    fall  = held ? stop - 1 : -1;
    clear_plan();
    start_cycle[line]   = -1;
    start_cycle[0]      = -1;
    start_cycle[1]      = -1;
    forced_length[0]    = 600;
    forced_length[1]    = 600;
    forced_length[line] = 2 * line_period;
    drawn_through       = line;
    if (held) begin
      plan_rise[0] = token - 40;
      plan_fall[0] = fall;
    end
    plan_on       = 1'b1;
    stop_disables = disabling;
    stop_rise     = stop;
    stop_fall     = disabling ? stop + 100000 : stop + length - 1;
    pulses        = underrun_pulses;
    starts_before = stop_starts;
    draws_before  = stop_draws + pass_draws;

    wait_cycle(stop - 3);
    monitor_stop();
    wait_cycle(stop + length + 3);
    if (stop_cycle != stop) begin
      fail($sformatf("%s: stop seen in cycle %s, planned for %s", label, at("T", stop_cycle - token),
                     at("T", stop - token)));
    end
    if (held && reset_last != fall) begin
      fail($sformatf("%s: ENGINE_RESET last 1 in cycle %s, planned for %s", label, at("T", reset_last - token),
                     at("T", fall - token)));
    end

    if (disabling) begin
      display_en <= 1'b0;
      core_cycles(2);
      stop_rise = -1;
      stop_fall = -1;
      wait_active(1'b0);
      core_cycles(20);
      expect_blank = 1'b1;
      core_cycles(100);
      enable_display();
    end else begin
      stop_rise  = -1;
      stop_fall  = -1;
      last_start = -1;
      monitor_restart();
    end
    wait_first_lines();
    plan_on = 1'b0;

    if (start_cycle[line] >= 0) begin
      fail($sformatf("%s: line %0d taken in cycle %s with the stop in %s, expected no start", label, line,
                     at("T", start_cycle[line] - token), at("T", stop - token)));
    end
    if (restart_pass_end <= stop) begin
      fail($sformatf("%s: no clear pass ended after the stop", label));
    end
    check_start_pass(label, fall);
    if (underrun_pulses != pulses) begin
      fail($sformatf("%s: %0d UNDERRUN pulses, expected 0", label, underrun_pulses - pulses));
    end
    $display("%s: starts after the stop %0d, words drawn after it %0d", label, stop_starts - starts_before,
             stop_draws + pass_draws - draws_before);

    forced_length[0]    = 0;
    forced_length[1]    = 0;
    forced_length[line] = 0;
    drawn_through       = -1;
    stop_draws          = 0;
    pass_draws          = 0;
    clear_plan();
    cases_run++;
    find_token_base();
  endtask

  task automatic test_engine_stop();
    engine_setup();
    stop_case(0, 1'b0, 1'b1, 1, 1);
    stop_case(1, 1'b0, 1'b1, 400, 3);
    stop_case(2, 1'b1, 1'b1, 1, 0);
    stop_case(3, 1'b1, 1'b1, 400, 0);
    stop_case(4, 1'b0, 1'b0, 1, 1);
    stop_case(5, 1'b0, 1'b0, 1, 30);
    stop_case(6, 1'b1, 1'b0, 1, 0);
    finish_cases(7);
  endtask

  // ==========================================================================
  // Display disable
  // ==========================================================================

  // DISPLAY_EN falls to 0 once the panel reaches pixel h of line, with the
  // monitor still on. The line must be sent whole, the panel must then be
  // blank, and DISPLAY_ACTIVE must fall within three core cycles after the
  // last pixel clock of the line starts. With back above 0, DISPLAY_EN is
  // written back to 1 after back cycles, and the display must start again
  // only after the stop, with a whole frame. In the last 4 pixel clocks of
  // a line (next set) the next line may be sent whole as well.
  localparam real FINISH_ACTIVE_CYCLES = 3.0;

  int disable_cases = 0;
  int next_lines    = 0;

  task automatic disable_case(int line, int h, int back, bit next = 1'b0);
    string label;
    int    pulses;
    int    waited;
    int    following;
    real   delay;

    label = $sformatf("DISPLAY_EN to 0 at h %0d of line %0d", h, line);
    if (back > 0) begin
      label = $sformatf("%s, back to 1 after %0d cycles", label, back);
    end
    waited = 0;
    while (!(monitor_state == MON_CHECK && ref_v == line && ref_h >= h) && waited < 3 * int'(v_total) * line_cycles) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 3 * int'(v_total) * line_cycles) begin
      fail($sformatf("%s: panel never reached the pixel", label));
      return;
    end

    pulses         = underrun_pulses;
    following      = (line + 1) % int'(v_total);
    active_fall    = 0;
    finish_line    = -1;
    finish_restart = back > 0;
    finish_next    = next;
    finish_armed   = 1'b1;
    display_en <= 1'b0;
    if (back > 0) begin
      core_cycles(back);
      last_start = -1;
      display_en <= 1'b1;
    end

    waited = 0;
    while (finish_armed && waited < 3 * line_cycles) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(4);
    delay = (active_fall - finish_edge) / core_period;
    if (finish_armed) begin
      fail($sformatf("%s: line not finished", label));
      finish_armed = 1'b0;
    end else if (finish_line != line && !(next && finish_line == following)) begin
      if (next) begin
        fail($sformatf("%s: panel stopped after line %0d, expected %0d or %0d", label, finish_line, line, following));
      end else begin
        fail($sformatf("%s: panel stopped after line %0d, expected %0d", label, finish_line, line));
      end
    end else if (active_fall == 0) begin
      fail($sformatf("%s: DISPLAY_ACTIVE still 1 after the last pixel clock of line %0d", label, finish_line));
    end else if (active_fall < finish_edge || delay > FINISH_ACTIVE_CYCLES) begin
      fail($sformatf("%s: DISPLAY_ACTIVE fell %.2f core cycles after the last pixel clock of the line started",
                     label, delay));
    end
    finish_next     = 1'b0;
    finish_deciding = 1'b0;
    if (finish_line == following) begin
      next_lines++;
      $display("%s: lines %0d and %0d sent whole, DISPLAY_ACTIVE fell %.2f core cycles after the last pixel clock of %0d started",
               label, line, finish_line, delay, finish_line);
    end else begin
      $display("%s: line %0d sent whole, DISPLAY_ACTIVE fell %.2f core cycles after its last pixel clock started",
               label, finish_line, delay);
    end

    if (back > 0) begin
      wait_active(1'b1);
    end else begin
      core_cycles(20);
      check_engine_stopped("display disable");
    end
    if (underrun_pulses != pulses) begin
      fail($sformatf("%s: %0d UNDERRUN pulses, expected 0", label, underrun_pulses - pulses));
    end
    disable_cases++;
  endtask

  // DISPLAY_EN falls offset core cycles after DISPLAY_ACTIVE is seen at 1,
  // when the core side has started and the clear pass of the start is under
  // way. The pixel side must finish line V_TOTAL - 2, which the monitor
  // follows from its hsync, the pass must still run to its end, and no line
  // may start.
  int start_cases = 0;

  task automatic start_disable_case(int offset);
    string label;
    int    pulses;
    int    seen_starts;
    int    passes;
    int    waited;
    real   delay;

    label = $sformatf("DISPLAY_EN to 0 in cycle %0d after DISPLAY_ACTIVE rose", offset);
    pulses        = underrun_pulses;
    seen_starts   = starts;
    passes        = start_passes;
    expect_blank  = 1'b0;
    last_start    = -1;
    monitor_state = MON_START_LINE;
    @(posedge clk_core);
    display_en <= 1'b1;
    wait_active(1'b1);
    core_cycles(offset);

    active_fall    = 0;
    finish_line    = -1;
    finish_restart = 1'b0;
    finish_armed   = 1'b1;
    display_en <= 1'b0;

    waited = 0;
    while (finish_armed && waited < 2 * line_cycles) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(4);
    delay = (active_fall - finish_edge) / core_period;
    if (finish_armed) begin
      fail($sformatf("%s: line %0d not finished", label, int'(v_total) - 2));
      finish_armed  = 1'b0;
      monitor_state = MON_IDLE;
    end else if (finish_line != int'(v_total) - 2) begin
      fail($sformatf("%s: panel stopped after line %0d, expected %0d", label, finish_line, int'(v_total) - 2));
    end else if (active_fall == 0) begin
      fail($sformatf("%s: DISPLAY_ACTIVE still 1 after the last pixel clock of line %0d", label, finish_line));
    end else if (active_fall < finish_edge || delay > FINISH_ACTIVE_CYCLES) begin
      fail($sformatf("%s: DISPLAY_ACTIVE fell %.2f core cycles after the last pixel clock of the line started",
                     label, delay));
    end
    $display("%s: line %0d sent whole, DISPLAY_ACTIVE fell %.2f core cycles after its last pixel clock started",
             label, finish_line, delay);

    core_cycles(20);
    check_engine_stopped(label);
    if (start_passes != passes + 1) begin
      fail($sformatf("%s: %0d clear passes of the start ended, expected 1", label, start_passes - passes));
    end
    if (starts != seen_starts) begin
      fail($sformatf("%s: %0d lines started, expected none", label, starts - seen_starts));
    end
    if (underrun_pulses != pulses) begin
      fail($sformatf("%s: %0d UNDERRUN pulses, expected 0", label, underrun_pulses - pulses));
    end
    start_cases++;
  endtask

  task automatic test_disable();
    int passes;
    int last;

    set_timing(1056, 840, 968, 525, 493, 496);
    enable_display();
    wait_frames(1);

    // early and late in the active part, either side of the token, in the
    // horizontal blank and in a line of the vertical blank
    disable_case(10, 4, 0);
    enable_display();
    wait_frames(1);
    disable_case(200, 400, 0);
    enable_display();
    wait_frames(1);
    disable_case(300, 780, 0);
    enable_display();
    wait_frames(1);
    disable_case(301, 796, 0);
    enable_display();
    wait_frames(1);
    disable_case(400, 900, 0);
    enable_display();
    wait_frames(1);
    disable_case(500, 100, 0);
    enable_display();
    wait_frames(1);

    // an enable written while the line is still being sent
    disable_case(120, 20, 30);
    wait_frames(1);

    // Just ahead of the last 4 pixel clocks and in each of them. The monitor
    // checks every pixel from the restart up to the next case.
    last = int'(h_total) - 1;
    disable_case(210, last - 7, 0);
    enable_display();
    disable_case(220, last - 3, 0, 1'b1);
    enable_display();
    disable_case(230, last - 2, 0, 1'b1);
    enable_display();
    disable_case(240, last - 1, 0, 1'b1);
    enable_display();
    disable_case(250, last, 0, 1'b1);
    enable_display();
    disable_case(ACTIVE_H - 1, last - 1, 0, 1'b1);

    // as the core side starts
    start_disable_case(0);
    start_disable_case(1);
    start_disable_case(3);
    enable_display();
    wait_frames(1);

    // shortest legal line, a blank of three pixel clocks
    disable_case(50, 5, 0);
    set_timing(803, 801, 803, 490, 482, 485);
    last = 802;
    enable_display();
    wait_frames(1);
    disable_case(50, 5, 0);
    enable_display();
    disable_case(51, last - 7, 0);
    enable_display();
    disable_case(52, last - 3, 0, 1'b1);
    enable_display();
    disable_case(53, last, 0, 1'b1);
    start_disable_case(0);
    enable_display();
    wait_frames(1);

    passes = start_passes;
    $display("disable cases %0d, %0d of them sending the next line, start cases %0d, clear passes of a start %0d, each %0d cycles of CLEAR_BUSY",
             disable_cases, next_lines, start_cases, passes, START_PASS_CYCLES);
    if (disable_cases != 18 || start_cases != 4 || passes != 23) begin
      fail($sformatf("%0d disable cases, %0d start cases and %0d start passes, expected 18, 4 and 23", disable_cases,
                     start_cases, passes));
    end
    if (underrun_pulses != 0) begin
      fail($sformatf("%0d underruns without a slow line", underrun_pulses));
    end
  endtask

  // ==========================================================================
  // Pixel clock stopped during a disable
  // ==========================================================================

  // DISPLAY_EN falls at pixel h of line, and clk_pix stops run pixel clocks
  // later, or one core cycle after the write with run at 0. Without clk_pix
  // the line never ends, so DISPLAY_ACTIVE stays 1 and an enable written
  // meanwhile waits. A SCANOUT_RESET pulse of length cycles must still clear
  // DISPLAY_ACTIVE, at the latest 4 core cycles after the bit clears, the
  // end of the whole reset. Once clk_pix runs again the panel stays blank
  // until an enable, and the frame that follows must be whole.
  localparam int STOPPED_LINES      = 10;
  localparam int STOPPED_ENABLE     = 1000;
  localparam int RESET_CLEAR_CYCLES = 4;

  int pix_stop_cases = 0;

  task automatic pix_stop_case(int line, int h, int run, int length);
    string   label;
    int      pulses;
    int      seen_starts;
    int      passes;
    int      waited;
    int      active_low;
    int      active_high;
    int      busy_high;
    realtime cleared;
    real     delay;

    label = $sformatf("DISPLAY_EN to 0 at h %0d of line %0d, clk_pix stopped ", h, line);
    label = (run > 0) ? $sformatf("%s%0d pixel clocks later", label, run) : $sformatf("%sone core cycle later", label);
    waited = 0;
    while (!(monitor_state == MON_CHECK && ref_v == line && ref_h >= h) && waited < 3 * int'(v_total) * line_cycles) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 3 * int'(v_total) * line_cycles) begin
      fail($sformatf("%s: panel never reached the pixel", label));
      return;
    end

    pulses         = underrun_pulses;
    seen_starts    = starts;
    passes         = start_passes;
    finish_line    = -1;
    finish_restart = 1'b0;
    finish_next    = 1'b0;
    finish_armed   = 1'b1;
    display_en <= 1'b0;
    if (run > 0) begin
      waited = 0;
      while (!(ref_v == line && ref_h >= h + run) && waited < line_cycles) begin
        core_cycles(1);
        waited++;
      end
    end else begin
      core_cycles(1);
    end
    pix_stopped = 1'b1;

    // the line never ends
    active_low = 0;
    for (int i = 0; i < STOPPED_LINES * line_cycles; i++) begin
      core_cycles(1);
      if (!display_active) begin
        active_low++;
      end
    end
    if (active_low > 0) begin
      fail($sformatf("%s: DISPLAY_ACTIVE 0 in %0d of %0d core cycles without clk_pix, expected 1", label, active_low,
                     STOPPED_LINES * line_cycles));
    end
    check_engine_stopped(label);

    // an enable waits for DISPLAY_ACTIVE to fall
    active_low = 0;
    busy_high  = 0;
    display_en <= 1'b1;
    for (int i = 0; i < STOPPED_ENABLE; i++) begin
      core_cycles(1);
      if (!display_active) begin
        active_low++;
      end
      if (clear_busy) begin
        busy_high++;
      end
    end
    if (active_low > 0 || busy_high > 0) begin
      fail($sformatf("%s: enable without clk_pix gave DISPLAY_ACTIVE 0 in %0d and CLEAR_BUSY 1 in %0d of %0d core cycles, expected none",
                     label, active_low, busy_high, STOPPED_ENABLE));
    end
    display_en <= 1'b0;
    core_cycles(2);

    // scanout reset without clk_pix
    active_fall = 0;
    scanout_reset <= 1'b1;
    core_cycles(length);
    scanout_reset <= 1'b0;
    cleared = $realtime;
    core_cycles(RESET_CLEAR_CYCLES + 2);
    delay = (active_fall - cleared) / core_period;
    if (display_active) begin
      fail($sformatf("%s: DISPLAY_ACTIVE still 1 %0d core cycles after a %0d-cycle SCANOUT_RESET cleared", label,
                     RESET_CLEAR_CYCLES + 2, length));
    end else if (active_fall == 0) begin
      fail($sformatf("%s: DISPLAY_ACTIVE already 0 before a %0d-cycle SCANOUT_RESET", label, length));
    end else if (delay > RESET_CLEAR_CYCLES) begin
      fail($sformatf("%s: DISPLAY_ACTIVE fell %.2f core cycles after a %0d-cycle SCANOUT_RESET cleared, expected at most %0d",
                     label, delay, length, RESET_CLEAR_CYCLES));
    end
    $display("%s: DISPLAY_ACTIVE 1 for %0d line periods, fell %.2f core cycles after a %0d-cycle SCANOUT_RESET cleared",
             label, STOPPED_LINES, delay, length);
    core_cycles(200);
    if (display_active) begin
      fail($sformatf("%s: DISPLAY_ACTIVE 1 without clk_pix 200 core cycles after the scanout reset", label));
    end

    // clk_pix again, display still disabled
    monitor_stop();
    finish_armed = 1'b0;
    expect_blank = 1'b1;
    pix_stopped  = 1'b0;
    active_high  = 0;
    busy_high    = 0;
    for (int i = 0; i < 2 * line_cycles; i++) begin
      core_cycles(1);
      if (display_active) begin
        active_high++;
      end
      if (clear_busy) begin
        busy_high++;
      end
    end
    if (active_high > 0 || busy_high > 0) begin
      fail($sformatf("%s: with clk_pix again and DISPLAY_EN at 0, DISPLAY_ACTIVE 1 in %0d and CLEAR_BUSY 1 in %0d core cycles",
                     label, active_high, busy_high));
    end
    if (starts != seen_starts || start_passes != passes) begin
      fail($sformatf("%s: %0d lines and %0d clear passes started with the display stopped", label,
                     starts - seen_starts, start_passes - passes));
    end
    if (underrun_pulses != pulses) begin
      fail($sformatf("%s: %0d UNDERRUN pulses, expected 0", label, underrun_pulses - pulses));
    end

    enable_display();
    pix_stop_cases++;
  endtask

  task automatic test_pix_stop();
    set_timing(1056, 840, 968, 525, 493, 496);
    enable_display();
    wait_frames(1);

    pix_stop_case(200, 100, 400, 2);
    wait_frames(1);
    pix_stop_case(300, 600, 0, 1);
    wait_frames(1);

    $display("clk_pix stop cases %0d, clear passes of a start %0d", pix_stop_cases, start_passes);
    if (pix_stop_cases != 2 || start_passes != 3) begin
      fail($sformatf("%0d clk_pix stop cases and %0d start passes, expected 2 and 3", pix_stop_cases, start_passes));
    end
    if (underrun_pulses != 0) begin
      fail($sformatf("%0d underruns without a slow line", underrun_pulses));
    end
  endtask

  // ==========================================================================
  // BIST with the pixel clock stopped
  // ==========================================================================

  // clk_pix stops at pixel h of line, one core cycle after a DISPLAY_EN
  // write of 0 or with the display left on, and BIST then starts. BIST stops
  // the scanout at once, and a stop by reset needs no clk_pix, so
  // DISPLAY_ACTIVE must fall within the 4 core cycles in which a scanout
  // reset ends, and stay 0 for a march of 10,240 core cycles, with no
  // UNDERRUN, no line start and no clear pass. With resume set clk_pix runs
  // again halfway through the march and the panel must be blank from its
  // first edge. BIST then ends. With DISPLAY_EN at 1 the display starts as
  // on an enable once clk_pix runs, and before that DISPLAY_ACTIVE stays 0.
  // With DISPLAY_EN at 0 it stays stopped until an enable. Either way the
  // frame that follows must be whole, every line drawn.
  localparam int MARCH_CYCLES = 10240;

  int bist_stop_cases = 0;

  task automatic bist_stop_case(int line, int h, bit disabling, bit resume);
    string   label;
    int      pulses;
    int      seen_starts;
    int      passes;
    int      cleared;
    int      waited;
    int      active_high;
    int      busy_high;
    realtime requested;
    real     delay;

    label = $sformatf("clk_pix stopped at h %0d of line %0d", h, line);
    if (disabling) begin
      label = {label, " one core cycle after DISPLAY_EN to 0"};
    end else begin
      label = {label, " with the display on"};
    end
    label = {label, ", BIST started"};
    if (resume) begin
      label = {label, ", clk_pix back during the march"};
    end
    waited = 0;
    while (!(monitor_state == MON_CHECK && ref_v == line && ref_h >= h) && waited < 3 * int'(v_total) * line_cycles) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 3 * int'(v_total) * line_cycles) begin
      fail($sformatf("%s: panel never reached the pixel", label));
      return;
    end

    pulses      = underrun_pulses;
    seen_starts = starts;
    passes      = start_passes;
    if (disabling) begin
      finish_line    = -1;
      finish_restart = 1'b0;
      finish_next    = 1'b0;
      finish_armed   = 1'b1;
      display_en <= 1'b0;
    end
    core_cycles(1);
    pix_stopped = 1'b1;
    core_cycles(2 * line_cycles);
    if (!display_active) begin
      fail($sformatf("%s: DISPLAY_ACTIVE 0 without clk_pix before BIST", label));
    end

    // BIST start
    active_fall = 0;
    @(posedge clk_core);
    bist_stop_req <= 1'b1;
    requested = $realtime;
    monitor_stop();
    finish_armed = 1'b0;
    waited = 0;
    while (!scanout_idle && waited <= 100) begin
      core_cycles(1);
      waited++;
    end
    if (!scanout_idle) begin
      fail($sformatf("%s: scanout_idle not reported without clk_pix", label));
    end
    delay = (active_fall - requested) / core_period;
    if (display_active) begin
      fail($sformatf("%s: DISPLAY_ACTIVE still 1 %0d core cycles after the BIST start", label, waited));
    end else if (active_fall == 0) begin
      fail($sformatf("%s: DISPLAY_ACTIVE already 0 before the BIST start", label));
    end else if (delay > RESET_CLEAR_CYCLES) begin
      fail($sformatf("%s: DISPLAY_ACTIVE fell %.2f core cycles after the BIST start, expected at most %0d", label,
                     delay, RESET_CLEAR_CYCLES));
    end
    core_cycles(4);
    check_engine_stopped(label);

    // the march leaves both buffers dirty
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int w = 0; w < 256; w++) begin
          lb_mem[b][l][w] = next_random();
        end
      end
    end
    active_high = 0;
    busy_high   = 0;
    for (int i = 0; i < MARCH_CYCLES; i++) begin
      if (resume && i == MARCH_CYCLES / 2) begin
        expect_blank = 1'b1;
        pix_stopped  = 1'b0;
      end
      core_cycles(1);
      if (display_active) begin
        active_high++;
      end
      if (clear_busy) begin
        busy_high++;
      end
    end
    if (active_high > 0 || busy_high > 0) begin
      fail($sformatf("%s: DISPLAY_ACTIVE 1 in %0d and CLEAR_BUSY 1 in %0d of %0d core cycles of the march", label,
                     active_high, busy_high, MARCH_CYCLES));
    end
    if (starts != seen_starts) begin
      fail($sformatf("%s: %0d lines started during BIST", label, starts - seen_starts));
    end

    // BIST end
    cleared = lines_cleared;
    @(posedge clk_core);
    bist_stop_req <= 1'b0;
    last_start = -1;
    if (pix_stopped) begin
      active_high = 0;
      busy_high   = 0;
      for (int i = 0; i < 2 * line_cycles; i++) begin
        core_cycles(1);
        if (display_active) begin
          active_high++;
        end
        if (clear_busy) begin
          busy_high++;
        end
      end
      if (active_high > 0 || busy_high > 0 || starts != seen_starts) begin
        fail($sformatf("%s: after BIST without clk_pix, DISPLAY_ACTIVE 1 in %0d and CLEAR_BUSY 1 in %0d core cycles, %0d lines started",
                       label, active_high, busy_high, starts - seen_starts));
      end
      expect_blank = 1'b1;
      pix_stopped  = 1'b0;
    end
    if (display_en) begin
      expect_blank = 1'b0;
      monitor_restart();
      wait_active(1'b1);
    end else begin
      active_high = 0;
      for (int i = 0; i < 2 * line_cycles; i++) begin
        core_cycles(1);
        if (display_active || clear_busy) begin
          active_high++;
        end
      end
      if (active_high > 0 || starts != seen_starts || start_passes != passes) begin
        fail($sformatf("%s: with clk_pix again and DISPLAY_EN at 0, DISPLAY_ACTIVE or CLEAR_BUSY 1 in %0d core cycles, %0d lines and %0d clear passes started",
                       label, active_high, starts - seen_starts, start_passes - passes));
      end
      enable_display();
    end

    // a whole frame
    wait_frames(1);
    if (start_passes != passes + 1) begin
      fail($sformatf("%s: %0d clear passes of a start, expected 1", label, start_passes - passes));
    end
    if (lines_cleared != cleared) begin
      fail($sformatf("%s: %0d lines shown as CLEAR_COLOR in the frame after BIST", label, lines_cleared - cleared));
    end
    if (underrun_pulses != pulses) begin
      fail($sformatf("%s: %0d UNDERRUN pulses, expected 0", label, underrun_pulses - pulses));
    end
    $display("%s: DISPLAY_ACTIVE fell %.2f core cycles after the BIST start, then a whole frame", label, delay);
    bist_stop_cases++;
  endtask

  task automatic test_pix_stop_bist();
    int frames;

    set_timing(900, 820, 860, 490, 482, 485);
    enable_display();
    wait_frames(1);

    frames = frames_checked;
    bist_stop_case(100, 300, 1'b1, 1'b0);
    bist_stop_case(200, 500, 1'b0, 1'b1);
    bist_stop_case(300, 850, 1'b0, 1'b0);

    $display("BIST cases without clk_pix %0d, frames checked after them %0d, clear passes of a start %0d",
             bist_stop_cases, frames_checked - frames, start_passes);
    if (bist_stop_cases != 3 || start_passes != 4) begin
      fail($sformatf("%0d BIST cases without clk_pix and %0d start passes, expected 3 and 4", bist_stop_cases,
                     start_passes));
    end
    if (underrun_pulses != 0) begin
      fail($sformatf("%0d underruns without a slow line", underrun_pulses));
    end
  endtask

  // ==========================================================================
  // Display start met by a disable
  // ==========================================================================

  // Every case writes DISPLAY_EN to 1 in one quarter of the clk_pix period
  // after a pixel edge and back to 0 delay core cycles later. V_SYNC.START
  // is V_TOTAL - 2, so the pins leave blank exactly at h = 0 of the line
  // that a start sends first. A disable that takes effect before
  // DISPLAY_ACTIVE rises must keep the panel blank for over two lines, with
  // DISPLAY_ACTIVE at 0 from a line after the disable on. A short pulse of
  // DISPLAY_ACTIVE after the disable is counted, not failed. Where
  // DISPLAY_ACTIVE rose first, that line must be sent whole from h = 0 and
  // the pixel side must then stop as for any disable. A rise in the very
  // cycle of the disable may go either way.
  localparam int  CANCEL_PHASES     = 4;
  localparam int  CANCEL_DELAYS     = 28;
  localparam real START_CORE_CYCLES = 2.0;
  localparam real START_PIX_CYCLES  = 4.0;
  localparam real RISE_EARLY_CYCLES = 1.0;
  localparam real RISE_LATE_CYCLES  = 3.0;
  localparam real TIME_SLACK        = 0.01;

  int  cancelled_cases [CANCEL_PHASES];
  int  finished_cases [CANCEL_PHASES];
  int  same_cycle_cases [CANCEL_PHASES];
  int  cancel_passes = 0;
  int  cancel_pulses = 0;
  real rise_first    = 1000.0;
  real rise_last     = 0.0;
  real start_latest  = 0.0;

  function automatic int pix_phase_bin(int parts);
    real phase;
    int  part;
    phase = ($realtime - pix_rise_time) / pix_period;
    part  = int'($floor(phase * real'(parts)));
    return (part < 0) ? 0 : (part >= parts) ? parts - 1 : part;
  endfunction

  function automatic bit pins_blank();
    bit hsync_on;
    bit vsync_on;
    hsync_on = hsync_pol ? lcd_hsync : !lcd_hsync;
    vsync_on = vsync_pol ? lcd_vsync : !lcd_vsync;
    return !lcd_de && {lcd_r, lcd_g, lcd_b} == 18'd0 && !hsync_on && !vsync_on;
  endfunction

  // Start bound after the enable and the rise of DISPLAY_ACTIVE against the
  // pixel edge before the start
  task automatic check_start_edge(string label, realtime enabled, bit bounded);
    real bound;
    real lead;
    if (start_edge == 0) begin
      fail($sformatf("%s: DISPLAY_ACTIVE rose but the pins did not start", label));
      return;
    end
    bound = START_CORE_CYCLES * core_period + START_PIX_CYCLES * pix_period;
    if (bounded && (start_edge <= enabled || start_edge - enabled > bound + TIME_SLACK)) begin
      fail($sformatf("%s: pins started h 0 v %0d %.2f ns after the enable, expected within %.2f ns", label,
                     int'(v_total) - 2, start_edge - enabled, bound));
    end
    if (bounded && start_edge - enabled > start_latest) begin
      start_latest = start_edge - enabled;
    end
    lead = (active_rise - start_before) / core_period;
    if (lead < RISE_EARLY_CYCLES - TIME_SLACK || lead > RISE_LATE_CYCLES + TIME_SLACK) begin
      fail($sformatf("%s: DISPLAY_ACTIVE rose %.2f core cycles after the clk_pix edge before the start, expected 1 to 3",
                     label, lead));
    end
  endtask

  // The line in progress must have been sent whole and DISPLAY_ACTIVE must
  // have fallen within 3 core cycles after its last pixel clock started.
  task automatic check_finished(string label, int line);
    real delay;
    delay = (active_fall - finish_edge) / core_period;
    if (finish_armed) begin
      fail($sformatf("%s: line %0d not finished", label, line));
    end else if (finish_line != line) begin
      fail($sformatf("%s: panel stopped after line %0d, expected %0d", label, finish_line, line));
    end else if (display_active || active_fall < active_rise) begin
      fail($sformatf("%s: DISPLAY_ACTIVE still 1 after the last pixel clock of line %0d", label, line));
    end else if (active_fall < finish_edge || delay > FINISH_ACTIVE_CYCLES) begin
      fail($sformatf("%s: DISPLAY_ACTIVE fell %.2f core cycles after the last pixel clock of the line started",
                     label, delay));
    end
  endtask

  task automatic enable_cancel_case(int phase, int delay);
    string   label;
    int      pulses;
    int      seen_starts;
    int      passes;
    int      waited;
    realtime enabled;
    realtime disabled;
    realtime rose;
    real     rise;
    bit      earlier;
    bit      same;
    bit      cancelled;

    label = $sformatf("DISPLAY_EN to 1 at clk_pix phase %0d/%0d, to 0 %0d core cycles later", phase, CANCEL_PHASES,
                      delay);
    pulses         = underrun_pulses;
    seen_starts    = starts;
    passes         = start_passes;
    active_rise    = 0;
    active_fall    = 0;
    start_edge     = 0;
    finish_line    = -1;
    finish_restart = 1'b0;
    finish_next    = 1'b0;
    finish_armed   = 1'b1;
    expect_blank   = 1'b0;
    last_start     = -1;
    monitor_state  = MON_START_EDGE;

    // enable in the wanted phase, disable delay cycles later
    waited = 0;
    @(posedge clk_core);
    while (pix_phase_bin(CANCEL_PHASES) != phase && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    display_en <= 1'b1;
    enabled = $realtime;
    core_cycles(delay);
    display_en <= 1'b0;
    disabled = $realtime;
    core_cycles(line_cycles + 200);

    // The rise decides the kind of case. Where DISPLAY_ACTIVE rose after the
    // disable it must be back at 0, with the panel blank.
    rise      = (active_rise == 0) ? 0.0 : (active_rise - enabled) / core_period;
    rose      = active_rise;
    earlier   = active_rise == 0 || active_rise > disabled + TIME_SLACK;
    same      = !earlier && active_rise > disabled - TIME_SLACK;
    cancelled = earlier || (same && monitor_state == MON_START_EDGE);
    if (cancelled) begin
      if (monitor_state != MON_START_EDGE) begin
        fail($sformatf("%s: panel left blank after a disable that took effect before DISPLAY_ACTIVE rose", label));
      end
      if (display_active) begin
        fail($sformatf("%s: DISPLAY_ACTIVE 1 a line period after a disable that took effect before it rose", label));
      end
      monitor_state = MON_IDLE;
      finish_armed  = 1'b0;
      expect_blank  = 1'b1;
      core_cycles(line_cycles);
      if (active_rise != rose || display_active) begin
        fail($sformatf("%s: DISPLAY_ACTIVE rose %.2f core cycles after a disable that cancelled the start", label,
                       (active_rise - disabled) / core_period));
      end
      if (start_passes != passes) begin
        cancel_passes++;
      end
      if (same) begin
        same_cycle_cases[phase]++;
        $display("%s: DISPLAY_ACTIVE rose in the cycle of the disable and fell %.2f core cycles later, panel blank",
                 label, (active_fall - rose) / core_period);
      end else if (rose != 0) begin
        cancelled_cases[phase]++;
        cancel_pulses++;
        $display("%s: start cancelled, DISPLAY_ACTIVE rose %.2f core cycles after the disable and fell %.2f core cycles later, panel blank",
                 label, (rose - disabled) / core_period, (active_fall - rose) / core_period);
      end else begin
        cancelled_cases[phase]++;
        $display("%s: start cancelled, DISPLAY_ACTIVE 0, panel blank", label);
      end
    end else begin
      if (rise < rise_first) begin
        rise_first = rise;
      end
      if (rise > rise_last) begin
        rise_last = rise;
      end
      if (same) begin
        same_cycle_cases[phase]++;
      end else begin
        finished_cases[phase]++;
      end
      check_start_edge(label, enabled, 1'b1);
      check_finished(label, int'(v_total) - 2);
      $display("%s: DISPLAY_ACTIVE rose %.2f core cycles after the enable, pins started %.2f ns after it, line %0d sent whole",
               label, rise, start_edge - enabled, finish_line);
      monitor_state = MON_IDLE;
      finish_armed  = 1'b0;
      expect_blank  = 1'b1;
      core_cycles(line_cycles + 100);
    end

    check_engine_stopped(label);
    if (starts != seen_starts) begin
      fail($sformatf("%s: %0d lines started, expected none", label, starts - seen_starts));
    end
    if (underrun_pulses != pulses) begin
      fail($sformatf("%s: %0d UNDERRUN pulses, expected 0", label, underrun_pulses - pulses));
    end
  endtask

  task automatic test_enable_cancel();
    int cancelled;
    int finished;
    int same_cycle;

    set_timing(1056, 840, 968, 525, 523, 524);
    core_cycles(100);
    for (int phase = 0; phase < CANCEL_PHASES; phase++) begin
      for (int delay = 1; delay <= CANCEL_DELAYS; delay++) begin
        enable_cancel_case(phase, delay);
      end
    end

    cancelled  = 0;
    finished   = 0;
    same_cycle = 0;
    for (int phase = 0; phase < CANCEL_PHASES; phase++) begin
      $display("phase %0d/%0d: cancelled %0d, finished %0d, DISPLAY_ACTIVE rising in the cycle of the disable %0d",
               phase, CANCEL_PHASES, cancelled_cases[phase], finished_cases[phase], same_cycle_cases[phase]);
      if (cancelled_cases[phase] == 0 || finished_cases[phase] == 0) begin
        fail($sformatf("phase %0d/%0d gave %0d cancelled and %0d finished starts, expected some of each", phase,
                       CANCEL_PHASES, cancelled_cases[phase], finished_cases[phase]));
      end
      cancelled  += cancelled_cases[phase];
      finished   += finished_cases[phase];
      same_cycle += same_cycle_cases[phase];
    end
    $display("enable cancel cases %0d: cancelled %0d (%0d with a pulse of DISPLAY_ACTIVE), finished %0d, same cycle %0d, clear passes in cancelled starts %0d",
             CANCEL_PHASES * CANCEL_DELAYS, cancelled, cancel_pulses, finished, same_cycle, cancel_passes);
    $display("finished starts: DISPLAY_ACTIVE rose %.2f to %.2f core cycles after the enable, pins started at most %.2f ns after it, bound %.2f ns",
             rise_first, rise_last, start_latest,
             START_CORE_CYCLES * core_period + START_PIX_CYCLES * pix_period);
    if (underrun_pulses != 0) begin
      fail($sformatf("%0d underruns without a slow line", underrun_pulses));
    end

    // the display still starts in full afterwards
    enable_marked("enable after the cases");
    wait_frames(2);
  endtask

  // ==========================================================================
  // BIST ending with the pixel clock stopped
  // ==========================================================================

  // Enable with the start followed from its first pixel. V_SYNC.START must
  // be V_TOTAL - 2.
  task automatic enable_marked(string label);
    realtime enabled;
    expect_blank  = 1'b0;
    last_start    = -1;
    active_rise   = 0;
    start_edge    = 0;
    monitor_state = MON_START_EDGE;
    @(posedge clk_core);
    display_en <= 1'b1;
    enabled = $realtime;
    wait_active(1'b1);
    core_cycles(4 * int'(pix_period / core_period) + 4);
    check_start_edge(label, enabled, 1'b1);
  endtask

  // Core cycles with clk_pix stopped. Pins change only on a clk_pix edge
  // and DISPLAY_ACTIVE rises only after one, so the panel stays blank and
  // DISPLAY_ACTIVE 0, and without tokens no line starts.
  int stopped_busy = 0;

  task automatic stopped_cycles(string label, string part, int count, int seen_starts, int pulses, int edges);
    int not_blank;
    int active;
    not_blank = 0;
    active    = 0;
    for (int i = 0; i < count; i++) begin
      core_cycles(1);
      if (!pins_blank()) begin
        not_blank++;
      end
      if (display_active) begin
        active++;
      end
      if (clear_busy) begin
        stopped_busy++;
      end
    end
    if (pix_edges != edges) begin
      fail($sformatf("%s: %0d clk_pix edges while it is stopped", label, pix_edges - edges));
    end
    if (not_blank > 0) begin
      fail($sformatf("%s: panel not blank in %0d of %0d core cycles %s", label, not_blank, count, part));
    end
    if (active > 0) begin
      fail($sformatf("%s: DISPLAY_ACTIVE 1 in %0d of %0d core cycles %s", label, active, count, part));
    end
    if (starts != seen_starts) begin
      fail($sformatf("%s: %0d lines started %s", label, starts - seen_starts, part));
    end
    if (underrun_pulses != pulses) begin
      fail($sformatf("%s: %0d UNDERRUN pulses %s", label, underrun_pulses - pulses, part));
    end
  endtask

  // The display is disabled at pixel h of line and finishes its line. Then
  // clk_pix stops, DISPLAY_EN is written back to 1 enable_wait cycles later,
  // BIST starts march_wait cycles after that and ends, and clk_pix runs
  // again end_wait cycles after the end. BIST ends with DISPLAY_EN set, so
  // the display must start as on an enable once clk_pix runs, from h = 0 of
  // line V_TOTAL - 2, and show a whole frame with every line drawn and no
  // UNDERRUN. A clear pass of the start must end after BIST. How soon the
  // pins start after clk_pix returns is printed, not checked.
  int bist_end_cases = 0;

  task automatic bist_end_case(int line, int h, int enable_wait, int march_wait, int end_wait);
    string label;
    int    pulses;
    int    seen_starts;
    int    cleared;
    int    waited;
    int    edges;
    int    busy_stop;
    int    bist_end;
    real   delay;

    label = $sformatf("disable at h %0d of line %0d, clk_pix stopped, enable after %0d, BIST after %0d, clk_pix back %0d after its end",
                      h, line, enable_wait, march_wait, end_wait);
    disable_case(line, h, 0);
    core_cycles(random_range(10, 300));
    if (display_active) begin
      fail($sformatf("%s: DISPLAY_ACTIVE 1 when clk_pix stops", label));
    end

    // clk_pix stops low
    pix_stopped = 1'b1;
    core_cycles(2 * int'(pix_period / core_period) + 2);
    pulses       = underrun_pulses;
    seen_starts  = starts;
    edges        = pix_edges;
    stopped_busy = 0;
    stopped_cycles(label, "before the enable", 20, seen_starts, pulses, edges);

    // enable without clk_pix
    @(posedge clk_core);
    display_en <= 1'b1;
    stopped_cycles(label, "after the enable", enable_wait, seen_starts, pulses, edges);
    busy_stop = stopped_busy;

    // BIST, and the march leaves both buffers dirty
    @(posedge clk_core);
    bist_stop_req <= 1'b1;
    waited = 0;
    while (!scanout_idle && waited <= 100) begin
      core_cycles(1);
      waited++;
    end
    if (!scanout_idle) begin
      fail($sformatf("%s: scanout_idle not reported", label));
    end
    check_engine_stopped(label);
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int w = 0; w < 256; w++) begin
          lb_mem[b][l][w] = next_random();
        end
      end
    end
    stopped_cycles(label, "in the march", march_wait + MARCH_CYCLES, seen_starts, pulses, edges);

    // BIST end with DISPLAY_EN set
    @(posedge clk_core);
    bist_stop_req <= 1'b0;
    bist_end = core_cycle;
    stopped_cycles(label, "after BIST", end_wait, seen_starts, pulses, edges);

    // clk_pix again
    cleared       = lines_cleared;
    expect_blank  = 1'b0;
    last_start    = -1;
    active_rise   = 0;
    start_edge    = 0;
    monitor_state = MON_START_EDGE;
    pix_stopped   = 1'b0;
    waited = 0;
    while (!display_active && waited < line_cycles) begin
      core_cycles(1);
      waited++;
    end
    if (!display_active) begin
      fail($sformatf("%s: DISPLAY_ACTIVE still 0 a line period after clk_pix returned", label));
      return;
    end
    core_cycles(4 * int'(pix_period / core_period) + 4);
    check_start_edge(label, 0, 1'b0);
    wait_frames(2);

    if (lines_cleared != cleared) begin
      fail($sformatf("%s: %0d lines shown as CLEAR_COLOR in the frame after BIST", label, lines_cleared - cleared));
    end
    if (underrun_pulses != pulses) begin
      fail($sformatf("%s: %0d UNDERRUN pulses, expected 0", label, underrun_pulses - pulses));
    end
    if (restart_pass_end <= bist_end) begin
      fail($sformatf("%s: no clear pass of a start ended after BIST", label));
    end
    $display("%s: pins started on clk_pix edge %0d after it returned, CLEAR_BUSY 1 in %0d core cycles before BIST and %0d in the rest of the stop, then a whole frame",
             label, start_count - edges, busy_stop, stopped_busy - busy_stop);
    bist_end_cases++;
  endtask

  task automatic test_pix_stop_bist_end();
    int frames;

    set_timing(1056, 840, 968, 525, 523, 524);
    enable_marked("first enable");
    wait_frames(2);

    frames = frames_checked;
    bist_end_case(random_range(5, 470), random_range(0, 1040), 50, 20, 1);
    bist_end_case(random_range(5, 470), random_range(0, 1040), 1, 1000, 2 * line_cycles);
    bist_end_case(random_range(5, 470), random_range(0, 1040), random_range(1, 3000), random_range(1, 3000),
                  random_range(1, 3000));

    $display("BIST end cases without clk_pix %0d, frames checked after them %0d, clear passes of a start %0d",
             bist_end_cases, frames_checked - frames, start_passes);
    if (bist_end_cases != 3) begin
      fail($sformatf("%0d BIST end cases without clk_pix, expected 3", bist_end_cases));
    end
    if (underrun_pulses != 0) begin
      fail($sformatf("%0d underruns without a slow line", underrun_pulses));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real core_phase;
    real pix_phase;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "frames";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("case=%d", case_only)) begin
      case_only = -1;
    end
    rng_state = mix(seed + 32'h9e3779b9);
    if (rng_state == 0) begin
      rng_state = 1;
    end
    errors = 0;
    $timeformat(-9, 1, " ns", 14);

    // random phases, and a pixel clock a fraction of a percent off nominal
    core_period = 9.708;
    void'($value$plusargs("core_period=%f", core_period));
    pix_period  = 30.03 * (1.0 + real'(random_range(-300, 300)) / 100000.0);
    core_phase  = real'(random_range(0, 9708)) / 1000.0;
    pix_phase   = real'(random_range(0, 30030)) / 1000.0;

    // Locked clocks, with every pixel edge at least 1 ns from a core edge
    if (test_name.substr(0, 6) == "engine_") begin
      pix_period = 3.0 * core_period;
      pix_phase  = core_phase + real'(random_range(1000, 3800)) / 1000.0;
    end
    $display("test %s seed %0d core period %.3f ns pixel period %.4f ns", test_name, seed, core_period, pix_period);

    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < LANES; l++) begin
        lb_raw[b][l] = next_random();
        lb_q[b][l]   = next_random();
        for (int w = 0; w < 256; w++) begin
          lb_mem[b][l][w] = next_random();
        end
      end
    end
    for (int y = 0; y < ACTIVE_H; y++) begin
      line_state[y]      = LINE_IDLE;
      line_generation[y] = 0;
      slow_line[y]       = 1'b0;
      token_run[y]       = -1;
      held_line[y]       = 1'b0;
      forced_length[y]   = 0;
      start_cycle[y]     = -1;
      start_dropped[y]   = 1'b0;
      shown_state[y]     = LINE_IDLE;
      shown_cycle[y]     = -1;
    end
    clear_color = 24'(next_random());
    if (test_name != "frames") begin
      hsync_pol = 1'(next_random());
      vsync_pol = 1'(next_random());
    end

    fork
      begin
        #(core_phase);
        forever #(core_period / 2.0) clk_core = ~clk_core;
      end
      begin
        #(pix_phase);
        forever begin
          #(pix_period / 2.0);
          if (clk_pix || !pix_stopped) begin
            clk_pix = ~clk_pix;
          end
        end
      end
    join_none

    // chip reset, released on each clock
    #200;
    @(posedge clk_core);
    rst_core_n <= 1'b1;
    @(posedge clk_pix);
    rst_pix_n <= 1'b1;
    core_cycles(2);
    out_of_reset = 1'b1;
    core_cycles(48);
    expect_blank = 1'b1;
    if (display_active || clear_busy || eng_start || underrun_set) begin
      fail("scanout not quiet after reset");
    end
    if (!scanout_idle) begin
      fail("scanout not idle after reset");
    end
    core_cycles(50);

    case (test_name)
      "frames":   test_frames();
      "underrun": test_underrun();
      "reset":    test_reset();
      "bist":     test_bist();
      "color":    test_color();
      "engine_sweep":   test_engine_sweep();
      "engine_token":   test_engine_token();
      "engine_take":    test_engine_take();
      "engine_clear":   test_engine_clear();
      "engine_scanout": test_engine_scanout();
      "engine_enable":  test_engine_enable();
      "engine_late":    test_engine_late();
      "engine_edge":    test_engine_edge();
      "engine_stop":    test_engine_stop();
      "disable":        test_disable();
      "pix_stop":       test_pix_stop();
      "pix_stop_bist":  test_pix_stop_bist();
      "enable_cancel":  test_enable_cancel();
      "pix_stop_bist_end": test_pix_stop_bist_end();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    $display("frames %0d  starts %0d  underruns %0d  reset abandons %0d  cleared lines %0d  start passes %0d",
             frames_checked, starts, underrun_pulses, reset_abandons, lines_cleared, start_passes);
    if (frames_checked == 0 || starts == 0) begin
      fail("nothing was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #400ms;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
