// ============================================================================
// dle_model_pkg.sv  Reference model of the renderer and scanout
// ============================================================================

package dle_model_pkg;

  // ==========================================================================
  // Panel, memories and address map
  // ==========================================================================

  localparam int ACTIVE_WIDTH  = 800;
  localparam int ACTIVE_HEIGHT = 480;
  localparam int LIST_WORDS    = 1024;
  localparam int BITMAP_BYTES  = 16384;

  localparam int ADDR_LIST     = 32'h000000;
  localparam int ADDR_BITMAP   = 32'h010000;

  localparam int REG_ID          = 32'h020000;
  localparam int REG_CTRL        = 32'h020004;
  localparam int REG_STATUS      = 32'h020008;
  localparam int REG_IRQ_ENABLE  = 32'h02000C;
  localparam int REG_CLEAR_COLOR = 32'h020010;
  localparam int REG_BIST_CTRL   = 32'h020014;
  localparam int REG_BIST_RESULT = 32'h020018;
  localparam int REG_LINE_CYCLES = 32'h02001C;
  localparam int REG_H_TOTAL     = 32'h020020;
  localparam int REG_H_SYNC      = 32'h020024;
  localparam int REG_V_TOTAL     = 32'h020028;
  localparam int REG_V_SYNC      = 32'h02002C;

  localparam bit [31:0] ID_VALUE = 32'hADA4D1E0;

  // CTRL bits
  localparam int CTRL_DISPLAY_EN    = 0;
  localparam int CTRL_ENGINE_RESET  = 1;
  localparam int CTRL_SCANOUT_RESET = 2;
  localparam int CTRL_HSYNC_POL     = 3;
  localparam int CTRL_VSYNC_POL     = 4;

  // STATUS bits
  localparam int STATUS_UNDERRUN       = 0;
  localparam int STATUS_HOST_ERR       = 1;
  localparam int STATUS_BIST_BUSY      = 2;
  localparam int STATUS_BIST_DONE      = 3;
  localparam int STATUS_BIST_FAIL      = 4;
  localparam int STATUS_CLEAR_BUSY     = 5;
  localparam int STATUS_DISPLAY_ACTIVE = 6;

  // IRQ_ENABLE bits
  localparam int IRQ_UNDERRUN  = 0;
  localparam int IRQ_HOST_ERR  = 1;
  localparam int IRQ_BIST_DONE = 2;

  // ==========================================================================
  // Command set
  // ==========================================================================

  localparam bit [5:0] OP_DISPLAY        = 6'h00;
  localparam bit [5:0] OP_COLOR_RGB      = 6'h01;
  localparam bit [5:0] OP_COLOR_A        = 6'h02;
  localparam bit [5:0] OP_POINT_SIZE     = 6'h03;
  localparam bit [5:0] OP_LINE_WIDTH     = 6'h04;
  localparam bit [5:0] OP_SCISSOR_XY     = 6'h05;
  localparam bit [5:0] OP_SCISSOR_SIZE   = 6'h06;
  localparam bit [5:0] OP_STENCIL_FUNC   = 6'h07;
  localparam bit [5:0] OP_STENCIL_OP     = 6'h08;
  localparam bit [5:0] OP_BLEND_FUNC     = 6'h09;
  localparam bit [5:0] OP_BITMAP_SOURCE  = 6'h0A;
  localparam bit [5:0] OP_BITMAP_LAYOUT  = 6'h0B;
  localparam bit [5:0] OP_BITMAP_SIZE    = 6'h0C;
  localparam bit [5:0] OP_BEGIN          = 6'h0D;
  localparam bit [5:0] OP_END            = 6'h0E;

  localparam int PRIM_NONE    = 0;
  localparam int PRIM_BITMAPS = 1;
  localparam int PRIM_POINTS  = 2;
  localparam int PRIM_LINES   = 3;
  localparam int PRIM_RECTS   = 4;

  localparam int FUNC_NEVER    = 0;
  localparam int FUNC_LESS     = 1;
  localparam int FUNC_LEQUAL   = 2;
  localparam int FUNC_GREATER  = 3;
  localparam int FUNC_GEQUAL   = 4;
  localparam int FUNC_EQUAL    = 5;
  localparam int FUNC_NOTEQUAL = 6;
  localparam int FUNC_ALWAYS   = 7;

  localparam int STENCIL_ZERO    = 0;
  localparam int STENCIL_KEEP    = 1;
  localparam int STENCIL_REPLACE = 2;
  localparam int STENCIL_INCR    = 3;
  localparam int STENCIL_DECR    = 4;
  localparam int STENCIL_INVERT  = 5;

  localparam int BLEND_ZERO                = 0;
  localparam int BLEND_ONE                 = 1;
  localparam int BLEND_SRC_ALPHA           = 2;
  localparam int BLEND_ONE_MINUS_SRC_ALPHA = 3;

  localparam int FORMAT_L1       = 0;
  localparam int FORMAT_L2       = 1;
  localparam int FORMAT_L4       = 2;
  localparam int FORMAT_L8       = 3;
  localparam int FORMAT_RGB565   = 4;
  localparam int FORMAT_ARGB1555 = 5;
  localparam int FORMAT_ARGB4    = 6;

  // ==========================================================================
  // Command encoders
  // ==========================================================================

  function automatic bit [31:0] cmd(bit [5:0] opcode, bit [23:0] fields);
    return {2'b00, opcode, fields};
  endfunction

  // Coordinates in 1/16 pixel
  function automatic bit [31:0] vertex(int x16, int y16);
    bit [14:0] x;
    bit [14:0] y;
    x = x16[14:0];
    y = y16[14:0];
    return {2'b01, x, y};
  endfunction

  function automatic bit [31:0] vertex_px(int x, int y);
    return vertex(16 * x, 16 * y);
  endfunction

  function automatic bit [31:0] cmd_display();
    return cmd(OP_DISPLAY, 24'd0);
  endfunction

  function automatic bit [31:0] cmd_color_rgb(bit [23:0] rgb);
    return cmd(OP_COLOR_RGB, rgb);
  endfunction

  function automatic bit [31:0] cmd_color_a(bit [7:0] alpha);
    return cmd(OP_COLOR_A, {16'd0, alpha});
  endfunction

  function automatic bit [31:0] cmd_point_size(int radius16);
    return cmd(OP_POINT_SIZE, {11'd0, radius16[12:0]});
  endfunction

  function automatic bit [31:0] cmd_line_width(int half16);
    return cmd(OP_LINE_WIDTH, {12'd0, half16[11:0]});
  endfunction

  function automatic bit [31:0] cmd_scissor_xy(int x, int y);
    return cmd(OP_SCISSOR_XY, {2'd0, x[10:0], y[10:0]});
  endfunction

  function automatic bit [31:0] cmd_scissor_size(int w, int h);
    return cmd(OP_SCISSOR_SIZE, {w[11:0], h[11:0]});
  endfunction

  function automatic bit [31:0] cmd_stencil_func(int func, int ref_value, int mask);
    return cmd(OP_STENCIL_FUNC, {5'd0, func[2:0], ref_value[7:0], mask[7:0]});
  endfunction

  function automatic bit [31:0] cmd_stencil_op(int sfail, int spass);
    return cmd(OP_STENCIL_OP, {18'd0, sfail[2:0], spass[2:0]});
  endfunction

  function automatic bit [31:0] cmd_blend_func(int src, int dst);
    return cmd(OP_BLEND_FUNC, {18'd0, src[2:0], dst[2:0]});
  endfunction

  function automatic bit [31:0] cmd_bitmap_source(int address);
    return cmd(OP_BITMAP_SOURCE, {10'd0, address[13:0]});
  endfunction

  function automatic bit [31:0] cmd_bitmap_layout(int format, int stride);
    return cmd(OP_BITMAP_LAYOUT, {format[3:0], 8'd0, stride[11:0]});
  endfunction

  function automatic bit [31:0] cmd_bitmap_size(int width, int height);
    return cmd(OP_BITMAP_SIZE, {2'd0, width[10:0], height[10:0]});
  endfunction

  function automatic bit [31:0] cmd_begin(int shape);
    return cmd(OP_BEGIN, {21'd0, shape[2:0]});
  endfunction

  function automatic bit [31:0] cmd_end();
    return cmd(OP_END, 24'd0);
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic int mul8(int a, int b);
    int t;
    t = a * b + 128;
    return (t + (t >> 8)) >> 8;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint abs2(longint a);
    return (a < 0) ? -a : a;
  endfunction

  function automatic bit [17:0] rgb666(bit [23:0] rgb);
    return {rgb[23:18], rgb[15:10], rgb[7:2]};
  endfunction

  function automatic int expand5(int value);
    return (value << 3) | (value >> 2);
  endfunction

  function automatic int expand6(int value);
    return (value << 2) | (value >> 4);
  endfunction

  // ==========================================================================
  // Sync timing
  // ==========================================================================

  class dle_timing;
    int h_total     = 1056;
    int hsync_start = 840;
    int hsync_end   = 968;
    int v_total     = 525;
    int vsync_start = 493;
    int vsync_end   = 496;
    bit hsync_pol   = 0;
    bit vsync_pol   = 0;

    function bit de(int h, int v);
      return (h < ACTIVE_WIDTH) && (v < ACTIVE_HEIGHT);
    endfunction

    // Pin levels, polarity 0 being active low
    function bit hsync(int h);
      bit active;
      active = (h >= hsync_start) && (h < hsync_end);
      return hsync_pol ? active : !active;
    endfunction

    function bit vsync(int v);
      bit active;
      active = (v >= vsync_start) && (v < vsync_end);
      return vsync_pol ? active : !active;
    endfunction

    function bit hsync_idle();
      return !hsync_pol;
    endfunction

    function bit vsync_idle();
      return !vsync_pol;
    endfunction
  endclass

  // ==========================================================================
  // Renderer
  // ==========================================================================

  class dle_model;

    // Memories and registers
    bit [31:0] list [LIST_WORDS];
    bit [7:0]  bitmap [BITMAP_BYTES];
    bit [23:0] clear_color;

    // Result of the last rendered line
    bit [23:0] color [ACTIVE_WIDTH];
    bit [7:0]  stencil [ACTIVE_WIDTH];

    // Counts of the last rendered line
    int writes;
    int writes_smooth;
    int writes_texel;
    int writes_rect;
    int groups;
    int words_fetched;
    int primitives_hit;

    // Replay state
    protected int color_rgb;
    protected int color_a;
    protected int point_radius;
    protected int line_half_width;
    protected int scissor_x;
    protected int scissor_y;
    protected int scissor_w;
    protected int scissor_h;
    protected int stencil_func;
    protected int stencil_ref;
    protected int stencil_mask;
    protected int stencil_sfail;
    protected int stencil_spass;
    protected int blend_src;
    protected int blend_dst;
    protected int bitmap_source;
    protected int bitmap_format;
    protected int bitmap_stride;
    protected int bitmap_width;
    protected int bitmap_height;
    protected int shape;
    protected bit vertex_pending;
    protected int pending_x;
    protected int pending_y;

    // Span of the current primitive on the line
    protected int span_first;
    protected int span_last;

    function new();
      foreach (list[i])
        list[i] = 32'd0;
      foreach (bitmap[i])
        bitmap[i] = 8'd0;
      clear_color = 24'd0;
    endfunction

    // Host view of bitmap memory, little endian within a 32-bit word
    function void write_bitmap_word(int word_index, bit [31:0] data);
      for (int b = 0; b < 4; b++)
        bitmap[(4 * word_index + b) % BITMAP_BYTES] = data[8 * b +: 8];
    endfunction

    function bit [31:0] read_bitmap_word(int word_index);
      bit [31:0] data;
      for (int b = 0; b < 4; b++)
        data[8 * b +: 8] = bitmap[(4 * word_index + b) % BITMAP_BYTES];
      return data;
    endfunction

    protected function void reset_state();
      color_rgb       = 24'hFFFFFF;
      color_a         = 255;
      point_radius    = 16;
      line_half_width = 16;
      scissor_x       = 0;
      scissor_y       = 0;
      scissor_w       = 2048;
      scissor_h       = 2048;
      stencil_func    = FUNC_ALWAYS;
      stencil_ref     = 0;
      stencil_mask    = 255;
      stencil_sfail   = STENCIL_KEEP;
      stencil_spass   = STENCIL_KEEP;
      blend_src       = BLEND_SRC_ALPHA;
      blend_dst       = BLEND_ONE_MINUS_SRC_ALPHA;
      bitmap_source   = 0;
      bitmap_format   = FORMAT_L8;
      bitmap_stride   = 0;
      bitmap_width    = 0;
      bitmap_height   = 0;
      shape           = PRIM_NONE;
      vertex_pending  = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Per pixel operations
    // ------------------------------------------------------------------------

    protected function bit stencil_test(int value);
      int a;
      int b;
      a = stencil_ref & stencil_mask;
      b = value & stencil_mask;
      case (stencil_func)
        FUNC_NEVER:    return 0;
        FUNC_LESS:     return a < b;
        FUNC_LEQUAL:   return a <= b;
        FUNC_GREATER:  return a > b;
        FUNC_GEQUAL:   return a >= b;
        FUNC_EQUAL:    return a == b;
        FUNC_NOTEQUAL: return a != b;
        default:       return 1;
      endcase
    endfunction

    protected function int stencil_update(int op, int value);
      case (op)
        STENCIL_ZERO:    return 0;
        STENCIL_REPLACE: return stencil_ref;
        STENCIL_INCR:    return (value == 255) ? 255 : value + 1;
        STENCIL_DECR:    return (value == 0) ? 0 : value - 1;
        STENCIL_INVERT:  return 255 - value;
        default:         return value;
      endcase
    endfunction

    protected function int blend_factor(int code, int alpha);
      case (code)
        BLEND_ONE:                 return 255;
        BLEND_SRC_ALPHA:           return alpha;
        BLEND_ONE_MINUS_SRC_ALPHA: return 255 - alpha;
        default:                   return 0;
      endcase
    endfunction

    protected function bit scissor_pass(int x, int y);
      bit [11:0] x_end;
      bit [11:0] y_end;
      x_end = 12'(scissor_x + scissor_w);
      y_end = 12'(scissor_y + scissor_h);
      return (x >= scissor_x) && (x < int'(x_end)) && (y >= scissor_y) && (y < int'(y_end));
    endfunction

    // One pixel of a primitive, with the texel or primitive alpha as source_a
    protected function void apply(int x, int y, int coverage, int source_rgb, int source_a, int kind);
      int alpha;
      int fs;
      int fd;
      int result;
      bit [23:0] destination;

      if (coverage <= 0 || x < 0 || x >= ACTIVE_WIDTH)
        return;
      note_column(x);

      // scissor
      if (!scissor_pass(x, y))
        return;

      writes++;
      case (kind)
        PRIM_BITMAPS: writes_texel++;
        PRIM_RECTS:   writes_rect++;
        default:      writes_smooth++;
      endcase

      // stencil
      if (!stencil_test(stencil[x])) begin
        stencil[x] = 8'(stencil_update(stencil_sfail, stencil[x]));
        return;
      end
      stencil[x] = 8'(stencil_update(stencil_spass, stencil[x]));

      // blend
      alpha = mul8(mul8(source_a, color_a), coverage);
      fs = blend_factor(blend_src, alpha);
      fd = blend_factor(blend_dst, alpha);
      destination = color[x];
      for (int c = 0; c < 3; c++) begin
        result = mul8((source_rgb >> (8 * c)) & 255, fs) + mul8(destination[8 * c +: 8], fd);
        if (result > 255)
          result = 255;
        color[x][8 * c +: 8] = 8'(result);
      end
    endfunction

    protected function void note_column(int x);
      if (x < span_first)
        span_first = x;
      if (x > span_last)
        span_last = x;
    endfunction

    protected function void begin_primitive();
      span_first = ACTIVE_WIDTH;
      span_last = -1;
    endfunction

    // Groups of four pixels issued for the span, one per word it covers
    protected function void end_primitive();
      if (span_first > span_last)
        return;
      groups += span_last / 4 - span_first / 4 + 1;
      primitives_hit++;
    endfunction

    // ------------------------------------------------------------------------
    // Primitives
    // ------------------------------------------------------------------------

    protected function void draw_rect(int xa, int ya, int xb, int yb, int y);
      longint x0;
      longint x1;
      longint y0;
      longint y1;
      longint cy;
      longint cx;
      int first;
      int last;

      x0 = min2(xa, xb);
      x1 = max2(xa, xb);
      y0 = min2(ya, yb);
      y1 = max2(ya, yb);
      cy = clamp(min2(16 * y + 16, y1) - max2(16 * y, y0), 0, 16);
      if (cy == 0)
        return;
      first = int'(clamp(x0 >>> 4, 0, ACTIVE_WIDTH - 1));
      last  = int'(clamp(x1 >>> 4, 0, ACTIVE_WIDTH - 1));
      begin_primitive();
      for (int x = first; x <= last; x++) begin
        cx = clamp(min2(16 * x + 16, x1) - max2(16 * x, x0), 0, 16);
        apply(x, y, int'(min2(cx * cy, 255)), color_rgb, 255, PRIM_RECTS);
      end
      end_primitive();
    endfunction

    protected function void draw_line(int xa, int ya, int xb, int yb, int y);
      longint ex;
      longint ey;
      longint slope;
      longint px;
      longint py;
      longint along;
      longint distance;
      longint cd;
      longint ce;
      longint reach;
      int first;
      int last;

      ex = xb - xa;
      ey = yb - ya;
      if (ex == 0 && ey == 0)
        return;
      py = 16 * y + 8;
      reach = line_half_width + 8;

      if (abs2(ex) >= abs2(ey)) begin
        // x-major
        slope = (ey * 65536) / ex;
        first = int'(clamp(min2(xa, xb) >>> 4, 0, ACTIVE_WIDTH - 1));
        last  = int'(clamp(max2(xa, xb) >>> 4, 0, ACTIVE_WIDTH - 1));
        if (max2(xa, xb) < 0 || min2(xa, xb) >= 16 * ACTIVE_WIDTH)
          return;
        begin_primitive();
        for (int x = first; x <= last; x++) begin
          px = 16 * x + 8;
          along = ya + (((px - xa) * slope) >>> 16);
          distance = abs2(py - along);
          cd = clamp(reach - distance, 0, 16);
          ce = clamp(min2(16 * x + 16, max2(xa, xb)) - max2(16 * x, min2(xa, xb)), 0, 16);
          apply(x, y, int'(min2(cd * ce, 255)), color_rgb, 255, PRIM_LINES);
        end
        end_primitive();
      end else begin
        // y-major
        ce = clamp(min2(16 * y + 16, max2(ya, yb)) - max2(16 * y, min2(ya, yb)), 0, 16);
        if (ce == 0)
          return;
        slope = (ex * 65536) / ey;
        along = xa + (((py - ya) * slope) >>> 16);
        first = int'(clamp((along - reach) >>> 4, 0, ACTIVE_WIDTH - 1));
        last  = int'(clamp((along + reach) >>> 4, 0, ACTIVE_WIDTH - 1));
        begin_primitive();
        for (int x = first; x <= last; x++) begin
          px = 16 * x + 8;
          distance = abs2(px - along);
          cd = clamp(reach - distance, 0, 16);
          apply(x, y, int'(min2(cd * ce, 255)), color_rgb, 255, PRIM_LINES);
        end
        end_primitive();
      end
    endfunction

    protected function void draw_point(int cx, int cy, int y);
      longint dx;
      longint dy;
      longint q;
      longint outer;
      longint inner;
      longint span;
      longint k;
      longint reach;
      int coverage;
      int first;
      int last;

      reach = point_radius + 8;
      dy = 16 * y + 8 - cy;
      if (abs2(dy) >= reach)
        return;
      outer = reach * reach;
      inner = (point_radius >= 8) ? (point_radius - 8) * (point_radius - 8) : 0;
      span = outer - inner;
      k = 16711680 / span;
      first = int'(clamp((cx - reach) >>> 4, 0, ACTIVE_WIDTH - 1));
      last  = int'(clamp((cx + reach) >>> 4, 0, ACTIVE_WIDTH - 1));
      begin_primitive();
      for (int x = first; x <= last; x++) begin
        dx = 16 * x + 8 - cx;
        if (abs2(dx) < reach)
          note_column(x);
        q = dx * dx + dy * dy;
        if (q <= inner)
          coverage = 255;
        else if (q >= outer)
          coverage = 0;
        else
          coverage = int'(min2(255, ((outer - q) * k) >>> 16));
        apply(x, y, coverage, color_rgb, 255, PRIM_POINTS);
      end
      end_primitive();
    endfunction

    protected function int texel_bits(int format);
      case (format)
        FORMAT_L1: return 1;
        FORMAT_L2: return 2;
        FORMAT_L4: return 4;
        FORMAT_L8: return 8;
        default:   return 16;
      endcase
    endfunction

    // Returns {A, R, G, B}
    function bit [31:0] fetch_texel(int source, int format, int stride, int u, int v, int rgb);
      int bits;
      int address;
      int value;
      int byte_value;
      int shift;
      int r;
      int g;
      int b;
      int a;

      bits = texel_bits(format);
      address = (8 * (source + v * stride) + u * bits) % (8 * BITMAP_BYTES);
      if (bits < 16) begin
        byte_value = bitmap[address >> 3];
        shift = 8 - bits - (address & 7);
        value = (byte_value >> shift) & ((1 << bits) - 1);
      end else begin
        value = bitmap[address >> 3] | (bitmap[((address >> 3) + 1) % BITMAP_BYTES] << 8);
      end

      case (format)
        FORMAT_L1: return {(value != 0) ? 8'd255 : 8'd0, rgb[23:0]};
        FORMAT_L2: return {8'(value * 85), rgb[23:0]};
        FORMAT_L4: return {8'(value * 17), rgb[23:0]};
        FORMAT_L8: return {8'(value), rgb[23:0]};
        FORMAT_RGB565: begin
          r = expand5((value >> 11) & 31);
          g = expand6((value >> 5) & 63);
          b = expand5(value & 31);
          a = 255;
        end
        FORMAT_ARGB1555: begin
          a = ((value >> 15) & 1) ? 255 : 0;
          r = expand5((value >> 10) & 31);
          g = expand5((value >> 5) & 31);
          b = expand5(value & 31);
        end
        default: begin
          a = ((value >> 12) & 15) * 17;
          r = ((value >> 8) & 15) * 17;
          g = ((value >> 4) & 15) * 17;
          b = (value & 15) * 17;
        end
      endcase
      return {a[7:0], r[7:0], g[7:0], b[7:0]};
    endfunction

    protected function void draw_bitmap(int vx, int vy, int y);
      int bx;
      int by;
      int v;
      int first;
      int last;
      bit [31:0] texel;

      if (bitmap_format > FORMAT_ARGB4)
        return;
      bx = vx >>> 4;
      by = vy >>> 4;
      v = y - by;
      if (v < 0 || v >= bitmap_height || bitmap_width == 0)
        return;
      first = (bx < 0) ? 0 : bx;
      last = bx + bitmap_width - 1;
      if (last >= ACTIVE_WIDTH)
        last = ACTIVE_WIDTH - 1;
      begin_primitive();
      for (int x = first; x <= last; x++) begin
        texel = fetch_texel(bitmap_source, bitmap_format, bitmap_stride, x - bx, v, color_rgb);
        apply(x, y, 255, texel[23:0], texel[31:24], PRIM_BITMAPS);
      end
      end_primitive();
    endfunction

    // ------------------------------------------------------------------------
    // Line replay
    // ------------------------------------------------------------------------

    protected function void take_vertex(int x, int y, int row);
      case (shape)
        PRIM_BITMAPS: draw_bitmap(x, y, row);
        PRIM_POINTS:  draw_point(x, y, row);
        PRIM_LINES, PRIM_RECTS: begin
          if (!vertex_pending) begin
            vertex_pending = 1;
            pending_x = x;
            pending_y = y;
          end else begin
            vertex_pending = 0;
            if (shape == PRIM_LINES)
              draw_line(pending_x, pending_y, x, y, row);
            else
              draw_rect(pending_x, pending_y, x, y, row);
          end
        end
        default: ;
      endcase
    endfunction

    function void render_line(int row);
      bit [31:0] word;
      bit [5:0] opcode;

      foreach (color[i]) begin
        color[i] = clear_color;
        stencil[i] = 8'd0;
      end
      writes = 0;
      writes_smooth = 0;
      writes_texel = 0;
      writes_rect = 0;
      groups = 0;
      words_fetched = 0;
      primitives_hit = 0;
      reset_state();

      for (int index = 0; index < LIST_WORDS; index++) begin
        word = list[index];
        words_fetched++;
        if (word[31:30] == 2'b01) begin
          take_vertex(int'($signed(word[29:15])), int'($signed(word[14:0])), row);
          continue;
        end
        if (word[31] == 1'b1)
          continue;
        opcode = word[29:24];
        case (opcode)
          OP_DISPLAY:       break;
          OP_COLOR_RGB:     color_rgb = int'(word[23:0]);
          OP_COLOR_A:       color_a = int'(word[7:0]);
          OP_POINT_SIZE:    point_radius = int'(word[12:0]);
          OP_LINE_WIDTH:    line_half_width = int'(word[11:0]);
          OP_SCISSOR_XY: begin
            scissor_x = int'(word[21:11]);
            scissor_y = int'(word[10:0]);
          end
          OP_SCISSOR_SIZE: begin
            scissor_w = int'(word[23:12]);
            scissor_h = int'(word[11:0]);
          end
          OP_STENCIL_FUNC: begin
            stencil_func = int'(word[18:16]);
            stencil_ref  = int'(word[15:8]);
            stencil_mask = int'(word[7:0]);
          end
          OP_STENCIL_OP: begin
            stencil_sfail = int'(word[5:3]);
            stencil_spass = int'(word[2:0]);
          end
          OP_BLEND_FUNC: begin
            blend_src = int'(word[5:3]);
            blend_dst = int'(word[2:0]);
          end
          OP_BITMAP_SOURCE: bitmap_source = int'(word[13:0]);
          OP_BITMAP_LAYOUT: begin
            bitmap_format = int'(word[23:20]);
            bitmap_stride = int'(word[11:0]);
          end
          OP_BITMAP_SIZE: begin
            bitmap_width  = int'(word[21:11]);
            bitmap_height = int'(word[10:0]);
          end
          OP_BEGIN: begin
            shape = int'(word[2:0]);
            vertex_pending = 0;
          end
          OP_END: begin
            shape = PRIM_NONE;
            vertex_pending = 0;
          end
          default: ;
        endcase
      end
    endfunction

    function bit [17:0] pixel666(int x);
      return rgb666(color[x]);
    endfunction

  endclass

endpackage
