// ============================================================================
// dle_pkg.sv  Shared parameters and engine bus types
// ============================================================================

package dle_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES      = 4;
  localparam int LAT_PIX    = 4;      // issue to blend stage 1
  localparam int LINE_WORDS = 200;    // words per lane bank for 800 pixels
  localparam int ACTIVE_W   = 800;
  localparam int ACTIVE_H   = 480;
  localparam int PAINTS     = 4;      // paint table entries
  localparam int SPANS      = 4;      // span queue entries

  typedef logic [$clog2(PAINTS)-1:0] paint_index_t;
  typedef logic [$clog2(SPANS)-1:0]  span_slot_t;

  // ---------------------------------------------------------------- primitives
  typedef enum logic [2:0] {
    PRIM_NONE   = 3'd0,
    PRIM_BITMAP = 3'd1,
    PRIM_POINT  = 3'd2,
    PRIM_LINE   = 3'd3,
    PRIM_RECT   = 3'd4
  } prim_t;

  // ---------------------------------------------------------------- stencil, blend and bitmap codes
  localparam logic [2:0] STENCIL_NEVER       = 3'd0;
  localparam logic [2:0] STENCIL_LESS        = 3'd1;
  localparam logic [2:0] STENCIL_LEQUAL      = 3'd2;
  localparam logic [2:0] STENCIL_GREATER     = 3'd3;
  localparam logic [2:0] STENCIL_GEQUAL      = 3'd4;
  localparam logic [2:0] STENCIL_EQUAL       = 3'd5;
  localparam logic [2:0] STENCIL_NOTEQUAL    = 3'd6;
  localparam logic [2:0] STENCIL_ALWAYS      = 3'd7;

  localparam logic [2:0] STENCIL_OP_ZERO     = 3'd0;
  localparam logic [2:0] STENCIL_OP_KEEP     = 3'd1;
  localparam logic [2:0] STENCIL_OP_REPLACE  = 3'd2;
  localparam logic [2:0] STENCIL_OP_INCR     = 3'd3;
  localparam logic [2:0] STENCIL_OP_DECR     = 3'd4;
  localparam logic [2:0] STENCIL_OP_INVERT   = 3'd5;

  localparam logic [2:0] BLEND_ZERO          = 3'd0;
  localparam logic [2:0] BLEND_ONE           = 3'd1;
  localparam logic [2:0] BLEND_SRC_ALPHA     = 3'd2;
  localparam logic [2:0] BLEND_ONE_MINUS_SRC = 3'd3;

  localparam logic [3:0] FORMAT_L1           = 4'd0;
  localparam logic [3:0] FORMAT_L2           = 4'd1;
  localparam logic [3:0] FORMAT_L4           = 4'd2;
  localparam logic [3:0] FORMAT_L8           = 4'd3;
  localparam logic [3:0] FORMAT_RGB565       = 4'd4;
  localparam logic [3:0] FORMAT_ARGB1555     = 4'd5;
  localparam logic [3:0] FORMAT_ARGB4        = 4'd6;

  // ---------------------------------------------------------------- render state carried to the blend lanes
  typedef struct packed {
    logic [23:0] color;          // COLOR_RGB
    logic [7:0]  alpha;          // COLOR_A
    logic [10:0] scissor_x0;     // first column inside
    logic [11:0] scissor_x1;     // first column outside
    logic        scissor_row;    // row inside the scissor
    logic [2:0]  stencil_func;
    logic [7:0]  stencil_ref;
    logic [7:0]  stencil_mask;
    logic [2:0]  stencil_sfail;
    logic [2:0]  stencil_spass;
    logic [2:0]  blend_src;
    logic [2:0]  blend_dst;
  } draw_state_t;

  // ---------------------------------------------------------------- paint state stored with each span
  typedef struct packed {
    logic [23:0] color;
    logic [7:0]  alpha;
    logic [2:0]  stencil_func;
    logic [7:0]  stencil_ref;
    logic [7:0]  stencil_mask;
    logic [2:0]  stencil_sfail;
    logic [2:0]  stencil_spass;
    logic [2:0]  blend_src;
    logic [2:0]  blend_dst;
  } paint_state_t;

  // Spans are clipped to the scissor window before they are queued, so the
  // scissor fields handed to the blend lanes always pass.
  function automatic draw_state_t draw_state_of(paint_state_t paint);
    draw_state_t state;
    state.color         = paint.color;
    state.alpha         = paint.alpha;
    state.scissor_x0    = 11'd0;
    state.scissor_x1    = 12'd2048;
    state.scissor_row   = 1'b1;
    state.stencil_func  = paint.stencil_func;
    state.stencil_ref   = paint.stencil_ref;
    state.stencil_mask  = paint.stencil_mask;
    state.stencil_sfail = paint.stencil_sfail;
    state.stencil_spass = paint.stencil_spass;
    state.blend_src     = paint.blend_src;
    state.blend_dst     = paint.blend_dst;
    return state;
  endfunction

  // ---------------------------------------------------------------- coverage terms of one span row
  typedef struct packed {
    logic signed [15:0] x0;        // rect left edge, x-major line x minimum
    logic signed [15:0] x1;        // rect right edge, x-major line x maximum
    logic        [4:0]  row_cov;   // rect cy, y-major line ce
    logic signed [15:0] xa;        // line anchor x
    logic signed [15:0] v;         // line py - ya
    logic signed [17:0] slope;     // line S
    logic        [12:0] band;      // line half width + 8
  } line_terms_t;

  typedef struct packed {
    logic        [20:0] spare;
    logic signed [15:0] xc;        // centre x
    logic        [17:0] scale;     // K
    logic        [26:0] reach;     // outer - dy*dy
    logic        [17:0] ramp;      // outer - inner
  } point_terms_t;

  typedef struct packed {
    logic        [36:0] spare;
    logic        [3:0]  format;
    logic        [2:0]  bpp_log2;
    logic        [16:0] lo_bit;    // texel bit of lane 0 in the first word
    logic        [16:0] hi_bit;    // texel bit of lane 0 in the last word
    logic        [10:0] lo_word;   // 64-bit read word of the first group
    logic        [10:0] hi_word;   // 64-bit read word of the last group
  } bitmap_setup_t;

  typedef union packed {
    line_terms_t   line;           // rects use x0, x1 and row_cov
    point_terms_t  point;
    bitmap_setup_t bitmap;
  } span_terms_t;

  typedef struct packed {
    prim_t       prim;
    logic        y_major;          // lines
    span_terms_t terms;
  } cov_terms_t;

  // ---------------------------------------------------------------- one queued span
  typedef struct packed {
    cov_terms_t   cov;
    paint_index_t paint;           // paint table entry
    logic         empty;           // no pixel of the row is drawn
    logic [9:0]   x_lo;
    logic [9:0]   x_hi;
  } span_t;

  // ---------------------------------------------------------------- primitive from the list decoder
  typedef struct packed {
    prim_t              prim;
    logic signed [14:0] xa;
    logic signed [14:0] ya;
    logic signed [14:0] xb;        // second vertex of lines and rects
    logic signed [14:0] yb;
  } prim_token_t;

  // ---------------------------------------------------------------- draw state as the setup stages use it
  typedef struct packed {
    logic               row_pass;      // row inside the scissor
    logic               win_empty;
    logic [9:0]         win_lo;        // scissor and screen, pixels
    logic [9:0]         win_hi;
    logic [12:0]        row_top;       // 16Y
    logic [12:0]        row_centre;    // 16Y+8
    logic signed [16:0] point_lo;      // hit bounds for a point centre
    logic signed [16:0] point_hi;
    logic               point_busy;    // radius terms not yet valid
    logic [26:0]        point_outer;
    logic [17:0]        point_ramp;
    logic [17:0]        point_scale;
    logic [12:0]        line_band;     // W+8
    logic signed [16:0] line_lo;       // hit bounds for line vertices
    logic signed [16:0] line_hi;
    logic [13:0]        bitmap_source;
    logic [3:0]         bitmap_format;
    logic [11:0]        bitmap_stride;
    logic [10:0]        bitmap_width;
    logic [10:0]        bitmap_height;
  } setup_state_t;

  // ---------------------------------------------------------------- bitmap terms of one group
  typedef struct packed {
    logic [3:0]  format;
    logic [2:0]  bpp_log2;         // 0..4
    logic [16:0] lane0_bit;        // texel bit address of lane 0's pixel (mod 2^17)
    logic [10:0] word;             // 64-bit word index w of the read window
  } bmp_terms_t;

  // ---------------------------------------------------------------- one issued group
  typedef struct packed {
    logic               valid;
    logic               buf_sel;     // render buffer
    logic [7:0]         word;        // X div 4
    logic [LANES-1:0]   lane_mask;   // pixels of the span
    logic signed [15:0] offset;      // 64*word + 8 - anchor x (line xa, point centre)
    cov_terms_t         cov;
    bmp_terms_t         bmp;
    draw_state_t        state;
  } group_t;

  // ---------------------------------------------------------------- products shared by the four coverage lanes
  // Each field is valid in the lane stage named in its comment, counted from
  // the cycle of the group.
  typedef struct packed {
    logic               y_major;         // 1: y-major line
    logic signed [33:0] product;         // 1: u0*S, v*S or u0*u0
    logic signed [17:0] slope;           // 1: S
    logic signed [23:0] slope_48;        // 1: 48*S
    logic signed [15:0] v;               // 1: py - ya
    logic        [12:0] band;            // 1: W+8
    logic        [26:0] reach;           // 1: outer - dy*dy
    logic        [23:0] ramp_start;      // 2: reach - u0*u0 mod 2^24
    logic        [17:0] ramp;            // 2: outer - inner
    logic        [23:0] ramp_product;    // 3: (reach - u0*u0)*K mod 2^24
    logic        [23:0] offset_product;  // 3: u0*K mod 2^24
    logic        [17:0] scale;           // 3: K
    logic        [4:0]  row_cov;         // 3: cy or ce
    prim_t              prim;            // 3: primitive
    logic               x_major_line;    // 3: line whose extent is the column
    logic               buf_sel;         // 4: buffer and word at the lane output
    logic        [7:0]  word;
    logic               is_bitmap;       // 4: bitmap primitive
  } cov_share_t;

  // ---------------------------------------------------------------- coverage lane to blend lane
  typedef struct packed {
    logic              valid;       // lane selected and cov > 0
    logic              buf_sel;
    logic [7:0]        word;
    logic [9:0]        x;
    logic [7:0]        cov;
    logic              is_bitmap;
    draw_state_t       state;
  } pixel_op_t;

  // ---------------------------------------------------------------- stencil state of one blend operation
  typedef struct packed {
    logic [2:0] func;
    logic [7:0] ref_value;
    logic [7:0] mask;
    logic [2:0] sfail;
    logic [2:0] spass;
  } stencil_t;

  // ---------------------------------------------------------------- blend state shared by the four lanes
  // The lanes of one group carry the same buffer, word and state, so these
  // are held once. Fields are valid in the blend stage named in the comment.
  typedef struct packed {
    logic       stage3_buf;      // 3: buffer of the destination read
    logic       match_now;       // 3: (buffer, word) equals that of the write in stage 6
    logic       match_last1;     // 3: ... of the write one cycle before
    logic       match_last2;     // 3: ... of the write two cycles before
    stencil_t   stencil;         // 3: registered by each lane for stage 4
  } blend_share_t;

  // ---------------------------------------------------------------- texel from the bitmap unit
  typedef struct packed {
    logic        valid;             // inside the bitmap and a drawable format
    logic [7:0]  a;
    logic [7:0]  r;
    logic [7:0]  g;
    logic [7:0]  b;
  } texel_t;

endpackage
