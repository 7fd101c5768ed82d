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

  logic signed [33:0] s1_product;
  logic        [23:0] s1_offset_product;
  logic signed [17:0] s1_slope;
  logic signed [23:0] s1_slope_48;
  logic signed [15:0] s1_v;
  logic        [12:0] s1_band;
  logic        [26:0] s1_reach;
  logic        [17:0] s1_ramp;
  logic        [17:0] s1_scale;
  logic        [4:0]  s1_row_cov;

  always_ff @(posedge clk) begin
    s1_product        <= factor_a * factor_b;
    s1_offset_product <= 24'(group.offset) * {6'd0, point_in.scale};
    s1_slope          <= line_in.slope;
    s1_slope_48       <= 24'(line_in.slope) * 24'sd48;
    s1_v              <= line_in.v;
    s1_band           <= line_in.band;
    s1_reach          <= point_in.reach;
    s1_ramp           <= point_in.ramp;
    s1_scale          <= point_in.scale;
    s1_row_cov        <= line_in.row_cov;
  end

  // ==========================================================================
  // Stage 1: reach - u0*u0, low bits only
  // ==========================================================================

  logic [23:0] s2_ramp_start;
  logic [23:0] s2_offset_product;
  logic [17:0] s2_ramp;
  logic [17:0] s2_scale;
  logic [4:0]  s2_row_cov;

  always_ff @(posedge clk) begin
    s2_ramp_start     <= s1_reach[23:0] - s1_product[23:0];
    s2_offset_product <= s1_offset_product;
    s2_ramp           <= s1_ramp;
    s2_scale          <= s1_scale;
    s2_row_cov        <= s1_row_cov;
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
  assign share.slope          = s1_slope;
  assign share.slope_48       = s1_slope_48;
  assign share.v              = s1_v;
  assign share.band           = s1_band;
  assign share.reach          = s1_reach;
  assign share.ramp           = s2_ramp;
  assign share.ramp_product   = s3_ramp_product;
  assign share.offset_product = s3_offset_product;
  assign share.scale          = s3_scale;
  assign share.row_cov        = s3_row_cov;

endmodule
