// ============================================================================
// coverage_share.sv  Products of one group shared by four lanes
// ============================================================================

module coverage_share
  import dle_pkg::*;
(
  input  logic        clk,
  input  group_t      group,
  output cov_share_t  share
);

  // The lanes of a group differ only by 16L in x, so every multiply is done
  // here once, for the lane 0 offset u0, and each lane adds its own terms.

  // ==========================================================================
  // Stage 0: u0*S, v*S or u0*u0, and u0*K
  // ==========================================================================

  line_terms_t        line_in;
  point_terms_t       point_in;
  logic               is_point;
  logic signed [15:0] factor_a;
  logic signed [17:0] factor_b;

  assign line_in  = group.cov.terms.line;
  assign point_in = group.cov.terms.point;
  assign is_point = group.cov.prim == PRIM_POINT;
  assign factor_a = group.cov.y_major && !is_point ? line_in.v : group.offset;
  assign factor_b = is_point ? 18'(group.offset) : line_in.slope;

  // The line and point terms overlay one another in the span terms, so the
  // low bits that either reads are registered once and read through both.
  localparam int TERM_BITS = 68;

  logic signed [23:0]       slope_48;

  logic signed [33:0]       s1_product;
  logic        [23:0]       s1_offset_product;
  logic        [23:5]       s1_slope_48;
  logic [TERM_BITS-1:0]     s1_terms;
  line_terms_t              s1_line;
  point_terms_t             s1_point;

  assign slope_48 = 24'(line_in.slope) * 24'sd48;

  always_ff @(posedge clk) begin
    s1_product        <= factor_a * factor_b;
    s1_offset_product <= 24'(group.offset) * {6'd0, point_in.scale};
    s1_slope_48       <= slope_48[23:5];
    s1_terms          <= group.cov.terms[TERM_BITS-1:0];
  end

  assign s1_line  = line_terms_t'({{($bits(line_terms_t) - TERM_BITS){1'b0}}, s1_terms});
  assign s1_point = point_terms_t'({{($bits(point_terms_t) - TERM_BITS){1'b0}}, s1_terms});

  // ==========================================================================
  // Stage 1: reach - u0*u0, low bits only
  // ==========================================================================

  logic [23:0] s2_ramp_start;
  logic [23:0] s2_offset_product;
  logic [17:0] s2_ramp;
  logic [17:0] s2_scale;
  logic [4:0]  s2_row_cov;

  always_ff @(posedge clk) begin
    s2_ramp_start     <= s1_point.reach[23:0] - s1_product[23:0];
    s2_offset_product <= s1_offset_product;
    s2_ramp           <= s1_point.ramp;
    s2_scale          <= s1_point.scale;
    s2_row_cov        <= s1_line.row_cov;
  end

  // ==========================================================================
  // Stage 2: (reach - u0*u0)*K
  // ==========================================================================

  logic [23:0] s3_ramp_product;
  logic [23:0] s3_offset_product;
  logic [17:0] s3_scale;
  logic [4:0]  s3_row_cov;

  always_ff @(posedge clk) begin
    s3_ramp_product   <= s2_ramp_start * {6'd0, s2_scale};
    s3_offset_product <= s2_offset_product;
    s3_scale          <= s2_scale;
    s3_row_cov        <= s2_row_cov;
  end

  // ==========================================================================
  // Group fields, stages 1 to 4
  // ==========================================================================

  // These fields are the same in every lane, which hold only their valid bits
  // and the terms of their own pixel.
  prim_t              s1_prim;
  logic               s1_y_major;
  logic               s1_buf;
  logic [7:0]         s1_word;
  prim_t              s2_prim;
  logic               s2_y_major;
  logic               s2_buf;
  logic [7:0]         s2_word;
  prim_t              s3_prim;
  logic               s3_x_major_line;
  logic               s3_buf;
  logic [7:0]         s3_word;
  logic               out_buf;
  logic [7:0]         out_word;
  logic               out_bitmap;

  always_ff @(posedge clk) begin
    s1_prim         <= group.cov.prim;
    s1_y_major      <= group.cov.y_major;
    s1_buf          <= group.buf_sel;
    s1_word         <= group.word;
    s2_prim         <= s1_prim;
    s2_y_major      <= s1_y_major;
    s2_buf          <= s1_buf;
    s2_word         <= s1_word;
    s3_prim         <= s2_prim;
    s3_x_major_line <= s2_prim == PRIM_LINE && !s2_y_major;
    s3_buf          <= s2_buf;
    s3_word         <= s2_word;
    out_buf         <= s3_buf;
    out_word        <= s3_word;
    out_bitmap      <= s3_prim == PRIM_BITMAP;
  end

  // ==========================================================================
  // Outputs by lane stage
  // ==========================================================================

  assign share.y_major        = s1_y_major;

  assign share.product        = s1_product;
  assign share.slope          = s1_line.slope;
  assign share.slope_48       = {s1_slope_48, s1_line.slope[0], 4'd0};
  assign share.v              = s1_line.v;
  assign share.band           = s1_line.band;
  assign share.reach          = s1_point.reach;
  assign share.ramp_start     = s2_ramp_start;
  assign share.ramp           = s2_ramp;
  assign share.ramp_product   = s3_ramp_product;
  assign share.offset_product = s3_offset_product;
  assign share.scale          = s3_scale;
  assign share.row_cov        = s3_row_cov;
  assign share.prim           = s3_prim;
  assign share.x_major_line   = s3_x_major_line;
  assign share.buf_sel        = out_buf;
  assign share.word           = out_word;
  assign share.is_bitmap      = out_bitmap;

endmodule
