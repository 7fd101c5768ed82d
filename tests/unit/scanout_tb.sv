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
  logic rst_core_n = 1'b0;
  logic rst_pix_n  = 1'b0;
  logic test_mode  = 1'b0;
  bit   out_of_reset = 1'b0;

  // ==========================================================================
  // Register stand-in
  // ==========================================================================

  logic        display_en    = 1'b0;
  logic        engine_reset  = 1'b0;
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
    .display_en     (display_en),
    .engine_reset   (engine_reset),
    .scanout_reset  (scanout_reset),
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
  int          start_settle    = 0;
  int          start_samples   = 0;
  bit          stop_seen       = 1'b0;
  bit          write_hold      = 1'b0;
  bit          last_clear_busy = 1'b0;
  bit          last_guard      = 1'b0;
  int          core_cycle      = 0;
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

      if (hsync_on && !track_hsync) begin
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

  logic [31:0] lb_mem [2][LANES][256];
  logic [31:0] lb_raw [2][LANES];

  int  line_state [ACTIVE_H];
  int  line_generation [ACTIVE_H];
  bit  slow_line [ACTIVE_H];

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

  assign eng_busy = engine_busy;

  always @(posedge clk_core) begin
    core_cycle++;

    // start sample
    // A start follows every stop, and its clear pass over both buffers takes
    // CLEAR_COLOR one cycle before CLEAR_BUSY rises.
    if (scanout_reset || !display_en || bist_stop_req) begin
      start_due = 1'b1;
      stop_seen = 1'b1;
    end else if (start_due && clear_busy && !last_clear_busy) begin
      period_color = clear_color;
      period_known = 1'b1;
      start_due    = 1'b0;
      start_settle = START_GUARD;
      start_samples++;
    end else if (start_settle > 0) begin
      start_settle--;
    end
    if (last_clear_busy && !clear_busy) begin
      pass_end_cycle = core_cycle;
    end
    if (last_guard && !token_guard) begin
      guard_end_cycle = core_cycle;
    end
    last_clear_busy = clear_busy;
    last_guard      = token_guard;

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

    if (scanout_reset || !display_en || bist_stop_req) begin
      stop_recent = 8;
    end else if (stop_recent > 0) begin
      stop_recent--;
    end

    // engine
    // An engine reset drops the line in progress and ignores starts, so
    // the line is lost and its token shows it as CLEAR_COLOR.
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
        end else begin
          underrun_abandons++;
        end
      end
      engine_busy <= 1'b0;
    end else if (engine_busy) begin
      engine_cycle++;
      if (engine_cycle >= engine_first_write && engine_word < LINE_WORDS) begin
        for (int l = 0; l < LANES; l++) begin
          if (written(engine_line, engine_word * LANES + l, engine_generation)) begin
            lb_mem[engine_buffer][l][engine_word] <= {8'hA5, pattern(engine_line, engine_word * LANES + l, engine_generation)};
          end
        end
        engine_word++;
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
      if (engine_busy && !eng_abandon && !engine_reset) begin
        fail($sformatf("engine started on line %0d while busy", eng_line));
      end
      if (int'(eng_line) != expected_line) begin
        fail($sformatf("engine started line %0d, expected %0d", eng_line, expected_line));
      end

      // token window
      if (track_on && !token_guard) begin
        fail($sformatf("engine started line %0d at panel h %0d, outside the token window", eng_line, track_h));
      end
      if (track_on && int'(eng_line) != (last_token_next + 1) % int'(v_total)) begin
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
      if (engine_reset) begin
        line_state[eng_line] = LINE_ABANDONED;
        lost_lines++;
      end else begin
        generation_count++;
        engine_line        = int'(eng_line);
        engine_buffer      = int'(eng_buf);
        engine_generation  = generation_count;
        engine_length      = slow_line[eng_line] ? 2 * line_cycles : random_range(250, line_cycles - 300);
        engine_first_write = random_range(0, engine_length - LINE_WORDS - 1);
        engine_cycle       = 0;
        engine_word        = 0;
        line_state[eng_line] = LINE_RENDERING;
        engine_busy <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Panel monitor
  // ==========================================================================

  localparam int MON_IDLE       = 0;
  localparam int MON_WAIT_BLANK = 1;
  localparam int MON_WAIT_FIRST = 2;
  localparam int MON_CHECK      = 3;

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
        if (line_state[ref_v] != LINE_DONE && line_state[ref_v] != LINE_ABANDONED) begin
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

      ref_h++;
      if (ref_h == int'(h_total)) begin
        ref_h = 0;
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

  task automatic wait_active(bit level);
    int waited;
    waited = 0;
    while (display_active != level) begin
      core_cycles(1);
      waited++;
      if (waited > 200) begin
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
    engine_reset <= 1'b1;
    core_cycles(length);
    wait_outside_token();
    engine_reset <= 1'b0;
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
    rng_state = mix(seed + 32'h9e3779b9);
    if (rng_state == 0) begin
      rng_state = 1;
    end
    errors = 0;
    $timeformat(-9, 1, " ns", 14);

    // random phases, and a pixel clock a fraction of a percent off nominal
    core_period = 9.708;
    pix_period  = 30.03 * (1.0 + real'(random_range(-300, 300)) / 100000.0);
    core_phase  = real'(random_range(0, 9708)) / 1000.0;
    pix_phase   = real'(random_range(0, 30030)) / 1000.0;
    $display("test %s seed %0d pixel period %.4f ns", test_name, seed, pix_period);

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
        forever #(pix_period / 2.0) clk_pix = ~clk_pix;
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
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    $display("frames %0d  starts %0d  underruns %0d  reset abandons %0d  cleared lines %0d",
             frames_checked, starts, underrun_pulses, reset_abandons, lines_cleared);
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
