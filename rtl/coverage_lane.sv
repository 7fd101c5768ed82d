// ============================================================================
// coverage_lane.sv  Antialiased coverage of one pixel per cycle
// ============================================================================

module coverage_lane
  import dle_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cancel,
  input  group_t       group,
  input  cov_share_t   share,
  input  draw_state_t  op_state,
  output pixel_op_t    pixel_op
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [4:0] clamp16(logic signed [18:0] value);
    if (value < 0) begin
      return 5'd0;
    end else if (value > 19'sd16) begin
      return 5'd16;
    end
    return value[4:0];
  endfunction

  function automatic logic [7:0] saturate(logic [9:0] value);
    return value > 10'd255 ? 8'd255 : value[7:0];
  endfunction

  // ---------------------------------------------------------------- lane terms
  // Pixel offset u = u0 + 16L, so u*S and u*u differ from the shared products
  // by the multiples of S, u0 and K below.
  localparam int                 STEP         = 16 * LANE;
  localparam logic signed [30:0] SQUARE_STEP  = 31'(256 * LANE * LANE);
  localparam logic        [23:0] SCALE_STEP   = 24'(256 * LANE * LANE);

  function automatic logic signed [23:0] slope_step(logic signed [17:0] slope, logic signed [23:0] slope_48);
    case (LANE)
      1:       return 24'(slope) <<< 4;
      2:       return 24'(slope) <<< 5;
      3:       return slope_48;
      default: return 24'sd0;
    endcase
  endfunction

  // ==========================================================================
  // Stage 0: pixel edges
  // ==========================================================================

  logic [9:0]         x;
  logic signed [16:0] left;
  logic               selected;

  assign x        = {group.word, 2'(LANE)};
  assign left     = signed'({3'd0, x, 4'd0});
  assign selected = group.valid && group.lane_mask[LANE] && !cancel;

  logic               s1_valid;
  logic signed [15:0] s1_offset;
  logic [4:0]         s1_edge_in;
  logic [4:0]         s1_edge_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= selected;
    end
  end

  always_ff @(posedge clk) begin
    s1_offset   <= group.offset;
    s1_edge_in  <= clamp16(19'(17'(group.cov.terms.line.x0) - left));
    s1_edge_out <= clamp16(19'(17'(group.cov.terms.line.x1) - left));
  end

  // ==========================================================================
  // Stage 1: distance to the line, point ramp position
  // ==========================================================================

  // band - |d| is the smaller of band - d and band + d, so both are clamped.
  logic signed [33:0] s1_line_sum;
  logic signed [17:0] s1_line_y;
  logic signed [15:0] s1_pixel_u;
  logic signed [15:0] s1_other;
  logic signed [18:0] s1_near;
  logic signed [18:0] s1_far;
  logic signed [30:0] s1_ramp_pos;

  assign s1_line_sum = share.y_major ? share.product : share.product + 34'(slope_step(share.slope, share.slope_48));
  assign s1_line_y   = 18'(s1_line_sum >>> 16);
  assign s1_pixel_u  = s1_offset + 16'(STEP);
  assign s1_other    = share.y_major ? s1_pixel_u : share.v;
  assign s1_near     = signed'({6'd0, share.band}) - 19'(s1_other) + 19'(s1_line_y);
  assign s1_far      = signed'({6'd0, share.band}) + 19'(s1_other) - 19'(s1_line_y);
  assign s1_ramp_pos = signed'({4'd0, share.reach}) - 31'(share.product)
                     - (31'(s1_offset) * 31'(2 * STEP)) - SQUARE_STEP;

  logic               s2_valid;
  logic [4:0]         s2_near;
  logic [4:0]         s2_far;
  logic [4:0]         s2_column_cov;
  logic signed [30:0] s2_ramp_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    s2_near       <= clamp16(s1_near);
    s2_far        <= clamp16(s1_far);
    s2_column_cov <= s1_edge_out > s1_edge_in ? s1_edge_out - s1_edge_in : 5'd0;
  end

  // Lane 0 has no offset terms, so the low bits of its ramp position are the
  // shared ramp start and only the high bits are registered here.
  if (LANE == 0) begin : g_ramp_shared
    logic signed [30:24] s2_ramp_high;

    always_ff @(posedge clk) begin
      s2_ramp_high <= s1_ramp_pos[30:24];
    end

    assign s2_ramp_pos = {s2_ramp_high, share.ramp_start};
  end else begin : g_ramp_own
    always_ff @(posedge clk) begin
      s2_ramp_pos <= s1_ramp_pos;
    end
  end

  // ==========================================================================
  // Stage 2: ramp limits
  // ==========================================================================

  logic               s3_valid;
  logic [4:0]         s3_distance_cov;
  logic [4:0]         s3_column_cov;
  logic               s3_full;
  logic               s3_outside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    s3_distance_cov <= s2_near < s2_far ? s2_near : s2_far;
    s3_column_cov   <= s2_column_cov;
    s3_full         <= s2_ramp_pos >= signed'({13'd0, share.ramp});
    s3_outside      <= s2_ramp_pos <= 0;
  end

  // ==========================================================================
  // Stage 3: coverage
  // ==========================================================================

  // (reach - u*u)*K is below 0xFF0000 inside the ramp, so 24 bits hold it.
  logic [4:0]  s3_extent_cov;
  logic [9:0]  s3_area;
  logic [23:0] s3_ramp_product;
  logic [7:0]  s3_point_cov;
  logic [7:0]  s3_cov;

  assign s3_extent_cov   = share.x_major_line ? s3_column_cov : share.row_cov;
  assign s3_area         = share.prim == PRIM_LINE ? s3_distance_cov * s3_extent_cov : s3_column_cov * share.row_cov;
  assign s3_ramp_product = share.ramp_product - share.offset_product * 24'(2 * STEP) - share.scale * SCALE_STEP;

  always_comb begin
    if (s3_full) begin
      s3_point_cov = 8'd255;
    end else if (s3_outside) begin
      s3_point_cov = 8'd0;
    end else begin
      s3_point_cov = s3_ramp_product[23:16];
    end
  end

  always_comb begin
    case (share.prim)
      PRIM_BITMAP: s3_cov = 8'd255;
      PRIM_POINT:  s3_cov = s3_point_cov;
      PRIM_LINE:   s3_cov = saturate(s3_area);
      PRIM_RECT:   s3_cov = saturate(s3_area);
      default:     s3_cov = 8'd0;
    endcase
  end

  logic       out_valid;
  logic [7:0] out_cov;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid && s3_cov != 8'd0 && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    out_cov <= s3_cov;
  end

  assign pixel_op.valid     = out_valid && !cancel;
  assign pixel_op.buf_sel   = share.buf_sel;
  assign pixel_op.word      = share.word;
  assign pixel_op.x         = {share.word, 2'(LANE)};
  assign pixel_op.cov       = out_cov;
  assign pixel_op.is_bitmap = share.is_bitmap;
  assign pixel_op.state     = op_state;

endmodule
