// ============================================================================
// dle_panel_monitor.sv  Panel pin checker against the reference model
// ============================================================================

`timescale 1ns/1ps

module dle_panel_monitor (
  input wire       lcd_pclk,
  input wire [5:0] lcd_r,
  input wire [5:0] lcd_g,
  input wire [5:0] lcd_b,
  input wire       lcd_hsync,
  input wire       lcd_vsync,
  input wire       lcd_de
);

  import dle_model_pkg::*;
  import dle_check_pkg::*;

  typedef enum int {
    MODE_OFF,
    MODE_BLANK,
    MODE_QUIET,
    MODE_FIRST_LINE,
    MODE_LOCKED
  } mode_t;

  dle_model  model;
  dle_timing timing;

  mode_t mode = MODE_OFF;
  int    h;
  int    v;
  bit    allow_underrun = 0;
  int    skip_lines = 0;
  realtime quiet_end = 0;

  // +show_pixels=N lists the first N wrong pixels
  int show_pixels = 0;

  // Counts
  int lines_checked  = 0;
  int lines_skipped  = 0;
  int underrun_lines = 0;
  int lines_done     = 0;
  int frames         = 0;
  int last_line      = -1;
  int first_underrun = -1;

  // Expected lines, rendered once per model version
  bit [17:0] expected [ACTIVE_HEIGHT][ACTIVE_WIDTH];
  int        rendered_version [ACTIVE_HEIGHT];
  int        version = 1;

  // Current line
  int        wrong_pixels;
  int        not_clear_pixels;
  int        first_wrong;
  bit [17:0] first_expected;
  bit [17:0] first_seen;

  initial begin
    foreach (rendered_version[i])
      rendered_version[i] = 0;
    void'($value$plusargs("show_pixels=%d", show_pixels));
  end

  // ==========================================================================
  // Control from the test
  // ==========================================================================

  function automatic void off();
    mode = MODE_OFF;
  endfunction

  function automatic void blank();
    mode = MODE_BLANK;
  endfunction

  // The first active line after display enable is line 0
  function automatic void expect_first_line();
    mode = MODE_FIRST_LINE;
  endfunction

  // Blank as during BIST, until a sync shows that the display restarts
  // as on an enable
  function automatic void quiet();
    mode = MODE_QUIET;
    quiet_end = 0;
  endfunction

  function automatic bit is_locked();
    return mode == MODE_LOCKED;
  endfunction

  // After a model change the lines already in flight are not judged
  function automatic void model_changed(int lines_in_flight);
    version++;
    if (skip_lines < lines_in_flight)
      skip_lines = lines_in_flight;
  endfunction

  task automatic wait_lines(int count);
    int target;
    target = lines_done + count;
    while (lines_done < target)
      @(negedge lcd_pclk);
  endtask

  // ==========================================================================
  // Per clock check
  // ==========================================================================

  function automatic void prepare_line(int line);
    if (rendered_version[line] == version)
      return;
    model.render_line(line);
    for (int x = 0; x < ACTIVE_WIDTH; x++)
      expected[line][x] = model.pixel666(x);
    rendered_version[line] = version;
  endfunction

  function automatic void finish_line();
    lines_done++;
    last_line = v;
    if (skip_lines > 0) begin
      skip_lines--;
      lines_skipped++;
    end else if (wrong_pixels == 0) begin
      lines_checked++;
    end else if (allow_underrun && not_clear_pixels == 0) begin
      underrun_lines++;
      if (first_underrun < 0)
        first_underrun = v;
    end else begin
      fail($sformatf("line %0d: %0d pixels differ, first at x %0d: expected %05h, seen %05h (rgb666)",
                     v, wrong_pixels, first_wrong, first_expected, first_seen));
    end
  endfunction

  function automatic void check_locked();
    bit        de_expected;
    bit        hsync_expected;
    bit        vsync_expected;
    bit [17:0] seen;
    bit [17:0] clear666;

    seen = {lcd_r, lcd_g, lcd_b};
    de_expected = timing.de(h, v);
    hsync_expected = timing.hsync(h);
    vsync_expected = timing.vsync(v);

    if (lcd_de !== de_expected || lcd_hsync !== hsync_expected || lcd_vsync !== vsync_expected) begin
      fail($sformatf("panel timing at h %0d v %0d: de %b hsync %b vsync %b, expected %b %b %b",
                     h, v, lcd_de, lcd_hsync, lcd_vsync, de_expected, hsync_expected, vsync_expected));
      mode = MODE_OFF;
      return;
    end

    if (!lcd_de && seen != 18'd0)
      fail($sformatf("rgb %05h outside the active area at h %0d v %0d", seen, h, v));

    if (de_expected) begin
      if (h == 0) begin
        prepare_line(v);
        wrong_pixels = 0;
        not_clear_pixels = 0;
      end
      clear666 = rgb666(model.clear_color);
      if (seen != expected[v][h]) begin
        if (show_pixels > 0) begin
          show_pixels--;
          $display("  line %0d x %0d: expected %05h, seen %05h", v, h, expected[v][h], seen);
        end
        if (wrong_pixels == 0) begin
          first_wrong = h;
          first_expected = expected[v][h];
          first_seen = seen;
        end
        wrong_pixels++;
      end
      if (seen != clear666)
        not_clear_pixels++;
      if (h == ACTIVE_WIDTH - 1)
        finish_line();
    end

    h++;
    if (h == timing.h_total) begin
      h = 0;
      v++;
      if (v == timing.v_total) begin
        v = 0;
        frames++;
      end
    end
  endfunction

  // Sampled on the falling edge, half a period after the launch edge
  always @(negedge lcd_pclk) begin
    case (mode)
      MODE_BLANK: begin
        if (lcd_de !== 1'b0 || {lcd_r, lcd_g, lcd_b} !== 18'd0
            || lcd_hsync !== timing.hsync_idle() || lcd_vsync !== timing.vsync_idle())
          fail($sformatf("panel not blank: de %b rgb %05h hsync %b vsync %b",
                         lcd_de, {lcd_r, lcd_g, lcd_b}, lcd_hsync, lcd_vsync));
      end
      MODE_FIRST_LINE: begin
        if (lcd_de === 1'b1) begin
          mode = MODE_LOCKED;
          h = 0;
          v = 0;
          check_locked();
        end else if ({lcd_r, lcd_g, lcd_b} !== 18'd0) begin
          fail($sformatf("rgb %05h before the first active line", {lcd_r, lcd_g, lcd_b}));
        end
      end
      MODE_QUIET: begin
        if (lcd_de !== 1'b0 || {lcd_r, lcd_g, lcd_b} !== 18'd0)
          fail($sformatf("panel not blank: de %b rgb %05h", lcd_de, {lcd_r, lcd_g, lcd_b}));
        if (lcd_hsync !== timing.hsync_idle() || lcd_vsync !== timing.vsync_idle()) begin
          quiet_end = $realtime;
          mode = MODE_FIRST_LINE;
        end
      end
      MODE_LOCKED:
        check_locked();
      default: ;
    endcase
  end

endmodule
