// ============================================================================
// dle_lists_pkg.sv  Display lists and bitmaps used by the testbench
// ============================================================================

package dle_lists_pkg;

  import dle_model_pkg::*;
  import dle_check_pkg::*;

  // ==========================================================================
  // Reference workload
  // ==========================================================================

  localparam int WORKLOAD_LINE        = 6;
  localparam int GLYPH_COUNT          = 16;
  localparam int GLYPH_WIDTH          = 10;
  localparam int GLYPH_HEIGHT         = 16;
  localparam int GLYPH_STRIDE         = 5;
  localparam int GLYPH_BYTES          = GLYPH_STRIDE * GLYPH_HEIGHT;
  localparam int GLYPH_ADVANCE        = 8;
  localparam int GLYPH_ROWS           = 4;
  localparam int GLYPH_COLUMNS        = 80;
  localparam int POINT_COUNT          = 100;
  localparam int POINT_ADVANCE        = 4;
  localparam int STREAM_FIRST_WORD    = 2048;
  localparam int STREAM_WORDS         = 2048;

  // Words from the points to the end of the glyphs
  localparam int TAIL_WORDS = (4 + POINT_COUNT + 1) + (3 + 2 * 5 + 2)
                            + (3 + GLYPH_ROWS * (1 + 2 * GLYPH_COLUMNS) + 1);

  // Static functions keep the builders out of line in the simulator
  class dle_lists;

    // Texel value of glyph g at (u, v), 4 bits
    static function automatic int glyph_texel(int g, int u, int v);
      return (7 * g + 3 * u + 5 * v + u * v) % 16;
    endfunction

    static function automatic void load_glyphs(dle_model model);
      int address;
      int value;
      for (int g = 0; g < GLYPH_COUNT; g++)
        for (int v = 0; v < GLYPH_HEIGHT; v++)
          for (int b = 0; b < GLYPH_STRIDE; b++) begin
            address = GLYPH_BYTES * g + GLYPH_STRIDE * v + b;
            value = (glyph_texel(g, 2 * b, v) << 4) | glyph_texel(g, 2 * b + 1, v);
            model.bitmap[address] = 8'(value);
          end
    endfunction

    // Host data written to the upper half of bitmap memory during the workload
    static function automatic bit [31:0] stream_word(int index, int pass);
      bit [31:0] value;
      value = 32'h9E3779B9 * (index + 1) + 32'h7F4A7C15 * pass;
      return value ^ (value >> 13);
    endfunction

    // Misses: rectangles far below the busy lines, and COLOR_A words
    static function automatic int put_misses(dle_model model, int index, int count, int salt);
      int i;
      int x;
      int y;
      i = 0;
      while (i < count) begin
        x = (37 * (salt + i)) % 760;
        y = 200 + (11 * (salt + i)) % 260;
        if (count - i >= 5) begin
          model.list[index + i]     = cmd_color_rgb(24'(32'h10203 * (salt + i)));
          model.list[index + i + 1] = cmd_begin(PRIM_RECTS);
          model.list[index + i + 2] = vertex(16 * x + 5, 16 * y + 3);
          model.list[index + i + 3] = vertex(16 * x + 300, 16 * y + 40);
          model.list[index + i + 4] = cmd_end();
          i += 5;
        end else begin
          model.list[index + i] = cmd_color_a(8'(salt + i));
          i += 1;
        end
      end
      return index + count;
    endfunction

    // The workload list of the reference workload document, section by section
    static function automatic void build_workload(dle_model model);
      int n;
      int busy16;
      int glyph;

      foreach (model.list[i])
        model.list[i] = cmd_display();
      load_glyphs(model);
      model.clear_color = 24'h000000;
      busy16 = 16 * WORKLOAD_LINE;
      n = 0;

      // background
      model.list[n++] = cmd_color_rgb(24'h203040);
      model.list[n++] = cmd_begin(PRIM_RECTS);
      model.list[n++] = vertex(0, 0);
      model.list[n++] = vertex(16 * ACTIVE_WIDTH, 16 * ACTIVE_HEIGHT);
      model.list[n++] = cmd_end();

      n = put_misses(model, n, 180, 1);

      // antialiased lines
      model.list[n++] = cmd_color_rgb(24'hF0C020);
      model.list[n++] = cmd_color_a(8'd200);
      model.list[n++] = cmd_line_width(12);
      model.list[n++] = cmd_begin(PRIM_LINES);
      model.list[n++] = vertex(-16, busy16 + 2);
      model.list[n++] = vertex(16 * ACTIVE_WIDTH + 16, busy16 + 14);
      model.list[n++] = cmd_line_width(20);
      model.list[n++] = cmd_color_rgb(24'h40E0F0);
      model.list[n++] = vertex(0, busy16 + 13);
      model.list[n++] = vertex(16 * ACTIVE_WIDTH, busy16 + 3);
      model.list[n++] = cmd_end();

      n = put_misses(model, n, LIST_WORDS - 1 - TAIL_WORDS - n, 400);

      // antialiased points
      model.list[n++] = cmd_point_size(40);
      model.list[n++] = cmd_color_rgb(24'hFF4080);
      model.list[n++] = cmd_color_a(8'd255);
      model.list[n++] = cmd_begin(PRIM_POINTS);
      for (int k = 0; k < POINT_COUNT; k++)
        model.list[n++] = vertex(16 * POINT_ADVANCE * k + 37, busy16 + 11);
      model.list[n++] = cmd_end();

      // rectangles
      model.list[n++] = cmd_color_rgb(24'h80FF80);
      model.list[n++] = cmd_color_a(8'd128);
      model.list[n++] = cmd_begin(PRIM_RECTS);
      for (int k = 0; k < 5; k++) begin
        model.list[n++] = vertex(16 * (410 + 78 * k) + 4, busy16 - 40);
        model.list[n++] = vertex(16 * (410 + 78 * k + 76) + 12, busy16 + 72);
      end
      model.list[n++] = cmd_end();
      model.list[n++] = cmd_color_a(8'd255);

      // glyphs
      model.list[n++] = cmd_bitmap_layout(FORMAT_L4, GLYPH_STRIDE);
      model.list[n++] = cmd_bitmap_size(GLYPH_WIDTH, GLYPH_HEIGHT);
      model.list[n++] = cmd_begin(PRIM_BITMAPS);
      for (int r = 0; r < GLYPH_ROWS; r++) begin
        model.list[n++] = cmd_color_rgb(24'(32'hE0E0E0 - 32'h302010 * r));
        for (int c = 0; c < GLYPH_COLUMNS; c++) begin
          glyph = (13 * c + 7 * r) % GLYPH_COUNT;
          model.list[n++] = cmd_bitmap_source(GLYPH_BYTES * glyph);
          model.list[n++] = vertex(16 * GLYPH_ADVANCE * c, 16 * (4 * r - WORKLOAD_LINE));
        end
      end
      model.list[n++] = cmd_end();

      model.list[LIST_WORDS - 1] = cmd_display();
      if (n != LIST_WORDS - 1)
        fail($sformatf("workload list has %0d words before DISPLAY", n));
    endfunction

    // ------------------------------------------------------------------------
    // Lists for the other runs
    // ------------------------------------------------------------------------

    // One opaque band per line, placed and coloured by the line, over a
    // translucent rectangle that blends with the clear colour
    static function automatic void build_banded(dle_model model, int lines, int salt);
      int n;
      foreach (model.list[i])
        model.list[i] = cmd_display();
      n = 0;
      model.list[n++] = cmd_color_a(8'd160);
      model.list[n++] = cmd_color_rgb(24'(32'h3050A0 + salt));
      model.list[n++] = cmd_begin(PRIM_RECTS);
      model.list[n++] = vertex(16 * 20 + 3, 0);
      model.list[n++] = vertex(16 * 780 + 9, 16 * ACTIVE_HEIGHT);
      model.list[n++] = cmd_color_a(8'd255);
      for (int y = 0; y < lines && n < LIST_WORDS - 4; y++) begin
        model.list[n++] = cmd_color_rgb(24'(32'h010305 * (y + salt) ^ 32'h00A05A));
        model.list[n++] = vertex(16 * (5 + 37 * y % 600), 16 * y);
        model.list[n++] = vertex(16 * (5 + 37 * y % 600 + 150) + 7, 16 * y + 16);
      end
      model.list[n++] = cmd_end();
      model.list[n++] = cmd_display();
    endfunction

    // Stencil test against zero on the first primitive, so a buffer that was not
    // cleared shows up as missing or extra pixels
    static function automatic void build_stencil_check(dle_model model, int salt);
      int n;
      foreach (model.list[i])
        model.list[i] = cmd_display();
      n = 0;
      model.list[n++] = cmd_stencil_func(FUNC_EQUAL, 0, 255);
      model.list[n++] = cmd_stencil_op(STENCIL_KEEP, STENCIL_INCR);
      model.list[n++] = cmd_color_a(8'd96);
      model.list[n++] = cmd_color_rgb(24'(32'hC02060 + salt));
      model.list[n++] = cmd_begin(PRIM_RECTS);
      model.list[n++] = vertex(0, 0);
      model.list[n++] = vertex(16 * ACTIVE_WIDTH, 16 * ACTIVE_HEIGHT);
      model.list[n++] = cmd_stencil_func(FUNC_EQUAL, 1, 255);
      model.list[n++] = cmd_stencil_op(STENCIL_ZERO, STENCIL_INCR);
      model.list[n++] = cmd_color_rgb(24'h20E040);
      model.list[n++] = vertex(16 * 100, 0);
      model.list[n++] = vertex(16 * 700, 16 * ACTIVE_HEIGHT);
      model.list[n++] = cmd_stencil_func(FUNC_EQUAL, 2, 255);
      model.list[n++] = cmd_color_rgb(24'h4040FF);
      model.list[n++] = cmd_begin(PRIM_POINTS);
      for (int k = 0; k < 60; k++)
        model.list[n++] = vertex(16 * (13 * k + 3) + 5, 16 * (k % 12) + 9);
      model.list[n++] = cmd_display();
    endfunction

    // SR-1: a long run of misses, then full-width rectangles
    static function automatic void build_late_rects(dle_model model, int misses, int rects, int salt);
      int n;
      foreach (model.list[i])
        model.list[i] = cmd_display();
      n = 0;
      n = put_misses(model, n, misses, salt);
      model.list[n++] = cmd_begin(PRIM_RECTS);
      for (int k = 0; k < rects && n < LIST_WORDS - 3; k++) begin
        model.list[n++] = cmd_color_rgb(24'(32'h0F1E2D * (k + 1 + salt)));
        model.list[n++] = vertex(0, 0);
        model.list[n++] = vertex(16 * ACTIVE_WIDTH, 16 * ACTIVE_HEIGHT);
      end
      model.list[n++] = cmd_display();
    endfunction

    // ------------------------------------------------------------------------
    // Random lists
    // ------------------------------------------------------------------------

    static function automatic int pick(int low, int high);
      return low + int'($urandom % (high - low + 1));
    endfunction

    static function automatic bit in_range(int value);
      return value >= -16384 && value <= 16383;
    endfunction

    // ------------------------------------------------------------------------
    // Directed geometry and state lists
    // ------------------------------------------------------------------------

    // Lines over rows 0 to rows-1 in every direction: short and long y-major
    // lines at any column up to the right edge, and x-major lines at large
    // coordinates whose first vertex lies below the rows. Returns the words.
    static function automatic int build_lines(dle_model model, int rows, int count);
      int n;
      int xa;
      int ya;
      int xb;
      int yb;
      int ey;
      int middle;
      int crossing;
      int made;

      foreach (model.list[i])
        model.list[i] = cmd_display();
      model.clear_color = 24'($urandom);
      middle = 8 * rows;
      n = 0;
      model.list[n++] = cmd_begin(PRIM_LINES);
      made = 0;
      while (made < count && n < LIST_WORDS - 8) begin
        case (made % 4)
          // short y-major lines
          0: begin
            xa = (made % 3 == 0) ? pick(16 * 700, 16 * ACTIVE_WIDTH + 200) : pick(-200, 16 * ACTIVE_WIDTH);
            ya = pick(-40, 16 * rows + 40);
            ey = pick(24, 16 * rows + 80);
            yb = (pick(0, 1) == 0) ? ya + ey : ya - ey;
            xb = xa + pick(1 - ey, ey - 1);
          end
          // long y-major lines
          1: begin
            ya = (pick(0, 1) == 0) ? pick(-6000, -100) : pick(16 * rows + 100, 6000);
            yb = (ya < 0) ? pick(16 * rows + 100, 6000) : pick(-6000, -100);
            crossing = pick(-100, 16 * ACTIVE_WIDTH + 100);
            ey = yb - ya;
            xb = pick(-999, 999);
            xa = crossing - (middle - ya) * xb / 1000;
            xb = crossing + (yb - middle) * xb / 1000;
          end
          // x-major lines at large x
          2: begin
            xa = pick(6000, 16383);
            xb = xa - pick(1400, 9000);
            ya = pick(16 * rows - 8, 16 * rows + 600);
            yb = pick(-600, 8);
          end
          // lines from below upwards
          default: begin
            xa = pick(-300, 16 * ACTIVE_WIDTH + 300);
            ya = pick(8, 16 * rows + 60);
            yb = ya - pick(-40, 16 * rows + 60);
            xb = xa + pick(-400, 400);
          end
        endcase
        if (!in_range(xa) || !in_range(xb) || !in_range(ya) || !in_range(yb))
          continue;
        if (made % 5 == 0)
          model.list[n++] = cmd_line_width((made % 10 == 0) ? pick(0, 8) : pick(8, 48));
        if (made % 3 == 0)
          model.list[n++] = cmd_color_a(pick(120, 255));
        model.list[n++] = cmd_color_rgb(24'($urandom));
        model.list[n++] = vertex(xa, ya);
        model.list[n++] = vertex(xb, yb);
        made++;
      end
      model.list[n++] = cmd_end();
      model.list[n] = cmd_display();
      return n + 1;
    endfunction

    // A new paint for every primitive, so that each slot of the paint state is
    // reused while spans still wait in the queue: chains of points, then a
    // line that waits for its divisions while rectangles with their own paint
    // queue up behind it. The chains grow by one point a row, so the line
    // takes each queue entry in turn. Returns the words.
    static function automatic int build_paint_churn(dle_model model, int rows, int points);
      int n;
      int x;
      int width;

      foreach (model.list[i])
        model.list[i] = cmd_display();
      model.clear_color = 24'($urandom);
      n = 0;
      for (int y = 0; y < rows; y++) begin
        // chain of points
        model.list[n++] = cmd_point_size(pick(6, 26));
        model.list[n++] = cmd_color_a(8'd255);
        model.list[n++] = cmd_begin(PRIM_POINTS);
        x = pick(0, 400);
        for (int k = 0; k < points + y; k++) begin
          model.list[n++] = cmd_color_rgb(24'($urandom));
          if (k % 7 == 5)
            model.list[n++] = cmd_color_a(pick(100, 255));
          if (k % 11 == 9)
            model.list[n++] = cmd_blend_func(BLEND_ONE, BLEND_ONE_MINUS_SRC_ALPHA);
          model.list[n++] = vertex(16 * x + pick(0, 15), 16 * y + pick(2, 14));
          x += pick(1, 7);
        end
        model.list[n++] = cmd_blend_func(BLEND_SRC_ALPHA, BLEND_ONE_MINUS_SRC_ALPHA);
        model.list[n++] = cmd_color_a(8'd255);

        // The no-ops let the points drain, so the line heads an empty queue
        // and its divisions hold it there.
        for (int k = 0; k < 24; k++)
          model.list[n++] = 32'h8000_0000 | 32'(k);
        // line, then rectangles
        model.list[n++] = cmd_color_rgb(24'($urandom));
        model.list[n++] = cmd_begin(PRIM_LINES);
        x = pick(20, 760);
        if (y % 2 == 0) begin
          model.list[n++] = vertex(16 * x + pick(0, 15), 16 * y + pick(20, 90));
          model.list[n++] = vertex(16 * (x + pick(-30, 30)), 16 * y - pick(20, 90));
        end else begin
          model.list[n++] = vertex(16 * x, 16 * y + pick(0, 16));
          model.list[n++] = vertex(16 * (x + pick(-400, 400)) + 7, 16 * y + pick(-40, 56));
        end
        model.list[n++] = cmd_begin(PRIM_RECTS);
        for (int k = 0; k < 5; k++) begin
          model.list[n++] = cmd_color_rgb(24'($urandom));
          x = pick(0, 780);
          width = pick(1, 14);
          model.list[n++] = vertex(16 * x + pick(0, 15), 16 * y + pick(0, 6));
          model.list[n++] = vertex(16 * (x + width) + pick(0, 15), 16 * y + pick(10, 16));
        end
        model.list[n++] = cmd_end();
      end
      model.list[n] = cmd_display();
      return n + 1;
    endfunction

    static function automatic void randomize_bitmap(dle_model model);
      foreach (model.bitmap[i])
        model.bitmap[i] = 8'($urandom);
    endfunction

    // Every command, format, stencil and blend code at random, with primitives
    // concentrated on lines 0 to rows-1. Words from drawn on are state
    // commands and no-ops, so a full list stays inside the line deadline.
    static function automatic void build_random(dle_model model, int rows, int words, int drawn);
      int n;
      int kind;

      foreach (model.list[i])
        model.list[i] = cmd_display();
      model.clear_color = 24'($urandom);
      n = 0;
      while (n < words) begin
        kind = (n < drawn) ? pick(0, 40) : pick(17, 40);
        if (kind < 12) begin
          model.list[n++] = vertex(pick(-200, 16 * ACTIVE_WIDTH + 200), pick(-120, 16 * rows + 120));
        end else if (kind < 14) begin
          model.list[n++] = vertex(pick(-16384, 16383), pick(-16384, 16383));
        end else if (kind < 16) begin
          model.list[n++] = cmd_begin(pick(0, 7));
        end else if (kind < 17) begin
          model.list[n++] = cmd_end();
        end else if (kind < 19) begin
          model.list[n++] = cmd_color_rgb(24'($urandom));
        end else if (kind < 21) begin
          model.list[n++] = cmd_color_a(8'($urandom));
        end else if (kind < 22) begin
          model.list[n++] = cmd_point_size((pick(0, 3) == 0) ? pick(0, 8191) : pick(0, 96));
        end else if (kind < 23) begin
          model.list[n++] = cmd_line_width((pick(0, 3) == 0) ? pick(0, 4095) : pick(0, 64));
        end else if (kind < 24) begin
          model.list[n++] = (pick(0, 3) == 0) ? cmd_scissor_xy(pick(0, 2047), pick(0, 2047))
                                              : cmd_scissor_xy(pick(0, 600), pick(0, rows));
        end else if (kind < 25) begin
          model.list[n++] = (pick(0, 3) == 0) ? cmd_scissor_size(pick(0, 4095), pick(0, 4095))
                                              : cmd_scissor_size(pick(0, 800), pick(0, rows + 2));
        end else if (kind < 27) begin
          model.list[n++] = cmd_stencil_func(pick(0, 7), pick(0, 255), (pick(0, 1) == 0) ? 255 : pick(0, 255));
        end else if (kind < 29) begin
          model.list[n++] = cmd_stencil_op(pick(0, 7), pick(0, 7));
        end else if (kind < 31) begin
          model.list[n++] = cmd_blend_func(pick(0, 7), pick(0, 7));
        end else if (kind < 33) begin
          model.list[n++] = cmd_bitmap_source(pick(0, 16383));
        end else if (kind < 35) begin
          model.list[n++] = cmd_bitmap_layout((pick(0, 7) == 0) ? pick(7, 15) : pick(0, 6), pick(0, 4095) % ((pick(0, 3) == 0) ? 4096 : 64));
        end else if (kind < 37) begin
          model.list[n++] = cmd_bitmap_size(pick(0, 3) == 0 ? pick(0, 2047) : pick(0, 40), pick(0, 3) == 0 ? pick(0, 2047) : pick(0, 24));
        end else if (kind < 38) begin
          model.list[n++] = 32'h80000000 | 32'($urandom);
        end else begin
          model.list[n++] = cmd(6'(pick(15, 63)), 24'($urandom));
        end
      end
      if (words < LIST_WORDS)
        model.list[words] = cmd_display();
    endfunction

  endclass

endpackage
