// ============================================================================
// line_bound_tb.sv  Engine line time against the line bound
// ============================================================================

`timescale 1ns/1ps

module line_bound_tb;
  import dle_pkg::*;

  // ==========================================================================
  // Clock, reset and bound figures
  // ==========================================================================

  localparam real PERIOD = 8.696;
  localparam int  FILL   = 25;      // term P
  localparam int  HOST   = 0;       // term W, no host access here

  // ---------------------------------------------------------------- list encoding
  localparam int OP_DISPLAY       = 0;
  localparam int OP_COLOR_RGB     = 1;
  localparam int OP_COLOR_A       = 2;
  localparam int OP_POINT_SIZE    = 3;
  localparam int OP_LINE_WIDTH    = 4;
  localparam int OP_SCISSOR_XY    = 5;
  localparam int OP_SCISSOR_SIZE  = 6;
  localparam int OP_STENCIL_FUNC  = 7;
  localparam int OP_STENCIL_OP    = 8;
  localparam int OP_BLEND_FUNC    = 9;
  localparam int OP_BITMAP_SOURCE = 10;
  localparam int OP_BITMAP_LAYOUT = 11;
  localparam int OP_BITMAP_SIZE   = 12;
  localparam int OP_BEGIN         = 13;
  localparam int OP_END           = 14;
  localparam int PRIM_CODE_BITMAP = 1;
  localparam int PRIM_CODE_POINT  = 2;
  localparam int PRIM_CODE_LINE   = 3;
  localparam int PRIM_CODE_RECT   = 4;

  // Cycles per line primitive (L) and per new paint entry (K). Either can be
  // lowered to 0 (+line_hold=0, +paint_wait=0) to see the bound check fail.
  int line_hold  = 30;
  int paint_wait = 4;

  logic clk    = 1'b0;
  logic rst_n  = 1'b0;
  int   errors = 0;
  int   cycle  = 0;

  // The bench counts cycles alone, so +period_ns changes only the clock
  real period = PERIOD;

  initial begin
    if ($value$plusargs("period_ns=%f", period) && period <= 0.0)
      $fatal(1, "+period_ns=%0.3f, expected a period above 0 ns", period);
    forever #(period / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic              eng_start = 1'b0;
  logic [8:0]        eng_line  = '0;
  logic              eng_buf   = 1'b0;
  logic              eng_busy;
  logic              eng_cancel;
  logic [11:0]       line_cycles;
  logic              line_cycles_valid;
  logic              list_req;
  logic [9:0]        list_addr;
  logic [31:0]       list_rdata;
  group_t            group;
  draw_state_t       op_state;
  cov_share_t        share;
  logic [LANES-1:0]  blend_busy;
  pixel_op_t         pixel_op [LANES];

  fetch u_fetch (
    .clk               (clk),
    .rst_n             (rst_n),
    .engine_reset      (1'b0),
    .bist_stop_req     (1'b0),
    .eng_start         (eng_start),
    .eng_line          (eng_line),
    .eng_buf           (eng_buf),
    .eng_abandon       (1'b0),
    .eng_busy          (eng_busy),
    .eng_cancel        (eng_cancel),
    .line_cycles       (line_cycles),
    .line_cycles_valid (line_cycles_valid),
    .list_host_next    (1'b0),
    .list_req          (list_req),
    .list_addr         (list_addr),
    .list_rdata        (list_rdata),
    .bmp_host_next     (1'b0),
    .group             (group),
    .op_state          (op_state),
    .blend_busy        (blend_busy)
  );

  coverage_share u_share (
    .clk   (clk),
    .group (group),
    .share (share)
  );

  for (genvar l = 0; l < LANES; l++) begin : lane
    coverage_lane #(
      .LANE (l)
    ) u_cov (
      .clk      (clk),
      .rst_n    (rst_n),
      .cancel   (eng_cancel),
      .group    (group),
      .share    (share),
      .op_state (op_state),
      .pixel_op (pixel_op[l])
    );
  end

  // ==========================================================================
  // List memory and blend lane stand-in
  // ==========================================================================

  logic [31:0] list_mem [1024];
  logic [31:0] macro_out;

  always @(posedge clk) begin
    if (list_req) begin
      macro_out <= list_mem[list_addr];
    end
    list_rdata <= macro_out;
  end

  // Each lane stays busy for six cycles after an operation, as the blend loop
  // does, and no lane may see one word twice within three cycles.
  logic [LANES-1:0][5:0] blend_stages;
  int                    last_touch [LANES][512];

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      blend_stages[l] <= eng_cancel ? '0 : {blend_stages[l][4:0], pixel_op[l].valid};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : busy_map
    assign blend_busy[l] = pixel_op[l].valid || (|blend_stages[l]);
  end

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_n && pixel_op[l].valid) begin
        int w;
        w = 256 * int'(pixel_op[l].buf_sel) + int'(pixel_op[l].word);
        if (cycle - last_touch[l][w] < 3) begin
          $display("BENCH FAIL cycle %0d: lane %0d word %0d again after %0d cycles", cycle, l,
                   pixel_op[l].word, cycle - last_touch[l][w]);
          errors++;
        end
        last_touch[l][w] = cycle;
      end
    end
  end

  // ==========================================================================
  // Line model
  // ==========================================================================

  typedef struct {
    int           cov;
    bit           is_bitmap;
    int           bit_address;
    paint_state_t paint;
  } expect_t;

  // One span of the line as section 2 of the specification gives its columns
  typedef struct {
    int           word_index;
    int           lo;
    int           hi;
    bit           empty;
    paint_state_t paint;
  } span_record_t;

  expect_t      expected [int][$];
  int           expected_count;
  int           received_count;
  int           model_line;
  span_record_t spans [$];
  int           line_hits;
  int           last_word;

  function automatic longint clampi(longint value, longint lo, longint hi);
    return value < lo ? lo : value > hi ? hi : value;
  endfunction

  function automatic longint mini(longint a, longint b);
    return a < b ? a : b;
  endfunction

  function automatic longint maxi(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic longint absi(longint a);
    return a < 0 ? -a : a;
  endfunction

  function automatic longint signed_field(longint value, int bits);
    longint top;
    top   = 64'd1 << (bits - 1);
    value = value & ((64'd1 << bits) - 1);
    return (value ^ top) - top;
  endfunction

  // ---------------------------------------------------------------- coverage of pixel (X, Y)
  function automatic int rect_cov(longint X, longint Y, longint xa, longint ya, longint xb, longint yb);
    longint cx;
    longint cy;
    cx = clampi(mini(16 * X + 16, maxi(xa, xb)) - maxi(16 * X, mini(xa, xb)), 0, 16);
    cy = clampi(mini(16 * Y + 16, maxi(ya, yb)) - maxi(16 * Y, mini(ya, yb)), 0, 16);
    return int'(mini(cx * cy, 255));
  endfunction

  function automatic int line_cov(longint X, longint Y, longint xa, longint ya, longint xb, longint yb, longint w);
    longint ex;
    longint ey;
    longint px;
    longint py;
    longint s;
    longint dv;
    longint cd;
    longint ce;
    ex = xb - xa;
    ey = yb - ya;
    px = 16 * X + 8;
    py = 16 * Y + 8;
    if (ex == 0 && ey == 0) begin
      return 0;
    end
    if (absi(ex) >= absi(ey)) begin
      s  = (ey * 65536) / ex;
      dv = absi(py - (ya + (((px - xa) * s) >>> 16)));
      ce = clampi(mini(16 * X + 16, maxi(xa, xb)) - maxi(16 * X, mini(xa, xb)), 0, 16);
    end else begin
      s  = (ex * 65536) / ey;
      dv = absi(px - (xa + (((py - ya) * s) >>> 16)));
      ce = clampi(mini(16 * Y + 16, maxi(ya, yb)) - maxi(16 * Y, mini(ya, yb)), 0, 16);
    end
    cd = clampi(w + 8 - dv, 0, 16);
    return int'(mini(cd * ce, 255));
  endfunction

  function automatic int point_cov(longint X, longint Y, longint cx, longint cy, longint r);
    longint dx;
    longint dy;
    longint q;
    longint outer;
    longint inner;
    longint k;
    dx    = 16 * X + 8 - cx;
    dy    = 16 * Y + 8 - cy;
    q     = dx * dx + dy * dy;
    outer = (r + 8) * (r + 8);
    inner = r >= 8 ? (r - 8) * (r - 8) : 0;
    k     = 16711680 / (outer - inner);
    if (q <= inner) begin
      return 255;
    end
    if (q >= outer) begin
      return 0;
    end
    return int'(mini(255, ((outer - q) * k) >>> 16));
  endfunction

  // ---------------------------------------------------------------- span columns of one primitive
  // Columns before the clip to the screen, lo > hi for a primitive that
  // misses the row. Lines and points are widened by what the specification
  // allows at each end.
  function automatic void span_columns(int mode, longint Y, longint ax, longint ay, longint vx, longint vy,
                                       longint radius, longint half_width, longint format,
                                       longint bitmap_w, longint bitmap_h, output longint lo, output longint hi);
    lo = 1;
    hi = 0;
    case (mode)
      PRIM_CODE_RECT: begin
        longint cy;
        cy = clampi(mini(16 * Y + 16, maxi(ay, vy)) - maxi(16 * Y, mini(ay, vy)), 0, 16);
        if (cy > 0 && ax != vx) begin
          lo = mini(ax, vx) >>> 4;
          hi = (maxi(ax, vx) - 1) >>> 4;
        end
      end
      PRIM_CODE_POINT: begin
        if (absi(16 * Y + 8 - vy) < radius + 8) begin
          for (longint X = (vx - radius - 24) >>> 4; X <= (vx + radius + 24) >>> 4; X++) begin
            if (absi(16 * X + 8 - vx) < radius + 8) begin
              if (lo > hi) begin
                lo = X;
              end
              hi = X;
            end
          end
          if (lo <= hi) begin
            lo -= (radius + 8) / 160 + 2;
            hi += (radius + 8) / 160 + 2;
          end
        end
      end
      PRIM_CODE_LINE: begin
        for (longint X = -8; X < 808; X++) begin
          if (line_cov(X, Y, ax, ay, vx, vy, half_width) > 0) begin
            if (lo > hi) begin
              lo = X;
            end
            hi = X;
          end
        end
        if (lo <= hi) begin
          lo -= 4;
          hi += 4;
        end
      end
      PRIM_CODE_BITMAP: begin
        longint v;
        v = Y - (vy >>> 4);
        if (format <= 6 && bitmap_w > 0 && v >= 0 && v < bitmap_h) begin
          lo = vx >>> 4;
          hi = lo + bitmap_w - 1;
        end
      end
      default: begin
      end
    endcase
  endfunction

  // ---------------------------------------------------------------- list replay for row Y
  // Builds the expected operations of every pixel in list order, and the
  // spans and line hits that the bound is computed from.
  task automatic replay(int Y);
    paint_state_t paint;
    longint       radius;
    longint       half_width;
    longint       sx;
    longint       sy;
    longint       sw;
    longint       sh;
    longint       source;
    longint       format;
    longint       stride;
    longint       bitmap_w;
    longint       bitmap_h;
    int           mode;
    bit           have_first;
    longint       first_x;
    longint       first_y;
    int           bpp [7] = '{1, 2, 4, 8, 16, 16, 16};
    longint       row;

    expected.delete();
    for (int x = 0; x < 800; x++) begin
      expected[x] = {};
    end
    spans.delete();
    expected_count = 0;
    line_hits      = 0;
    last_word      = 1023;
    model_line     = Y;
    row            = longint'(Y);

    paint.color         = 24'hFFFFFF;
    paint.alpha         = 8'd255;
    paint.stencil_func  = 3'd7;
    paint.stencil_ref   = 8'd0;
    paint.stencil_mask  = 8'd255;
    paint.stencil_sfail = 3'd1;
    paint.stencil_spass = 3'd1;
    paint.blend_src     = 3'd2;
    paint.blend_dst     = 3'd3;
    radius              = 16;
    half_width          = 16;
    sx                  = 0;
    sy                  = 0;
    sw                  = 2048;
    sh                  = 2048;
    source              = 0;
    format              = 3;
    stride              = 0;
    bitmap_w            = 0;
    bitmap_h            = 0;
    mode                = 0;
    have_first          = 0;

    for (int i = 0; i < 1024; i++) begin
      logic [31:0] word;
      word = list_mem[i];
      if (word[31:30] == 2'b01) begin
        longint vx;
        longint vy;
        longint ax;
        longint ay;
        bit     emit;
        vx   = signed_field(longint'(word[29:15]), 15);
        vy   = signed_field(longint'(word[14:0]), 15);
        ax   = vx;
        ay   = vy;
        emit = mode == PRIM_CODE_BITMAP || mode == PRIM_CODE_POINT;
        if (mode == PRIM_CODE_LINE || mode == PRIM_CODE_RECT) begin
          if (have_first) begin
            emit = 1;
            ax   = first_x;
            ay   = first_y;
          end else begin
            first_x = vx;
            first_y = vy;
          end
          have_first = !have_first;
        end
        if (emit) begin
          longint       x_end;
          longint       y_end;
          longint       lo;
          longint       hi;
          span_record_t span;

          // bound terms
          span_columns(mode, row, ax, ay, vx, vy, radius, half_width, format, bitmap_w, bitmap_h, lo, hi);
          if (lo <= hi) begin
            span.word_index = i;
            span.lo         = int'(maxi(lo, 0));
            span.hi         = int'(mini(hi, 799));
            span.empty      = span.lo > span.hi;
            span.paint      = paint;
            spans.push_back(span);
          end

          // Any line whose band reaches a pixel beyond the row is counted as a
          // hit, since the hit test has a margin of its own.
          if (mode == PRIM_CODE_LINE && !(ax == vx && ay == vy)
              && mini(ay, vy) < 16 * row + 8 + half_width + 24 && maxi(ay, vy) > 16 * row + 8 - half_width - 24) begin
            line_hits++;
          end

          // expected pixel operations
          x_end = (sx + sw) % 4096;
          y_end = (sy + sh) % 4096;
          for (int X = 0; X < 800; X++) begin
            longint  column;
            expect_t e;
            column        = longint'(X);
            e.cov         = 0;
            e.is_bitmap   = 0;
            e.bit_address = 0;
            e.paint       = paint;
            if (sy <= row && row < y_end && sx <= column && column < x_end) begin
              case (mode)
                PRIM_CODE_BITMAP: begin
                  longint u;
                  longint v;
                  u = column - (vx >>> 4);
                  v = row - (vy >>> 4);
                  if (format <= 6 && u >= 0 && u < bitmap_w && v >= 0 && v < bitmap_h) begin
                    e.cov         = 255;
                    e.is_bitmap   = 1;
                    e.bit_address = int'((8 * (source + v * stride) + u * bpp[int'(format)]) % 131072);
                  end
                end
                PRIM_CODE_POINT: e.cov = point_cov(column, row, vx, vy, radius);
                PRIM_CODE_LINE:  e.cov = line_cov(column, row, ax, ay, vx, vy, half_width);
                PRIM_CODE_RECT:  e.cov = rect_cov(column, row, ax, ay, vx, vy);
                default:         e.cov = 0;
              endcase
            end
            if (e.cov > 0) begin
              expected[X].push_back(e);
              expected_count++;
            end
          end
        end
      end else if (word[31:30] == 2'b00) begin
        case (int'(word[29:24]))
          OP_DISPLAY: begin
            last_word = i;
            break;
          end
          OP_COLOR_RGB: begin
            paint.color = word[23:0];
          end
          OP_COLOR_A: begin
            paint.alpha = word[7:0];
          end
          OP_POINT_SIZE: begin
            radius = longint'(word[12:0]);
          end
          OP_LINE_WIDTH: begin
            half_width = longint'(word[11:0]);
          end
          OP_SCISSOR_XY: begin
            sx = longint'(word[21:11]);
            sy = longint'(word[10:0]);
          end
          OP_SCISSOR_SIZE: begin
            sw = longint'(word[23:12]);
            sh = longint'(word[11:0]);
          end
          OP_STENCIL_FUNC: begin
            paint.stencil_func = word[18:16];
            paint.stencil_ref  = word[15:8];
            paint.stencil_mask = word[7:0];
          end
          OP_STENCIL_OP: begin
            paint.stencil_sfail = word[5:3];
            paint.stencil_spass = word[2:0];
          end
          OP_BLEND_FUNC: begin
            paint.blend_src = word[5:3];
            paint.blend_dst = word[2:0];
          end
          OP_BITMAP_SOURCE: begin
            source = longint'(word[13:0]);
          end
          OP_BITMAP_LAYOUT: begin
            format = longint'(word[23:20]);
            stride = longint'(word[11:0]);
          end
          OP_BITMAP_SIZE: begin
            bitmap_w = longint'(word[21:11]);
            bitmap_h = longint'(word[10:0]);
          end
          OP_BEGIN: begin
            mode       = word[2:0] >= 1 && word[2:0] <= 4 ? int'(word[2:0]) : 0;
            have_first = 0;
          end
          OP_END: begin
            mode       = 0;
            have_first = 0;
          end
          default: begin
          end
        endcase
      end
    end
  endtask

  // ==========================================================================
  // Bound terms
  // ==========================================================================

  typedef struct {
    int fetch;
    int groups;
    int stalls;
    int lines;
    int paints;
    int total;
  } bound_t;

  // The hazard rule compares words only, whatever lanes the groups use.
  function automatic bit shares_word(span_record_t a, span_record_t b);
    return a.lo / 4 <= b.hi / 4 && b.lo / 4 <= a.hi / 4;
  endfunction

  function automatic bound_t line_bound();
    bound_t       bound;
    span_record_t drawn [$];
    int           done;
    int           next;

    bound = '{default: 0};

    // G, and H at two cycles for every span that shares a word with either
    // of the two spans before it. A span only waits in its first two cycles
    // at the head of the issue stage, because after that every group in the
    // last two cycles is its own or of a span behind it.
    foreach (spans[s]) begin
      if (!spans[s].empty) begin
        int n;
        bound.groups += spans[s].hi / 4 - spans[s].lo / 4 + 1;
        n = drawn.size();
        if ((n >= 1 && shares_word(spans[s], drawn[n-1])) || (n >= 2 && shares_word(spans[s], drawn[n-2]))) begin
          bound.stalls += 2;
        end
        drawn.push_back(spans[s]);
      end
    end

    // K, the first span of the line included
    foreach (spans[s]) begin
      if (s == 0 || spans[s].paint != spans[s-1].paint) begin
        bound.paints += paint_wait;
      end
    end

    bound.lines = line_hits * line_hold;

    // F: with one word fetched per cycle and each span drawn at one group per
    // cycle from the fetch of its last word, a word counts when everything
    // queued before it would already be drawn.
    done = 0;
    next = 0;
    for (int i = 0; i <= last_word; i++) begin
      if (i + 1 >= done) begin
        bound.fetch++;
      end
      while (next < spans.size() && spans[next].word_index == i) begin
        if (!spans[next].empty) begin
          done = (done > i + 1 ? done : i + 1) + spans[next].hi / 4 - spans[next].lo / 4 + 1;
        end
        next++;
      end
    end

    bound.total = bound.fetch + FILL + bound.groups + bound.stalls + HOST + bound.lines + bound.paints;
    return bound;
  endfunction

  // ==========================================================================
  // Pixel check and line time
  // ==========================================================================

  group_t group_delay [LAT_PIX];
  bit     checking = 1'b0;
  int     start_cycle;
  int     last_output;
  int     first_group;
  int     last_group;
  int     group_count;

  always @(posedge clk) begin
    group_delay[0] <= group;
    for (int d = 1; d < LAT_PIX; d++) begin
      group_delay[d] <= group_delay[d-1];
    end
  end

  always @(posedge clk) begin
    if (eng_start) begin
      start_cycle = cycle;
    end
    if (checking && group.valid) begin
      if (group_count == 0) begin
        first_group = cycle;
      end
      last_group = cycle;
      group_count++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checking && group.valid && group.cov.prim == PRIM_BITMAP) begin
      int first_lane;
      int first_bit;
      first_lane = 0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (group.lane_mask[l]) begin
          first_lane = l;
        end
      end
      first_bit = (int'(group.bmp.lane0_bit) + (first_lane << group.bmp.bpp_log2)) % 131072;
      if (group.bmp.word != 11'(first_bit >> 6)) begin
        $display("BENCH FAIL cycle %0d: bitmap word %0d, expected %0d", cycle, group.bmp.word, first_bit >> 6);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_n && checking && pixel_op[l].valid) begin
        int      x;
        int      texel_bit;
        expect_t e;
        x = int'(pixel_op[l].x);
        received_count++;
        last_output = cycle;
        if (x >= 800 || pixel_op[l].x != {pixel_op[l].word, 2'(l)} || pixel_op[l].buf_sel != eng_buf) begin
          $display("BENCH FAIL cycle %0d: lane %0d bad pixel address %0d", cycle, l, x);
          errors++;
        end else if (expected[x].size() == 0) begin
          $display("BENCH FAIL cycle %0d: line %0d pixel %0d unexpected operation, cov %0d", cycle,
                   model_line, x, pixel_op[l].cov);
          errors++;
        end else begin
          e = expected[x].pop_front();
          if (int'(pixel_op[l].cov) != e.cov || pixel_op[l].is_bitmap != e.is_bitmap) begin
            $display("BENCH FAIL cycle %0d: line %0d pixel %0d cov %0d bitmap %0d, expected %0d %0d", cycle,
                     model_line, x, pixel_op[l].cov, pixel_op[l].is_bitmap, e.cov, e.is_bitmap);
            errors++;
          end
          if (draw_state_of(e.paint) != pixel_op[l].state) begin
            $display("BENCH FAIL cycle %0d: line %0d pixel %0d wrong draw state", cycle, model_line, x);
            errors++;
          end
          texel_bit = int'(group_delay[LAT_PIX-1].bmp.lane0_bit) + (l << group_delay[LAT_PIX-1].bmp.bpp_log2);
          if (e.is_bitmap && texel_bit % 131072 != e.bit_address) begin
            $display("BENCH FAIL cycle %0d: pixel %0d texel bit %0d, expected %0d", cycle, x,
                     texel_bit % 131072, e.bit_address);
            errors++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // List building
  // ==========================================================================

  int list_length;

  function automatic logic [31:0] command(int op, int payload);
    return {2'b00, 6'(op), 24'(payload)};
  endfunction

  function automatic logic [31:0] vertex(int x, int y);
    return {2'b01, 15'(x), 15'(y)};
  endfunction

  localparam logic [31:0] NOP = 32'h8000_0000;

  task automatic put(logic [31:0] word);
    if (list_length < 1024) begin
      list_mem[list_length] = word;
      list_length++;
    end
  endtask

  task automatic clear_list();
    for (int i = 0; i < 1024; i++) begin
      list_mem[i] = command(OP_DISPLAY, 0);
    end
    list_length = 0;
  endtask

  // ---------------------------------------------------------------- rectangles on lines 200 to 463
  // Five words a rectangle with its own colour, and COLOR_A words for the
  // remainder, as the reference workload builds its miss sections.
  task automatic miss_words(int count, int salt);
    int i;
    i = 0;
    while (count - i >= 5) begin
      int x;
      int y;
      x = (37 * (salt + i)) % 760;
      y = 200 + (11 * (salt + i)) % 260;
      put(command(OP_COLOR_RGB, (24'h010203 * (salt + i)) & 24'hFFFFFF));
      put(command(OP_BEGIN, PRIM_CODE_RECT));
      put(vertex(16 * x + 5, 16 * y + 3));
      put(vertex(16 * x + 300, 16 * y + 40));
      put(command(OP_END, 0));
      i += 5;
    end
    while (i < count) begin
      put(command(OP_COLOR_A, (salt + i) % 256));
      i++;
    end
  endtask

  // ---------------------------------------------------------------- two 48-pixel rects and a 20-pixel line
  task automatic line_holds_list(int Y);
    int py;
    int r;
    clear_list();
    py = 16 * Y + 8;
    r  = 0;
    while (list_length + 8 <= 1024) begin
      int first;
      int second;
      int across;
      first  = 4 * ((13 * r) % 188);
      second = 4 * ((13 * r + 60) % 188);
      across = 4 * ((13 * r + 120) % 190);
      put(command(OP_BEGIN, PRIM_CODE_RECT));
      put(vertex(16 * first, py - 24));
      put(vertex(16 * (first + 48), py + 24));
      put(vertex(16 * second, py - 24));
      put(vertex(16 * (second + 48), py + 24));
      put(command(OP_BEGIN, PRIM_CODE_LINE));
      put(vertex(16 * across, py - 4));
      put(vertex(16 * (across + 20), py + 4));
      r++;
    end
  endtask

  // ---------------------------------------------------------------- one-group points
  // With new_paint each point follows its own COLOR_RGB, otherwise a NOP, so
  // both lists fetch two words a point.
  task automatic point_list(int Y, int count, bit new_paint);
    int py;
    clear_list();
    py = 16 * Y + 8;
    put(command(OP_POINT_SIZE, 8));
    put(command(OP_BEGIN, PRIM_CODE_POINT));
    for (int p = 0; p < count; p++) begin
      put(new_paint ? command(OP_COLOR_RGB, (24'h3A1F07 * (p + 1)) & 24'hFFFFFF) : NOP);
      put(vertex(16 * (4 * (p % 200) + 1) + 8, py));
    end
  endtask

  // ---------------------------------------------------------------- small points at a 2-pixel pitch
  task automatic point_row_list(int Y);
    int py;
    clear_list();
    py = 16 * Y + 8;
    put(command(OP_POINT_SIZE, 8));
    put(command(OP_BEGIN, PRIM_CODE_POINT));
    while (list_length < 1024) begin
      put(vertex(16 * (2 * ((list_length - 2) % 399) + 1) + 8, py));
    end
  endtask

  // ---------------------------------------------------------------- one-pixel lines back to back
  task automatic line_run_list(int Y, int count);
    int py;
    clear_list();
    py = 16 * Y + 8;
    put(command(OP_BEGIN, PRIM_CODE_LINE));
    for (int n = 0; n < count; n++) begin
      int k;
      k = (7 * n) % 190 + 5;
      put(vertex(16 * (4 * k + 1), py));
      put(vertex(16 * (4 * k + 2), py));
    end
  endtask

  // ---------------------------------------------------------------- line 6 of the reference workload
  // Background, two long lines, overlapping points, five rects and four rows
  // of glyphs at an advance below their width, between miss sections.
  task automatic mixed_list();
    int top;
    clear_list();
    top = 96;

    put(command(OP_COLOR_RGB, 'h203040));
    put(command(OP_BEGIN, PRIM_CODE_RECT));
    put(vertex(0, 0));
    put(vertex(12800, 7680));
    put(command(OP_END, 0));
    miss_words(180, 1);

    put(command(OP_COLOR_RGB, 'hF0C020));
    put(command(OP_COLOR_A, 200));
    put(command(OP_LINE_WIDTH, 12));
    put(command(OP_BEGIN, PRIM_CODE_LINE));
    put(vertex(-16, top + 2));
    put(vertex(12816, top + 14));
    put(command(OP_LINE_WIDTH, 20));
    put(command(OP_COLOR_RGB, 'h40E0F0));
    put(vertex(0, top + 13));
    put(vertex(12800, top + 3));
    put(command(OP_END, 0));
    miss_words(59, 400);

    put(command(OP_POINT_SIZE, 40));
    put(command(OP_COLOR_RGB, 'hFF4080));
    put(command(OP_COLOR_A, 255));
    put(command(OP_BEGIN, PRIM_CODE_POINT));
    for (int k = 0; k < 100; k++) begin
      put(vertex(64 * k + 37, top + 11));
    end
    put(command(OP_END, 0));

    put(command(OP_COLOR_RGB, 'h80FF80));
    put(command(OP_COLOR_A, 128));
    put(command(OP_BEGIN, PRIM_CODE_RECT));
    for (int k = 0; k < 5; k++) begin
      put(vertex(16 * (410 + 78 * k) + 4, top - 40));
      put(vertex(16 * (486 + 78 * k) + 12, top + 72));
    end
    put(command(OP_END, 0));
    put(command(OP_COLOR_A, 255));

    put(command(OP_BITMAP_LAYOUT, (2 << 20) | 5));
    put(command(OP_BITMAP_SIZE, (10 << 11) | 16));
    put(command(OP_BEGIN, PRIM_CODE_BITMAP));
    for (int r = 0; r < 4; r++) begin
      put(command(OP_COLOR_RGB, 'hE0E0E0 - r * 'h302010));
      for (int c = 0; c < 80; c++) begin
        put(command(OP_BITMAP_SOURCE, 80 * ((13 * c + 7 * r) % 16)));
        put(vertex(128 * c, 16 * (4 * r - 6)));
      end
    end
    put(command(OP_END, 0));
    put(command(OP_DISPLAY, 0));
  endtask

  // ---------------------------------------------------------------- misses ahead of full-width rects
  task automatic late_rects_list(int Y);
    int py;
    clear_list();
    py = 16 * Y + 8;
    miss_words(900, 7);
    put(command(OP_BEGIN, PRIM_CODE_RECT));
    for (int n = 0; n < 10; n++) begin
      put(vertex(0, py - 8));
      put(vertex(12800, py + 8));
    end
    put(command(OP_END, 0));
  endtask

  // ==========================================================================
  // Line runs
  // ==========================================================================

  int  cases_run = 0;
  bit  use_buffer = 1'b0;

  // Runs the list in memory on row Y, checks every pixel and returns the line
  // time, from the start cycle to the last write of the blend loop.
  task automatic run_case(string name, int Y, output int cycles);
    bound_t bound;
    int     busy_cycles;
    int     reported;

    replay(Y);
    bound          = line_bound();
    received_count = 0;
    group_count    = 0;
    use_buffer     = !use_buffer;

    @(negedge clk);
    checking  = 1'b1;
    eng_line  = 9'(Y);
    eng_buf   = use_buffer;
    eng_start = 1'b1;
    @(negedge clk);
    eng_start   = 1'b0;
    busy_cycles = 0;
    reported    = -1;
    while (busy_cycles < 40000) begin
      @(negedge clk);
      busy_cycles++;
      if (line_cycles_valid) begin
        reported = int'(line_cycles);
      end
      if (!eng_busy) begin
        break;
      end
    end
    repeat (2) @(negedge clk);
    checking = 1'b0;

    // Counted as line_cycles counts, to the write of the last pixel that a
    // lane sends on. A trailing group that draws nothing does not count.
    cycles = last_output - start_cycle + 7;

    $display("%-12s line %3d  measured %5d  bound %5d  F %4d  P %2d  G %4d  H %4d  W %0d  L %5d  K %4d  groups %4d  writes %5d",
             name, Y, cycles, bound.total, bound.fetch, FILL, bound.groups, bound.stalls, HOST, bound.lines,
             bound.paints, group_count, received_count);

    // pixels and groups
    if (eng_busy) begin
      $display("BENCH FAIL %s: engine still busy after %0d cycles", name, busy_cycles);
      errors++;
    end
    for (int x = 0; x < 800; x++) begin
      if (expected[x].size() != 0) begin
        if (errors < 20) begin
          $display("BENCH FAIL %s pixel %0d: %0d operations missing", name, x, expected[x].size());
        end
        errors++;
      end
    end
    if (received_count != expected_count || expected_count == 0) begin
      $display("BENCH FAIL %s: %0d operations, expected %0d", name, received_count, expected_count);
      errors++;
    end
    if (group_count > bound.groups) begin
      $display("BENCH FAIL %s: %0d groups issued, G counts %0d", name, group_count, bound.groups);
      errors++;
    end

    // line time
    if (reported < 0 || reported != (cycles > 4095 ? 4095 : cycles)) begin
      $display("BENCH FAIL %s: line_cycles %0d against %0d measured", name, reported, cycles);
      errors++;
    end
    if (cycles > bound.total) begin
      $display("BENCH FAIL %s: %0d cycles exceed the bound of %0d", name, cycles, bound.total);
      errors++;
    end
    cases_run++;
  endtask

  // Cycles between the issue of successive one-primitive spans
  function automatic real spacing(int count);
    return real'(last_group - first_group) / real'(count - 1);
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int  cycles;
    real plain;
    real painted;
    real held;

    void'($value$plusargs("line_hold=%d", line_hold));
    void'($value$plusargs("paint_wait=%d", paint_wait));
    for (int l = 0; l < LANES; l++) begin
      for (int w = 0; w < 512; w++) begin
        last_touch[l][w] = -100;
      end
    end
    $display("bound figures: P %0d, W %0d, L %0d a line, K %0d a paint entry", FILL, HOST, line_hold, paint_wait);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // bound cases
    line_holds_list(240);
    run_case("line_holds", 240, cycles);

    point_list(120, 500, 1'b1);
    run_case("paint_waits", 120, cycles);
    painted = spacing(500);

    mixed_list();
    run_case("mixed", 6, cycles);

    late_rects_list(100);
    run_case("late_rects", 100, cycles);

    point_row_list(300);
    run_case("point_row", 300, cycles);

    // line hold and paint entry spacing
    point_list(120, 500, 1'b0);
    run_case("points_same", 120, cycles);
    plain = spacing(500);

    line_run_list(330, 300);
    run_case("line_run", 330, cycles);
    held = spacing(300);

    $display("line primitive hold: %0.2f cycles a line, L %0d", held, line_hold);
    $display("paint entry spacing: %0.2f cycles a point with a new entry, %0.2f without, K %0d", painted, plain,
             paint_wait);
    // Each line also takes its own cycle at the hit test ahead of its hold.
    if (held > real'(line_hold + 1)) begin
      $display("BENCH FAIL lines are %0.2f cycles apart, L gives %0d", held, line_hold);
      errors++;
    end
    if (painted > real'(paint_wait)) begin
      $display("BENCH FAIL new paint entries are %0.2f cycles apart, K gives %0d", painted, paint_wait);
      errors++;
    end

    $display("%0d cases", cases_run);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (400000) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
