// ============================================================================
// engine_front_tb.sv  Fetch, issue and coverage lanes against a line model
// ============================================================================

`timescale 1ns/1ps

module engine_front_tb;
  import dle_pkg::*;

  // ==========================================================================
  // Clock, reset and run options
  // ==========================================================================

  localparam real PERIOD   = 8.696;
  localparam int  DEADLINE = 3260;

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

  logic  clk   = 1'b0;
  logic  rst_n = 1'b0;
  string test_name;
  int    seed;
  int    errors = 0;
  int    cycle  = 0;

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

  logic              engine_reset   = 1'b0;
  logic              bist_stop_req  = 1'b0;
  logic              eng_start      = 1'b0;
  logic [8:0]        eng_line       = '0;
  logic              eng_buf        = 1'b0;
  logic              eng_abandon    = 1'b0;
  logic              list_host_next = 1'b0;
  logic              bmp_host_next  = 1'b0;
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
    .engine_reset      (engine_reset),
    .bist_stop_req     (bist_stop_req),
    .eng_start         (eng_start),
    .eng_line          (eng_line),
    .eng_buf           (eng_buf),
    .eng_abandon       (eng_abandon),
    .eng_busy          (eng_busy),
    .eng_cancel        (eng_cancel),
    .line_cycles       (line_cycles),
    .line_cycles_valid (line_cycles_valid),
    .list_host_next    (list_host_next),
    .list_req          (list_req),
    .list_addr         (list_addr),
    .list_rdata        (list_rdata),
    .bmp_host_next     (bmp_host_next),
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
  // List memory, two-cycle read, and host cycles
  // ==========================================================================

  logic [31:0] list_mem [1024];
  logic [31:0] macro_out;
  int          list_host_percent = 0;
  int          bmp_host_period   = 0;
  int          bmp_host_cycles   = 0;
  logic        list_host_last    = 1'b0;
  logic        bmp_host_last     = 1'b0;

  always @(posedge clk) begin
    if (list_req) begin
      macro_out <= list_mem[list_addr];
    end
    list_rdata <= macro_out;
  end

  always @(posedge clk) begin
    list_host_last <= list_host_next;
    bmp_host_last  <= bmp_host_next;
    list_host_next <= list_host_percent > 0 && ($urandom % 100) < list_host_percent;
    bmp_host_next  <= bmp_host_period > 0 && (cycle % bmp_host_period) == 0;
  end

  always @(posedge clk) begin
    if (rst_n && list_req && list_host_last) begin
      $display("BENCH FAIL cycle %0d: list read in a host cycle", cycle);
      errors++;
    end
    if (rst_n && group.valid && group.cov.prim == PRIM_BITMAP && bmp_host_last) begin
      $display("BENCH FAIL cycle %0d: bitmap group in a host cycle", cycle);
      errors++;
    end
    if (bmp_host_next && eng_busy) begin
      bmp_host_cycles++;
    end
  end

  // ==========================================================================
  // Blend lane stand-in and the word hazard rule
  // ==========================================================================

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

  // No pixel operation may leave the lanes between a stop and the next start.
  bit quiet = 1'b0;

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (quiet && pixel_op[l].valid) begin
        $display("BENCH FAIL cycle %0d: lane %0d operation after a stop", cycle, l);
        errors++;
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

  // Expected operations of every pixel, in list order. Indexed by an int,
  // because a fixed array of 800 queues miscounts in this simulator.
  expect_t expected [int][$];
  int      expected_count;
  int      received_count;
  int      total_checked = 0;
  int      total_lines   = 0;
  int      model_line;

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

  // ---------------------------------------------------------------- list replay for row Y
  task automatic build_expected(int Y);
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
    expected_count = 0;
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
          longint x_end;
          longint y_end;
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
  // Checking the pixel operations
  // ==========================================================================

  group_t group_delay [LAT_PIX];
  bit     checking = 1'b0;

  always @(posedge clk) begin
    group_delay[0] <= group;
    for (int d = 1; d < LAT_PIX; d++) begin
      group_delay[d] <= group_delay[d-1];
    end
  end

  // The bitmap read word of a group is that of the first lane it draws.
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

  function automatic int pick(int lo, int hi);
    return lo + int'($urandom % (hi - lo + 1));
  endfunction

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

  // ---------------------------------------------------------------- random list around row Y
  // Every command, odd widths, radii and scissors, invalid formats and
  // primitives, vertices outside BEGIN, and sometimes an early DISPLAY.
  task automatic random_list(int Y, int words);
    int py;
    clear_list();
    py = 16 * Y + 8;
    while (list_length < words) begin
      int kind;
      kind = pick(0, 99);
      if (kind < 6) begin
        put(command(OP_COLOR_RGB, int'($urandom)));
      end else if (kind < 10) begin
        put(command(OP_COLOR_A, pick(0, 255)));
      end else if (kind < 14) begin
        put(command(OP_POINT_SIZE, pick(0, 9) == 0 ? pick(0, 8191) : pick(0, 120)));
      end else if (kind < 17) begin
        put(command(OP_LINE_WIDTH, pick(0, 9) == 0 ? pick(0, 4095) : pick(0, 60)));
      end else if (kind < 19) begin
        put(command(OP_SCISSOR_XY, (pick(0, 2047) << 11) | pick(0, 2047)));
        if (pick(0, 1) == 0) begin
          put(command(OP_SCISSOR_XY, (pick(0, 700) << 11) | pick(0, Y)));
        end
      end else if (kind < 21) begin
        put(command(OP_SCISSOR_SIZE, (pick(0, 4095) << 12) | pick(0, 4095)));
        if (pick(0, 1) == 0) begin
          put(command(OP_SCISSOR_SIZE, (pick(1, 900) << 12) | pick(1, 600)));
        end
      end else if (kind < 23) begin
        put(command(OP_STENCIL_FUNC, int'($urandom) & 'h07FFFF));
      end else if (kind < 25) begin
        put(command(OP_STENCIL_OP, pick(0, 63)));
      end else if (kind < 27) begin
        put(command(OP_BLEND_FUNC, pick(0, 63)));
      end else if (kind < 30) begin
        put(command(OP_BITMAP_SOURCE, pick(0, 16383)));
      end else if (kind < 33) begin
        put(command(OP_BITMAP_LAYOUT, (pick(0, 8) << 20) | pick(0, 4095)));
      end else if (kind < 36) begin
        put(command(OP_BITMAP_SIZE, (pick(0, 60) << 11) | pick(0, 40)));
      end else if (kind < 45) begin
        put(command(OP_BEGIN, pick(0, 5)));
      end else if (kind < 47) begin
        put(command(OP_END, 0));
      end else if (kind < 48) begin
        put({2'b10, 30'($urandom)});
      end else begin
        int x;
        int y;
        int spread;
        spread = pick(0, 3) == 0 ? 4000 : 300;
        x      = pick(0, 20) == 0 ? pick(-16384, 16383) : pick(-400, 13200);
        y      = py + pick(-spread, spread);
        if (pick(0, 20) == 0) begin
          y = pick(-16384, 16383);
        end
        if (pick(0, 4) == 0) begin
          y = py + pick(-40, 40);
        end
        put(vertex(x, y));
        if (pick(0, 2) == 0) begin
          int dx;
          int dy;
          dx = pick(0, 3) == 0 ? pick(-30, 30) : pick(-3000, 3000);
          dy = pick(0, 3) == 0 ? pick(-30, 30) : pick(-600, 600);
          put(vertex(x + dx, y + dy));
        end
      end
    end
    if (pick(0, 3) == 0) begin
      list_mem[pick(list_length / 2, list_length - 1)] = command(OP_DISPLAY, 0);
    end
  endtask

  // ---------------------------------------------------------------- short spans piled on a few words
  task automatic overlap_list(int Y);
    int py;
    clear_list();
    py = 16 * Y + 8;
    while (list_length < 1000) begin
      int x;
      int kind;
      kind = pick(0, 9);
      x    = 16 * pick(0, 60);
      if (kind < 4) begin
        put(command(OP_BEGIN, PRIM_CODE_RECT));
        put(command(OP_COLOR_RGB, int'($urandom)));
        put(vertex(x + pick(0, 15), py - pick(1, 40)));
        put(vertex(x + pick(1, 400), py + pick(1, 40)));
      end else if (kind < 7) begin
        put(command(OP_BEGIN, PRIM_CODE_POINT));
        put(command(OP_POINT_SIZE, pick(0, 90)));
        put(command(OP_COLOR_A, pick(1, 255)));
        put(vertex(x + pick(0, 15), py + pick(-30, 30)));
      end else if (kind < 9) begin
        put(command(OP_BEGIN, PRIM_CODE_BITMAP));
        put(command(OP_BITMAP_LAYOUT, (pick(0, 6) << 20) | pick(0, 64)));
        put(command(OP_BITMAP_SIZE, (pick(1, 30) << 11) | pick(1, 8)));
        put(vertex(x, py - 16 * pick(0, 3)));
      end else begin
        put(command(OP_BEGIN, PRIM_CODE_LINE));
        put(command(OP_LINE_WIDTH, pick(0, 40)));
        put(vertex(x, py + pick(-200, 200)));
        put(vertex(x + pick(-300, 300), py + pick(-200, 200)));
      end
    end
  endtask

  // ---------------------------------------------------------------- reference workload
  // Full-width background, four rows of 80 glyphs 10 pixels wide at an 8
  // pixel advance, 200 antialiased points 7 pixels wide at a 4 pixel pitch,
  // six diagonal and six nearly flat lines, and commands up to word 1023.
  task automatic heavy_list(int Y);
    int py;
    clear_list();
    py = 16 * Y + 8;

    put(command(OP_COLOR_RGB, 'h203040));
    put(command(OP_BEGIN, PRIM_CODE_RECT));
    put(vertex(0, 0));
    put(vertex(12800, 7680));
    put(command(OP_END, 0));

    put(command(OP_COLOR_RGB, 'hF0F0F0));
    put(command(OP_BITMAP_LAYOUT, 2));
    put(command(OP_BITMAP_SIZE, (10 << 11) | 16));
    put(command(OP_BEGIN, PRIM_CODE_BITMAP));
    for (int row = 0; row < 4; row++) begin
      for (int g = 0; g < 80; g++) begin
        put(command(OP_BITMAP_SOURCE, 32 * ((row * 80 + g) % 96)));
        put(vertex(16 * (8 * g + 32 * row), 16 * (Y - 3 - 2 * row)));
      end
    end
    put(command(OP_END, 0));

    put(command(OP_POINT_SIZE, 48));
    put(command(OP_BEGIN, PRIM_CODE_POINT));
    for (int p = 0; p < 200; p++) begin
      if (p % 4 == 0) begin
        put(command(OP_COLOR_RGB, 24'h102030 * (p / 4)));
      end
      put(vertex(16 * (4 * p + 2), py + 16 * ((p % 5) - 2)));
    end
    put(command(OP_END, 0));

    put(command(OP_LINE_WIDTH, 16));
    put(command(OP_BEGIN, PRIM_CODE_LINE));
    for (int n = 0; n < 6; n++) begin
      put(vertex(16 * (100 * n), py - 160));
      put(vertex(16 * (100 * n + 160), py + 160));
    end
    for (int n = 0; n < 6; n++) begin
      put(vertex(16 * (120 * n), py - 8 - 4 * n));
      put(vertex(16 * (120 * n + 190), py + 8 + 4 * n));
    end
    put(command(OP_END, 0));

    while (list_length < 1024) begin
      put(command(OP_STENCIL_FUNC, 'h0700FF));
    end
  endtask

  // ---------------------------------------------------------------- dense line
  // Two full-width rects, 320 glyphs and then 3-pixel points at a 2-pixel
  // pitch, each overlapping the next, up to word 1023.
  task automatic dense_list(int Y);
    int py;
    int p;
    clear_list();
    py = 16 * Y + 8;
    put(command(OP_BEGIN, PRIM_CODE_RECT));
    put(vertex(0, py - 8));
    put(vertex(12800, py + 8));
    put(vertex(0, py - 16));
    put(vertex(12800, py + 16));
    put(command(OP_BITMAP_LAYOUT, (3 << 20) | 10));
    put(command(OP_BITMAP_SIZE, (10 << 11) | 8));
    put(command(OP_BEGIN, PRIM_CODE_BITMAP));
    for (int g = 0; g < 320; g++) begin
      put(vertex(16 * (8 * (g % 80) + 2 * (g / 80)), 16 * (Y - (g / 80))));
    end
    put(command(OP_POINT_SIZE, 16));
    put(command(OP_BEGIN, PRIM_CODE_POINT));
    p = 0;
    while (list_length < 1024) begin
      put(vertex(16 * (2 * (p % 390) + 4) + 8, py + 16 * (p / 390) - 8));
      p++;
    end
  endtask

  // ==========================================================================
  // Line runs
  // ==========================================================================

  int group_count;

  always @(posedge clk) begin
    if (checking && group.valid) begin
      group_count++;
    end
  end

  // Runs one line and checks it. With_abandon raises eng_abandon in the start
  // cycle, as the scanout does after an underrun.
  task automatic run_line(int Y, bit buffer, output int cycles, input bit with_abandon = 1'b0);
    int busy_cycles;
    build_expected(Y);
    received_count = 0;
    group_count    = 0;
    @(negedge clk);
    quiet       = 1'b0;
    checking    = 1'b1;
    eng_line    = 9'(Y);
    eng_buf     = buffer;
    eng_start   = 1'b1;
    eng_abandon = with_abandon;
    @(negedge clk);
    eng_start   = 1'b0;
    eng_abandon = 1'b0;
    busy_cycles = 0;
    cycles      = -1;
    while (busy_cycles < 20000) begin
      @(negedge clk);
      busy_cycles++;
      if (line_cycles_valid) begin
        cycles = int'(line_cycles);
      end
      if (!eng_busy) begin
        break;
      end
    end
    if (eng_busy) begin
      $display("BENCH FAIL line %0d: engine still busy after %0d cycles", Y, busy_cycles);
      errors++;
    end
    repeat (2) @(negedge clk);
    checking = 1'b0;
    for (int x = 0; x < 800; x++) begin
      if (expected[x].size() != 0) begin
        if (errors < 20) begin
          $display("BENCH FAIL line %0d pixel %0d: %0d operations missing, first cov %0d", Y, x,
                   expected[x].size(), expected[x][0].cov);
        end
        errors++;
      end
    end
    if (cycles < 0) begin
      $display("BENCH FAIL line %0d: no line_cycles report", Y);
      errors++;
    end else if (cycles != (busy_cycles > 4095 ? 4095 : busy_cycles)) begin
      $display("BENCH FAIL line %0d: line_cycles %0d, engine busy for %0d cycles", Y, cycles, busy_cycles);
      errors++;
    end
    if (received_count != expected_count) begin
      $display("BENCH FAIL line %0d: %0d operations, expected %0d", Y, received_count, expected_count);
      errors++;
    end
    total_checked += received_count;
    total_lines++;
  endtask

  // Starts a heavy line and stops it after a random time.
  task automatic start_and_wait(int Y);
    heavy_list(Y);
    checking = 1'b0;
    @(negedge clk);
    eng_line  = 9'(Y);
    eng_start = 1'b1;
    @(negedge clk);
    eng_start = 1'b0;
    repeat (pick(1, 600)) @(negedge clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_random(int lines);
    int cycles;
    list_host_percent = 10;
    bmp_host_period   = 27;
    for (int n = 0; n < lines; n++) begin
      int Y;
      Y = n == 0 ? 0 : n == 1 ? 479 : pick(0, 479);
      random_list(Y, pick(20, 1024));
      run_line(Y, 1'(n), cycles);
    end
  endtask

  task automatic test_overlap(int lines);
    int cycles;
    list_host_percent = 10;
    bmp_host_period   = 13;
    for (int n = 0; n < lines; n++) begin
      int Y;
      Y = pick(0, 479);
      overlap_list(Y);
      run_line(Y, 1'(n), cycles);
    end
  endtask

  task automatic test_workload();
    int cycles;
    int writes;
    list_host_percent = 0;
    bmp_host_period   = 27;
    heavy_list(200);
    run_line(200, 1'b0, cycles);
    writes = expected_count;
    $display("heavy line: %0d pixel writes, %0d groups, %0d host bitmap cycles, %0d cycles", writes,
             group_count, bmp_host_cycles, cycles);
    if (cycles > DEADLINE || cycles < 0) begin
      $display("BENCH FAIL heavy line takes %0d cycles", cycles);
      errors++;
    end
    if (writes < 6400) begin
      $display("BENCH FAIL heavy line has only %0d pixel writes", writes);
      errors++;
    end

    dense_list(100);
    run_line(100, 1'b1, cycles);
    $display("dense line: %0d pixel writes, %0d groups, %0d cycles", expected_count, group_count, cycles);
    if (cycles > DEADLINE || cycles < 0) begin
      $display("BENCH FAIL dense line takes %0d cycles", cycles);
      errors++;
    end

    // A line longer than the counter reports its limit.
    clear_list();
    put(command(OP_BEGIN, PRIM_CODE_RECT));
    for (int n = 0; n < 24; n++) begin
      put(vertex(0, 16 * 50));
      put(vertex(12800, 16 * 51));
    end
    run_line(50, 1'b0, cycles);
    if (cycles != 4095) begin
      $display("BENCH FAIL long line reports %0d cycles", cycles);
      errors++;
    end
  endtask

  // Abandon, engine reset and BIST stop in mid-line, each followed by a clean
  // line, and an abandon in the cycle that starts the next line.
  task automatic test_control();
    int cycles;
    list_host_percent = 5;
    bmp_host_period   = 27;
    for (int n = 0; n < 8; n++) begin
      int Y;
      Y = pick(0, 479);
      start_and_wait(Y);
      case (n % 4)
        0: begin
          eng_abandon = 1'b1;
          @(negedge clk);
          quiet       = 1'b1;
          eng_abandon = 1'b0;
        end
        1: begin
          engine_reset = 1'b1;
          @(negedge clk);
          quiet = 1'b1;
          repeat (3) @(negedge clk);
          engine_reset = 1'b0;
        end
        2: begin
          bist_stop_req = 1'b1;
          @(negedge clk);
          quiet     = 1'b1;
          eng_start = 1'b1;
          @(negedge clk);
          eng_start = 1'b0;
          if (eng_busy) begin
            $display("BENCH FAIL start accepted during a BIST stop");
            errors++;
          end
          repeat (3) @(negedge clk);
          bist_stop_req = 1'b0;
        end
        default: begin
        end
      endcase
      if (n % 4 != 3) begin
        repeat (8) @(negedge clk);
        if (eng_busy) begin
          $display("BENCH FAIL engine busy after a stop");
          errors++;
        end
      end
      Y = pick(0, 479);
      random_list(Y, 400);
      run_line(Y, 1'(n), cycles, n % 4 == 3);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int l = 0; l < LANES; l++) begin
      for (int w = 0; w < 512; w++) begin
        last_touch[l][w] = -100;
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    case (test_name)
      "workload": test_workload();
      "control":  test_control();
      "overlap":  test_overlap(12);
      default:    test_random(24);
    endcase

    $display("checked %0d pixel operations on %0d lines", total_checked, total_lines);
    if (total_checked == 0) begin
      $display("BENCH FAIL nothing was checked");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (2000000) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
