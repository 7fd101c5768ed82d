// ============================================================================
// point_scale.sv  Outer square, ramp and K of the point radius
// ============================================================================

module point_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_default,    // line start, radius 16
  input  logic        start,
  input  logic [12:0] radius,
  output logic        busy,
  output logic [26:0] outer,
  output logic [17:0] ramp,
  output logic [17:0] scale
);

  // ---------------------------------------------------------------- constants
  localparam logic [26:0] OUTER_R16   = 27'd576;
  localparam logic [17:0] RAMP_R16    = 18'd512;
  localparam logic [17:0] SCALE_R16   = 18'd32640;
  localparam logic [18:0] SCALE_NUM   = 19'd522240;      // 0xFF0000 / 32
  localparam logic [15:0] SCALE_LOW   = SCALE_NUM[15:0];
  localparam int          STEPS       = 16;

  // K for radii below 8, where the ramp is (R+8)^2 and not 32R
  function automatic logic [17:0] small_scale(logic [2:0] r);
    case (r)
      3'd0:    return 18'd261120;
      3'd1:    return 18'd206317;
      3'd2:    return 18'd167116;
      3'd3:    return 18'd138113;
      3'd4:    return 18'd116053;
      3'd5:    return 18'd98885;
      3'd6:    return 18'd85263;
      default: return 18'd74274;
    endcase
  endfunction

  // ---------------------------------------------------------------- iteration state
  // The square is a right-shifting multiply, so each step adds only 14 bits.
  logic [12:0] divisor;
  logic [13:4] factor_high;
  logic [13:0] factor;
  logic [12:0] remainder;
  logic [15:0] quotient;
  logic [27:0] product;
  logic [4:0]  step;

  logic [13:0] trial;
  logic        fits;
  logic [3:0]  bit_index;
  logic        small_radius;
  logic [14:0] product_sum;
  logic [13:0] radius_sum;

  // R+8 has the low three bits of R and bit 3 inverted, so only its high
  // bits are registered beside R.
  assign radius_sum   = {1'b0, radius} + 14'd8;
  assign factor       = {factor_high, ~divisor[3], divisor[2:0]};
  assign bit_index    = 4'(STEPS - 1 - int'(step));
  assign trial        = {remainder, SCALE_LOW[bit_index]};
  assign fits         = trial >= {1'b0, divisor};
  assign small_radius = divisor < 13'd8;
  assign product_sum  = {1'b0, product[27:14]} + (product[0] ? {1'b0, factor} : 15'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      step  <= '0;
      outer <= OUTER_R16;
      ramp  <= RAMP_R16;
      scale <= SCALE_R16;
    end else if (load_default) begin
      busy  <= 1'b0;
      step  <= '0;
      outer <= OUTER_R16;
      ramp  <= RAMP_R16;
      scale <= SCALE_R16;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      step <= step + 5'd1;
      if (int'(step) == STEPS) begin
        busy  <= 1'b0;
        outer <= 27'(product);
        ramp  <= small_radius ? product[17:0] : {divisor, 5'd0};
        scale <= small_radius ? small_scale(divisor[2:0]) : {2'b00, quotient};
      end
    end
  end

  // Division 522240 / R and the square (R+8)^2 run side by side, one bit per
  // cycle, and the results are taken one cycle after the last step.
  always_ff @(posedge clk) begin
    if (start) begin
      divisor     <= radius;
      factor_high <= radius_sum[13:4];
      remainder   <= {10'd0, SCALE_NUM[18:16]};
      quotient    <= '0;
      product     <= {14'd0, radius_sum};
    end else if (busy && int'(step) < STEPS) begin
      remainder   <= fits ? 13'(trial - {1'b0, divisor}) : trial[12:0];
      quotient    <= {quotient[14:0], fits};
      if (step < 5'd14) begin
        product <= {product_sum, product[13:1]};
      end
    end
  end

endmodule
