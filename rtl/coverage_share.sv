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

  logic signed [33:0]       s1_product;
  logic        [23:0]       s1_offset_product;
  logic signed [23:0]       s1_slope_48;
  logic [TERM_BITS-1:0]     s1_terms;
  line_terms_t              s1_line;
  point_terms_t             s1_point;

  always_ff @(posedge clk) begin
    s1_product        <= factor_a * factor_b;
    s1_offset_product <= 24'(group.offset) * {6'd0, point_in.scale};
    s1_slope_48       <= 24'(line_in.slope) * 24'sd48;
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
  // Outputs by lane stage
  // ==========================================================================

  assign share.product        = s1_product;
  assign share.slope          = s1_line.slope;
  assign share.slope_48       = s1_slope_48;
  assign share.v              = s1_line.v;
  assign share.band           = s1_line.band;
  assign share.reach          = s1_point.reach;
  assign share.ramp           = s2_ramp;
  assign share.ramp_product   = s3_ramp_product;
  assign share.offset_product = s3_offset_product;
  assign share.scale          = s3_scale;
  assign share.row_cov        = s3_row_cov;

endmodule
