// ============================================================================
// prim_setup.sv  Row hit test and span setup of each primitive
// ============================================================================

module prim_setup
  import dle_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,
  // primitives from the decoder
  input  logic          prim_valid,
  input  prim_token_t   prim,
  output logic          prim_take,
  input  setup_state_t  setup,
  // queue allocation, in list order
  input  logic          queue_full,
  input  span_slot_t    queue_tail,
  output logic          alloc,
  // span terms and range
  output logic          fill_valid,
  output span_slot_t    fill_slot,
  output cov_terms_t    fill_cov,
  output logic          fill_empty,
  output logic [9:0]    fill_lo,
  output logic [9:0]    fill_hi,
  output logic          fill_ready,
  // line results after division
  output span_slot_t    look_slot,
  input  logic [15:0]   look_xa,
  input  logic [12:0]   look_band,
  input  logic          look_empty,
  input  logic [9:0]    look_lo,
  input  logic [9:0]    look_hi,
  output logic          slope_valid,
  output span_slot_t    slope_slot,
  output logic [17:0]   slope,
  output logic          range_valid,
  output span_slot_t    range_slot,
  output logic          range_empty,
  output logic [9:0]    range_lo,
  output logic [9:0]    range_hi,
  output logic          busy
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  typedef struct packed {
    logic       empty;
    logic [9:0] lo;
    logic [9:0] hi;
  } range_t;

  function automatic range_t clip(logic signed [15:0] lo, logic signed [15:0] hi,
                                  logic [9:0] win_lo, logic [9:0] win_hi, logic win_empty);
    range_t result;
    result.empty = win_empty || lo > signed'({6'd0, win_hi}) || hi < signed'({6'd0, win_lo}) || lo > hi;
    result.lo    = lo > signed'({6'd0, win_lo}) ? lo[9:0] : win_lo;
    result.hi    = hi < signed'({6'd0, win_hi}) ? hi[9:0] : win_hi;
    return result;
  endfunction

  function automatic logic [4:0] clamp16(logic signed [16:0] value);
    if (value < 0) begin
      return 5'd0;
    end else if (value > 17'sd16) begin
      return 5'd16;
    end
    return value[4:0];
  endfunction

  function automatic logic [2:0] bpp_log2_of(logic [3:0] format);
    case (format)
      4'd0:    return 3'd0;
      4'd1:    return 3'd1;
      4'd2:    return 3'd2;
      4'd3:    return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  // ceil(4*sqrt(t+1)) for a normalised t in 16..63
  function automatic logic [383:0] root_table();
    logic [383:0] table_bits;
    table_bits = '0;
    for (int t = 16; t < 64; t++) begin
      for (int g = 32; g >= 16; g--) begin
        if (g * g >= 16 * (t + 1)) begin
          table_bits[t*6 +: 6] = 6'(g);
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [383:0] ROOT_BOUND = root_table();

  // The divider takes a job every JOB_GAP + 1 cycles, so each line token
  // waits that long after the one before it.
  localparam int QUOTIENT_STEP = 2;
  localparam int JOB_GAP       = 18 / QUOTIENT_STEP;

  localparam logic [1:0] JOB_SLOPE  = 2'd0;
  localparam logic [1:0] JOB_CENTRE = 2'd1;
  localparam logic [1:0] JOB_EDGE_A = 2'd2;
  localparam logic [1:0] JOB_EDGE_B = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    span_slot_t slot;
    logic       negative;
  } job_meta_t;

  // ==========================================================================
  // Hit test
  // ==========================================================================

  logic signed [16:0] xa;
  logic signed [16:0] ya;
  logic signed [16:0] xb;
  logic signed [16:0] yb;
  logic signed [16:0] row_top;
  logic signed [16:0] row_end;
  logic signed [16:0] row_centre;
  logic signed [10:0] bitmap_y;
  logic signed [11:0] bitmap_row;
  logic               rect_hit;
  logic               point_hit;
  logic               line_hit;
  logic               bitmap_hit;
  logic               hit;
  logic               is_line;
  logic               stall;
  logic [1:0]         phase;
  span_slot_t         line_slot;
  logic [4:0]         line_wait;
  logic               go;

  assign xa         = 17'(prim.xa);
  assign ya         = 17'(prim.ya);
  assign xb         = 17'(prim.xb);
  assign yb         = 17'(prim.yb);
  assign row_top    = signed'({4'd0, setup.row_top});
  assign row_end    = row_top + 17'sd16;
  assign row_centre = signed'({4'd0, setup.row_centre});
  assign bitmap_y   = prim.ya[14:4];
  assign bitmap_row = signed'({3'd0, setup.row_top[12:4]}) - 12'(bitmap_y);

  assign rect_hit   = (ya < row_end || yb < row_end) && (ya > row_top || yb > row_top) && xa != xb;
  assign point_hit  = ya > setup.point_lo && ya < setup.point_hi;
  assign line_hit   = (ya < setup.line_hi || yb < setup.line_hi) && (ya > setup.line_lo || yb > setup.line_lo)
                    && !(xa == xb && ya == yb);
  assign bitmap_hit = setup.bitmap_format <= 4'd6 && setup.bitmap_width != 11'd0
                    && bitmap_row >= 0 && bitmap_row < signed'({1'b0, setup.bitmap_height});

  always_comb begin
    case (prim.prim)
      PRIM_RECT:   hit = rect_hit;
      PRIM_POINT:  hit = point_hit;
      PRIM_LINE:   hit = line_hit;
      PRIM_BITMAP: hit = bitmap_hit;
      default:     hit = 1'b0;
    endcase
    hit = hit && setup.row_pass;
  end

  // A line leaves three tokens, one for each division it needs, and holds
  // the decoder until the last has gone. Only its first token takes a slot.
  assign is_line   = prim.prim == PRIM_LINE;
  assign stall     = hit && ((phase == 2'd0 && (queue_full || (prim.prim == PRIM_POINT && setup.point_busy)))
                             || (is_line && line_wait != 5'd0));
  assign go        = prim_valid && hit && !stall;
  assign prim_take = prim_valid && !stall && (!(is_line && hit) || phase == 2'd2);
  assign alloc     = go && phase == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (clear) begin
      phase <= 2'd0;
    end else if (go && is_line) begin
      phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      line_slot <= queue_tail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_wait <= '0;
    end else if (clear) begin
      line_wait <= '0;
    end else if (go && is_line) begin
      line_wait <= 5'(JOB_GAP);
    end else if (line_wait != 5'd0) begin
      line_wait <= line_wait - 5'd1;
    end
  end

  // ==========================================================================
  // Stage 1
  // ==========================================================================

  logic               s1_valid;
  prim_t              s1_kind;
  logic [1:0]         s1_phase;
  span_slot_t         s1_slot;
  logic signed [14:0] s1_xa;
  logic signed [14:0] s1_ya;
  logic signed [14:0] s1_xb;
  logic signed [14:0] s1_yb;
  logic signed [15:0] s1_v;
  logic [9:0]         s1_win_lo;
  logic [9:0]         s1_win_hi;
  logic               s1_win_empty;
  logic [12:0]        s1_band;
  logic [13:0]        s1_source;
  logic [3:0]         s1_format;
  logic [10:0]        s1_width;
  logic [14:0]        s1_operand_a;
  logic [14:0]        s1_operand_b;
  logic [14:0]        s1_ey_abs;
  logic               s1_negative;
  logic               s1_line_major;
  logic               line_y_major;

  // ---------------------------------------------------------------- product operands
  // Each difference is formed both ways, so that its magnitude costs a mux
  // and not a second carry chain in the hit-test cycle.
  logic signed [16:0] ex;
  logic [14:0]        ex_reverse;
  logic signed [16:0] ey;
  logic [14:0]        ey_reverse;
  logic signed [16:0] v;
  logic signed [16:0] v_reverse;
  logic signed [16:0] edge_row;
  logic signed [16:0] edge_offset;
  logic signed [16:0] edge_reverse;
  logic [14:0]        ex_abs;
  logic [14:0]        ey_abs;
  logic [14:0]        dy_abs;
  logic [16:0]        v_abs;
  logic [16:0]        edge_abs;
  logic [14:0]        operand_a;
  logic [14:0]        operand_b;
  logic               factor_negative;

  assign ex           = xb - xa;
  assign ex_reverse   = 15'(xa - xb);
  assign ey           = yb - ya;
  assign ey_reverse   = 15'(ya - yb);
  assign v            = row_centre - ya;
  assign v_reverse    = ya - row_centre;
  assign edge_row     = phase == 2'd2 ? setup.line_hi - 17'sd8 : setup.line_lo + 17'sd8;
  assign edge_offset  = edge_row - ya;
  assign edge_reverse = ya - edge_row;
  assign ex_abs       = ex < 0 ? ex_reverse : ex[14:0];
  assign ey_abs       = ey < 0 ? ey_reverse : ey[14:0];
  assign v_abs        = v < 0 ? v_reverse : v;
  assign edge_abs     = edge_offset < 0 ? edge_reverse : edge_offset;

  // A point's dy is the low 15 bits of v, as |dy| < R+8 < 2^14.
  assign dy_abs       = v[14] ? v_reverse[14:0] : v[14:0];

  // Rows and hit bounds lie within 14 bits and vertices within 15, so every
  // magnitude here is below 2^15.
  always_comb begin
    operand_a       = edge_abs[14:0];
    operand_b       = ex_abs;
    factor_negative = edge_offset < 0;
    case (prim.prim)
      PRIM_POINT: begin
        operand_a = dy_abs;
        operand_b = dy_abs;
      end
      PRIM_BITMAP: begin
        operand_a = 15'(bitmap_row[10:0]);
        operand_b = 15'(setup.bitmap_stride);
      end
      default: begin
        if (phase == 2'd1 && line_y_major) begin
          operand_a       = v_abs[14:0];
          factor_negative = v < 0;
        end
      end
    endcase
  end

  // ---------------------------------------------------------------- major axis of the line
  // The first token finds the major axis in stage 1 and keeps it here. The
  // later tokens come at least JOB_GAP + 1 cycles after it and choose their
  // operands from it at the hit test.
  assign s1_line_major = s1_phase == 2'd0 ? s1_ey_abs > s1_operand_b : line_y_major;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_y_major <= 1'b0;
    end else if (clear) begin
      line_y_major <= 1'b0;
    end else if (s1_valid && s1_kind == PRIM_LINE && s1_phase == 2'd0) begin
      line_y_major <= s1_line_major;
    end
  end

  // Checked a cycle late, so that the random state before the first reset
  // cannot trip it.
  line_major_owned : assert property (@(posedge clk) disable iff (!rst_n)
    go && is_line && phase != 2'd0 && !clear |=> line_y_major == (s1_ey_abs > s1_operand_b));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= go && !clear;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind       <= prim.prim;
    s1_phase      <= phase;
    s1_slot       <= phase == 2'd0 ? queue_tail : line_slot;
    s1_xa         <= prim.xa;
    s1_ya         <= prim.ya;
    s1_xb         <= prim.xb;
    s1_yb         <= prim.yb;
    s1_v          <= 16'(v);
    s1_win_lo     <= setup.win_lo;
    s1_win_hi     <= setup.win_hi;
    s1_win_empty  <= setup.win_empty;
    s1_band       <= setup.line_band;
    s1_source     <= setup.bitmap_source;
    s1_format     <= setup.bitmap_format;
    s1_width      <= setup.bitmap_width;
    s1_operand_a  <= operand_a;
    s1_operand_b  <= operand_b;
    s1_ey_abs     <= ey_abs;
    s1_negative   <= (phase != 2'd0 && factor_negative) ^ (ex < 0) ^ (ey < 0);
  end

  // ==========================================================================
  // Stage 2
  // ==========================================================================

  logic               s2_valid;
  prim_t              s2_kind;
  logic [1:0]         s2_phase;
  span_slot_t         s2_slot;
  logic signed [14:0] s2_x0;
  logic signed [14:0] s2_x1;
  logic [4:0]         s2_cover_a;
  logic [4:0]         s2_cover_b;
  logic               s2_y_major;
  logic signed [14:0] s2_xa;
  logic signed [15:0] s2_v;
  logic [9:0]         s2_win_lo;
  logic [9:0]         s2_win_hi;
  logic               s2_win_empty;
  logic [12:0]        s2_band;
  logic [30:0]        s2_product;
  logic signed [12:0] s2_bitmap_last;
  logic [13:0]        s2_source;
  logic [3:0]         s2_format;

  // ---------------------------------------------------------------- shared product
  // One multiplier serves dy*dy of a point, the row offset of a bitmap and
  // |y - ya| * |ex| of a line job, as stage 1 holds one token. The slope job
  // needs no product, so its numerator takes the product's place.
  logic [14:0] s1_slope_factor;
  logic [31:0] s1_product;

  assign s1_slope_factor = s1_line_major ? s1_operand_b : s1_ey_abs;
  assign s1_product      = 32'(s1_operand_a * s1_operand_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind        <= s1_kind;
    s2_phase       <= s1_phase;
    s2_slot        <= s1_slot;
    s2_x0          <= s1_xa < s1_xb ? s1_xa : s1_xb;
    s2_x1          <= s1_xa < s1_xb ? s1_xb : s1_xa;
    s2_cover_a     <= clamp16(17'(s1_ya) - row_top);
    s2_cover_b     <= clamp16(17'(s1_yb) - row_top);
    s2_y_major     <= s1_line_major;
    s2_xa          <= s1_xa;
    s2_v           <= s1_v;
    s2_win_lo      <= s1_win_lo;
    s2_win_hi      <= s1_win_hi;
    s2_win_empty   <= s1_win_empty;
    s2_band        <= s1_band;
    if (s1_kind == PRIM_LINE && s1_phase == 2'd0) begin
      s2_product   <= {s1_slope_factor, 16'd0};
    end else begin
      s2_product   <= s1_product[30:0];
    end
    s2_bitmap_last <= 13'(s1_xa >>> 4) + signed'({2'b0, s1_width}) - 13'sd1;
    s2_source      <= s1_source;
    s2_format      <= s1_format;
  end

  // ==========================================================================
  // Stage 3 and the fill of rects and lines
  // ==========================================================================

  logic               s3_valid;
  prim_t              s3_kind;
  logic [1:0]         s3_phase;
  span_slot_t         s3_slot;
  logic signed [14:0] s3_x0;
  logic signed [14:0] s3_x1;
  logic signed [14:0] s3_xa;
  logic signed [15:0] s3_v;
  logic               s3_y_major;
  logic [4:0]         s3_row_cov;
  logic signed [11:0] s3_lo;
  logic signed [11:0] s3_hi;
  logic               s3_clipped_empty;
  logic [9:0]         s3_win_lo;
  logic [9:0]         s3_win_hi;
  logic               s3_win_empty;
  logic [12:0]        s3_band;
  logic [26:0]        s3_reach;
  logic [13:0]        s3_row_byte;
  logic [3:0]         s3_format;

  // Each vertex row is clamped to the pixel row first, so cy is the distance
  // between the two clamped values.
  logic signed [10:0] s2_bitmap_x;
  logic signed [10:0] s3_bitmap_x;
  logic [4:0]         s2_cover_lo;
  logic [4:0]         s2_cover_hi;
  range_t             s2_bitmap_range;

  assign s2_bitmap_x     = s2_xa[14:4];
  assign s3_bitmap_x     = s3_xa[14:4];
  assign s2_cover_lo     = s2_cover_a < s2_cover_b ? s2_cover_a : s2_cover_b;
  assign s2_cover_hi     = s2_cover_a < s2_cover_b ? s2_cover_b : s2_cover_a;
  assign s2_bitmap_range = clip(16'(s2_bitmap_x), 16'(s2_bitmap_last), s2_win_lo, s2_win_hi, s2_win_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind          <= s2_kind;
    s3_phase         <= s2_phase;
    s3_slot          <= s2_slot;
    s3_x0            <= s2_x0;
    s3_x1            <= s2_x1;
    s3_xa            <= s2_xa;
    s3_v             <= s2_v;
    s3_y_major       <= s2_y_major;
    s3_row_cov       <= s2_cover_hi - s2_cover_lo;
    s3_clipped_empty <= s2_bitmap_range.empty;
    s3_win_lo        <= s2_win_lo;
    s3_win_hi        <= s2_win_hi;
    s3_win_empty     <= s2_win_empty;
    s3_band          <= s2_band;
    s3_reach         <= setup.point_outer - s2_product[26:0];
    s3_row_byte      <= s2_source + s2_product[13:0];
    s3_format        <= s2_format;
    if (s2_kind == PRIM_BITMAP) begin
      s3_lo <= 12'(s2_bitmap_range.lo);
      s3_hi <= 12'(s2_bitmap_range.hi);
    end else begin
      s3_lo <= 12'(s2_x0 >>> 4);
      s3_hi <= 12'((17'(s2_x1) - 17'sd1) >>> 4);
    end
  end

  logic               s3_first;
  logic               s3_early_fill;
  logic signed [15:0] s3_range_lo;
  logic signed [15:0] s3_range_hi;
  range_t             s3_range;
  span_terms_t        s3_terms;

  assign s3_first      = s3_phase == 2'd0;
  assign s3_early_fill = s3_valid && s3_first && (s3_kind == PRIM_RECT || s3_kind == PRIM_LINE);

  // A y-major line gets its range after division, so only the window applies here.
  always_comb begin
    if (s3_kind == PRIM_LINE && s3_y_major) begin
      s3_range_lo = 16'sd0;
      s3_range_hi = 16'sd799;
    end else begin
      s3_range_lo = 16'(s3_lo);
      s3_range_hi = 16'(s3_hi);
    end
    s3_range = clip(s3_range_lo, s3_range_hi, s3_win_lo, s3_win_hi, s3_win_empty);
    if (s3_row_cov == 5'd0 && (s3_kind == PRIM_RECT || s3_y_major)) begin
      s3_range.empty = 1'b1;
    end
  end

  always_comb begin
    s3_terms              = '0;
    s3_terms.line.x0      = 16'(s3_x0);
    s3_terms.line.x1      = 16'(s3_x1);
    s3_terms.line.row_cov = s3_row_cov;
    s3_terms.line.xa      = 16'(s3_xa);
    s3_terms.line.v       = s3_v;
    s3_terms.line.band    = s3_band;
  end

  // ==========================================================================
  // Stage 4, points and bitmaps
  // ==========================================================================

  logic               s4_valid;
  prim_t              s4_kind;
  span_slot_t         s4_slot;
  range_t             s4_range;
  logic [26:0]        s4_reach;
  logic [3:0]         s4_root_exponent;
  logic [5:0]         s4_root_bound;
  logic signed [14:0] s4_xa;
  logic [13:0]        s4_row_byte;
  logic signed [11:0] s4_lo_offset;
  logic signed [11:0] s4_hi_offset;
  logic [1:0]         s4_first_lane;
  logic [3:0]         s4_format;

  // Normalise the reach to six bits with an even shift, so that a small table
  // gives an upper bound of its square root.
  logic [3:0] s3_exponent;
  logic [5:0] s3_mantissa;

  always_comb begin
    s3_exponent = '0;
    for (int e = 1; e < 14; e++) begin
      if (s3_reach >= (27'd1 << (2 * e))) begin
        s3_exponent = 4'(e);
      end
    end
  end

  assign s3_mantissa = 6'({s3_reach, 4'd0} >> {s3_exponent, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && (s3_kind == PRIM_POINT || s3_kind == PRIM_BITMAP) && !clear;
    end
  end

  always_ff @(posedge clk) begin
    s4_kind          <= s3_kind;
    s4_slot          <= s3_slot;
    s4_reach         <= s3_reach;
    s4_root_exponent <= s3_exponent;
    s4_root_bound    <= ROOT_BOUND[s3_mantissa*6 +: 6];
    s4_xa            <= s3_xa;
    s4_row_byte      <= s3_row_byte;
    s4_lo_offset     <= signed'({s3_lo[11:2], 2'd0}) - s3_bitmap_x;
    s4_hi_offset     <= signed'({s3_hi[11:2], 2'd0}) - s3_bitmap_x;
    s4_first_lane    <= s3_lo[1:0];
    s4_format        <= s3_format;
    if (s3_kind == PRIM_BITMAP) begin
      s4_range.empty <= s3_clipped_empty;
      s4_range.lo    <= s3_lo[9:0];
      s4_range.hi    <= s3_hi[9:0];
    end else begin
      s4_range.empty <= s3_win_empty;
      s4_range.lo    <= s3_win_lo;
      s4_range.hi    <= s3_win_hi;
    end
  end

  // ==========================================================================
  // Stage 5 and the fill of points and bitmaps
  // ==========================================================================

  logic               s5_valid;
  prim_t              s5_kind;
  span_slot_t         s5_slot;
  range_t             s5_range;
  logic [26:0]        s5_reach;
  logic signed [14:0] s5_xa;
  logic signed [12:0] s5_point_lo;
  logic signed [12:0] s5_point_hi;
  logic [16:0]        s5_lo_bit;
  logic [16:0]        s5_hi_bit;
  logic [1:0]         s5_first_lane;
  logic [3:0]         s5_format;

  // Pixel X may be lit when |16X+8-cx| is below the root bound U/16, which
  // gives X from (16cx-128-U)/256 to (16cx-128+U)/256.
  logic [18:0]        s4_root_scaled;
  logic signed [19:0] s4_centre;
  logic [2:0]         s4_bpp_log2;

  assign s4_root_scaled = 19'(s4_root_bound) << s4_root_exponent;
  assign s4_centre      = signed'({s4_xa, 4'd0}) - 20'sd128;
  assign s4_bpp_log2    = bpp_log2_of(s4_format);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    s5_kind       <= s4_kind;
    s5_slot       <= s4_slot;
    s5_range      <= s4_range;
    s5_reach      <= s4_reach;
    s5_xa         <= s4_xa;
    s5_point_lo   <= 13'((s4_centre - signed'({1'b0, s4_root_scaled})) >>> 8);
    s5_point_hi   <= 13'((s4_centre + signed'({1'b0, s4_root_scaled})) >>> 8);
    s5_lo_bit     <= {s4_row_byte, 3'd0} + (17'(s4_lo_offset) <<< s4_bpp_log2);
    s5_hi_bit     <= {s4_row_byte, 3'd0} + (17'(s4_hi_offset) <<< s4_bpp_log2);
    s5_first_lane <= s4_first_lane;
    s5_format     <= s4_format;
  end

  logic [2:0]  s5_bpp_log2;
  range_t      s5_point_range;
  span_terms_t s5_terms;

  assign s5_bpp_log2    = bpp_log2_of(s5_format);
  assign s5_point_range = clip(16'(s5_point_lo), 16'(s5_point_hi), s5_range.lo, s5_range.hi, s5_range.empty);

  always_comb begin
    s5_terms = '0;
    if (s5_kind == PRIM_POINT) begin
      s5_terms.point.xc    = 16'(s5_xa);
      s5_terms.point.scale = setup.point_scale;
      s5_terms.point.reach = s5_reach;
      s5_terms.point.ramp  = setup.point_ramp;
    end else begin
      s5_terms.bitmap.format   = s5_format;
      s5_terms.bitmap.bpp_log2 = s5_bpp_log2;
      s5_terms.bitmap.lo_bit   = s5_lo_bit;
      s5_terms.bitmap.hi_bit   = s5_hi_bit;
      s5_terms.bitmap.lo_word  = 11'((s5_lo_bit + (17'(s5_first_lane) << s5_bpp_log2)) >> 6);
      s5_terms.bitmap.hi_word  = s5_hi_bit[16:6];
    end
  end

  // ---------------------------------------------------------------- fill port
  // Rects and lines fill from stage 3, points and bitmaps from stage 5, and
  // they never meet here: a rect or line takes a BEGIN and two vertices after
  // a point or bitmap, so it reaches stage 3 after the other has left stage 5.
  fill_port_shared : assert property (@(posedge clk) disable iff (!rst_n) !(s5_valid && s3_early_fill));

  always_comb begin
    if (s5_valid) begin
      fill_valid         = 1'b1;
      fill_slot          = s5_slot;
      fill_cov.prim      = s5_kind;
      fill_cov.y_major   = 1'b0;
      fill_cov.terms     = s5_terms;
      fill_empty         = s5_kind == PRIM_POINT ? s5_point_range.empty : s5_range.empty;
      fill_lo            = s5_kind == PRIM_POINT ? s5_point_range.lo : s5_range.lo;
      fill_hi            = s5_kind == PRIM_POINT ? s5_point_range.hi : s5_range.hi;
      fill_ready         = 1'b1;
    end else begin
      fill_valid         = s3_early_fill;
      fill_slot          = s3_slot;
      fill_cov.prim      = s3_kind;
      fill_cov.y_major   = s3_y_major;
      fill_cov.terms     = s3_terms;
      fill_empty         = s3_range.empty;
      fill_lo            = s3_range.lo;
      fill_hi            = s3_range.hi;
      fill_ready         = s3_kind == PRIM_RECT;
    end
  end

  // ==========================================================================
  // Line jobs
  // ==========================================================================

  // Token 0 divides for the slope S. The others divide |y - ya| * |ex| by |ey|,
  // giving where the line crosses a row: its centre row for y-major lines, and
  // both edges of the band py -/+ (W+10) for x-major lines. A job is set up in
  // stage 1 and takes the stage 2 product as its numerator, so it enters the
  // divider as its token reaches stage 2.
  logic        s1_job;
  logic [1:0]  s1_job_kind;

  always_comb begin
    s1_job      = s1_valid && s1_kind == PRIM_LINE;
    s1_job_kind = JOB_SLOPE;
    case (s1_phase)
      2'd1:    s1_job_kind = s1_line_major ? JOB_CENTRE : JOB_EDGE_A;
      2'd2:    s1_job_kind = JOB_EDGE_B;
      default: s1_job_kind = JOB_SLOPE;
    endcase
    if (s1_phase == 2'd2 && s1_line_major) begin
      s1_job = 1'b0;
    end
  end

  logic        j4_valid;
  logic [31:0] j4_num;
  logic [14:0] j4_den;
  job_meta_t   j4_meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      j4_valid <= 1'b0;
    end else begin
      j4_valid <= s1_job && !clear;
    end
  end

  always_ff @(posedge clk) begin
    j4_den  <= s1_job_kind == JOB_SLOPE && !s1_line_major ? s1_operand_b : s1_ey_abs;
    j4_meta <= {s1_job_kind, s1_slot, s1_negative};
  end

  assign j4_num = {1'b0, s2_product};

  // The product in stage 2 has one reader, the token that stands there.
  product_shared : assert property (@(posedge clk) disable iff (!rst_n)
    s1_valid |=> $onehot0({j4_valid, s2_valid && s2_kind == PRIM_POINT, s2_valid && s2_kind == PRIM_BITMAP}));

  product_owned : assert property (@(posedge clk) disable iff (!rst_n)
    !clear |=> !j4_valid || (s2_valid && s2_kind == PRIM_LINE));

  // ---------------------------------------------------------------- divider
  logic        quot_valid;
  logic [16:0] quot;
  logic        quot_sat;
  job_meta_t   quot_meta;
  logic        divider_active;

  setup_divider #(
    .META      ($bits(job_meta_t)),
    .STEP_BITS (QUOTIENT_STEP)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .in_valid  (j4_valid),
    .in_num    (j4_num),
    .in_den    (j4_den),
    .in_meta   (j4_meta),
    .out_valid (quot_valid),
    .out_quot  (quot),
    .out_sat   (quot_sat),
    .out_meta  (quot_meta),
    .active    (divider_active)
  );

  // ==========================================================================
  // Line results
  // ==========================================================================

  logic [1:0]         quot_kind;
  logic               quot_negative;
  logic signed [18:0] quot_offset;

  assign quot_kind     = quot_meta.kind;
  assign look_slot     = quot_meta.slot;
  assign quot_negative = quot_meta.negative;

  always_comb begin
    if (quot_sat) begin
      quot_offset = quot_negative ? -19'sd131072 : 19'sd131072;
    end else begin
      quot_offset = quot_negative ? -signed'({2'd0, quot}) : signed'({2'd0, quot});
    end
  end

  logic               r1_valid;
  logic [1:0]         r1_kind;
  span_slot_t         r1_slot;
  logic signed [18:0] r1_offset;
  logic signed [15:0] r1_xa;
  logic signed [13:0] r1_low_margin;
  range_t             r1_static;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= quot_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    r1_kind          <= quot_kind;
    r1_slot          <= look_slot;
    r1_offset        <= quot_offset;
    r1_xa            <= signed'(look_xa);
    r1_low_margin    <= quot_kind == JOB_CENTRE ? 14'sd3 - signed'({1'b0, look_band}) : 14'sd6;
    r1_static.empty  <= look_empty;
    r1_static.lo     <= look_lo;
    r1_static.hi     <= look_hi;
  end

  // ---------------------------------------------------------------- band edges in 1/16 pixel
  // The centre job is within 3 of xl, and an edge job within 1 of the band.
  // The margins make the pixel range a superset of the lit pixels. The high
  // margin (band - 4, or -7) is the complement of the low one.
  logic               r2_valid;
  logic [1:0]         r2_kind;
  span_slot_t         r2_slot;
  logic signed [18:0] r2_low;
  logic signed [18:0] r2_high;
  range_t             r2_static;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    r2_kind   <= r1_kind;
    r2_slot   <= r1_slot;
    r2_static <= r1_static;
    if (r1_kind == JOB_SLOPE) begin
      r2_low  <= r1_offset;
      r2_high <= r1_offset;
    end else begin
      r2_low  <= 19'(r1_xa) + r1_offset + 19'(r1_low_margin);
      r2_high <= 19'(r1_xa) + r1_offset + 19'(~r1_low_margin);
    end
  end

  logic signed [18:0] edge_low;
  logic signed [18:0] edge_high;

  always_ff @(posedge clk) begin
    if (r2_valid && r2_kind == JOB_EDGE_A) begin
      edge_low  <= r2_low;
      edge_high <= r2_high;
    end
  end

  logic signed [18:0] r2_span_low;
  logic signed [18:0] r2_span_high;

  always_comb begin
    r2_span_low  = r2_low;
    r2_span_high = r2_high;
    if (r2_kind == JOB_EDGE_B) begin
      r2_span_low  = edge_low < r2_low ? edge_low : r2_low;
      r2_span_high = edge_high > r2_high ? edge_high : r2_high;
    end
  end

  // The pixel range is clipped one stage later, after the two edges meet.
  logic               r3_valid;
  span_slot_t         r3_slot;
  logic signed [14:0] r3_low;
  logic signed [14:0] r3_high;
  range_t             r3_static;
  range_t             r3_range;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid && (r2_kind == JOB_CENTRE || r2_kind == JOB_EDGE_B) && !clear;
    end
  end

  always_ff @(posedge clk) begin
    r3_slot   <= r2_slot;
    r3_low    <= 15'(r2_span_low >>> 4);
    r3_high   <= 15'(r2_span_high >>> 4);
    r3_static <= r2_static;
  end

  assign r3_range = clip(16'(r3_low), 16'(r3_high), r3_static.lo, r3_static.hi, r3_static.empty);

  assign slope_valid = r2_valid && r2_kind == JOB_SLOPE;
  assign slope_slot  = r2_slot;
  assign slope       = 18'(r2_low);
  assign range_valid = r3_valid;
  assign range_slot  = r3_slot;
  assign range_empty = r3_range.empty;
  assign range_lo    = r3_range.lo;
  assign range_hi    = r3_range.hi;

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign busy = prim_valid || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid
             || j4_valid || line_wait != 5'd0 || divider_active || quot_valid || r1_valid || r2_valid || r3_valid;

endmodule
