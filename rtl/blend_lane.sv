// ============================================================================
// blend_lane.sv  Scissor, stencil and alpha blend for one lane
// ============================================================================

module blend_lane
  import dle_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cancel,

  // pixel and texel in stage 1
  input  pixel_op_t        op_in,
  input  texel_t           texel_in,
  input  blend_share_t     share,

  // render bank, port A read and capture registers of both buffers
  output logic             rd_en,
  output logic [7:0]       rd_addr,
  output logic             rd_buf,
  input  logic [1:0][31:0] bank_q,

  // render bank, port B write at the shared buffer and word
  output logic             wr_en,
  output logic [31:0]      wr_data,

  output logic             busy
);

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // mul8(a, b) = (t + (t >> 8)) >> 8 with t = a * b + 128 equals t[15:8] plus
  // the carry out of t[7:0] + t[15:8]. A blend term keeps that carry apart
  // for a stage, so that a product and its carry fit one cycle.
  typedef struct packed {
    logic [7:0] high;
    logic       carry;
  } term_t;

  // Partial products are picked from 0, f, 2f and 3f, so each blend factor
  // is registered with its triple. Bit 0 of 3f is bit 0 of f and is not
  // held twice.
  typedef struct packed {
    logic [7:0] value;
    logic [9:1] triple;
  } factor_t;

  function automatic logic carry_out(input logic [7:0] a, input logic [7:0] b, input logic carry_in);
    return ({1'b0, a} + {1'b0, b} + {8'd0, carry_in}) > 9'd255;
  endfunction

  // mul8 of a bare product, with the 128 folded into both adds
  function automatic logic [7:0] round_product(input logic [15:0] product);
    logic carry;
    carry = carry_out({~product[7], product[6:0]}, product[15:8], product[7]);
    return product[15:8] + {7'd0, product[7]} + {7'd0, carry};
  endfunction

  function automatic factor_t with_triple(input logic [7:0] value);
    logic [9:0] triple;
    triple = {2'b0, value} + {1'b0, value, 1'b0};
    return '{value: value, triple: triple[9:1]};
  endfunction

  function automatic logic [9:0] factor_multiple(input logic [1:0] digit, input factor_t factor);
    case (digit)
      2'd0:    return 10'd0;
      2'd1:    return {2'b0, factor.value};
      2'd2:    return {1'b0, factor.value, 1'b0};
      default: return {factor.triple, factor.value[0]};
    endcase
  endfunction

  // radix-4 product plus 128, rounded to a term
  function automatic term_t blend_term(input logic [7:0] x, input factor_t factor);
    logic [15:0] scaled;
    scaled = {6'd0, factor_multiple(x[1:0], factor)}
           + {4'd0, factor_multiple(x[3:2], factor), 2'd0}
           + {2'd0, factor_multiple(x[5:4], factor), 4'd0}
           + {factor_multiple(x[7:6], factor), 6'd0}
           + 16'd128;
    return '{high: scaled[15:8], carry: carry_out(scaled[7:0], scaled[15:8], 1'b0)};
  endfunction

  function automatic logic [7:0] factor(input logic [2:0] code, input logic [7:0] alpha);
    case (code)
      BLEND_ONE:           return 8'd255;
      BLEND_SRC_ALPHA:     return alpha;
      BLEND_ONE_MINUS_SRC: return ~alpha;
      default:             return 8'd0;
    endcase
  endfunction

  function automatic logic stencil_test(input logic [2:0] func,
                                         input logic [7:0] ref_value,
                                         input logic [7:0] value);
    case (func)
      STENCIL_NEVER:    return 1'b0;
      STENCIL_LESS:     return ref_value < value;
      STENCIL_LEQUAL:   return ref_value <= value;
      STENCIL_GREATER:  return ref_value > value;
      STENCIL_GEQUAL:   return ref_value >= value;
      STENCIL_EQUAL:    return ref_value == value;
      STENCIL_NOTEQUAL: return ref_value != value;
      default:          return 1'b1;
    endcase
  endfunction

  function automatic logic [7:0] stencil_update(input logic [2:0] op,
                                                input logic [7:0] value,
                                                input logic [7:0] ref_value);
    case (op)
      STENCIL_OP_ZERO:    return 8'd0;
      STENCIL_OP_REPLACE: return ref_value;
      STENCIL_OP_INCR:    return (value == 8'd255) ? value : value + 8'd1;
      STENCIL_OP_DECR:    return (value == 8'd0) ? value : value - 8'd1;
      STENCIL_OP_INVERT:  return ~value;
      default:            return value;
    endcase
  endfunction

  // Each term is at most 255, so the sum fits nine bits.
  function automatic logic [7:0] add_saturate(input logic [7:0] a, input term_t b);
    logic [8:0] sum;
    sum = {1'b0, a} + {1'b0, b.high} + {8'd0, b.carry};
    return sum[8] ? 8'd255 : sum[7:0];
  endfunction

  // ==========================================================================
  // Stage 1: read request, scissor, alpha product
  // ==========================================================================

  logic        take;
  logic        in_scissor;
  logic [7:0]  alpha_term;
  logic [23:0] source_color;

  assign take = op_in.valid & ~cancel & (~op_in.is_bitmap | texel_in.valid);

  assign rd_en   = take;
  assign rd_addr = op_in.word;
  assign rd_buf  = op_in.buf_sel;

  assign in_scissor = op_in.state.scissor_row
                    & ({1'b0, op_in.x} >= op_in.state.scissor_x0)
                    & ({2'b0, op_in.x} < op_in.state.scissor_x1);

  // Bitmap pixels always carry coverage 255 and other primitives a source
  // alpha of 255, and mul8(v, 255) is v, so one product gives the alpha.
  assign alpha_term   = op_in.is_bitmap ? texel_in.a : op_in.cov;
  assign source_color = op_in.is_bitmap ? {texel_in.r, texel_in.g, texel_in.b} : op_in.state.color;

  logic        stage2_valid;
  logic [15:0] stage2_alpha_product;
  logic [23:0] stage2_color;
  logic [2:0]  stage2_blend_src;
  logic [2:0]  stage2_blend_dst;

  // A scissored pixel is dropped here and never written, so it needs no forwarding.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= take & in_scissor;
    end
  end

  always_ff @(posedge clk) begin
    stage2_alpha_product <= op_in.state.alpha * alpha_term;
    stage2_color         <= source_color;
    stage2_blend_src     <= op_in.state.blend_src;
    stage2_blend_dst     <= op_in.state.blend_dst;
  end

  // ==========================================================================
  // Stage 2: source alpha, blend factors
  // ==========================================================================

  logic [7:0] alpha;

  assign alpha = round_product(stage2_alpha_product);

  logic        stage3_valid;
  logic [23:0] stage3_color;
  factor_t     stage3_factor_src;
  logic [7:0]  stage3_factor_dst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid & ~cancel;
    end
  end

  always_ff @(posedge clk) begin
    stage3_color      <= stage2_color;
    stage3_factor_src <= with_triple(factor(stage2_blend_src, alpha));
    stage3_factor_dst <= factor(stage2_blend_dst, alpha);
  end

  // ==========================================================================
  // Stage 3: destination word with forwarding, source terms
  // ==========================================================================

  logic        last1_valid;
  logic [31:0] last1_data;
  logic        last2_valid;
  logic [31:0] last2_data;

  logic        hit_now;
  logic        hit_last1;
  logic        hit_last2;
  logic [31:0] destination;

  // A read of a word written in the same cycle or the two before it saw the
  // old contents at the macro, so the newest of those writes replaces it.
  assign hit_now   = wr_en & share.match_now;
  assign hit_last1 = last1_valid & share.match_last1;
  assign hit_last2 = last2_valid & share.match_last2;

  always_comb begin
    if (hit_now) begin
      destination = wr_data;
    end else if (hit_last1) begin
      destination = last1_data;
    end else if (hit_last2) begin
      destination = last2_data;
    end else begin
      destination = bank_q[share.stage3_buf];
    end
  end

  term_t [2:0] source_term;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      source_term[channel] = blend_term(stage3_color[8*channel +: 8], stage3_factor_src);
    end
  end

  logic        stage4_valid;
  logic [31:0] stage4_destination;
  term_t [2:0] stage4_source;
  factor_t     stage4_factor_dst;
  stencil_t    stage4_stencil;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid & ~cancel;
    end
  end

  always_ff @(posedge clk) begin
    stage4_destination <= destination;
    stage4_source      <= source_term;
    stage4_factor_dst  <= with_triple(stage3_factor_dst);
    stage4_stencil     <= share.stencil;
  end

  // ==========================================================================
  // Stage 4: stencil test and op, destination terms
  // ==========================================================================

  logic [7:0]  old_stencil;
  logic [23:0] old_color;
  logic        stencil_pass;
  logic [2:0]  stencil_op;
  logic [23:0] source_value;
  term_t [2:0] kept_term;

  assign old_stencil = stage4_destination[31:24];
  assign old_color   = stage4_destination[23:0];

  assign stencil_pass = stencil_test(stage4_stencil.func,
                                     stage4_stencil.ref_value & stage4_stencil.mask,
                                     old_stencil & stage4_stencil.mask);
  assign stencil_op   = stencil_pass ? stage4_stencil.spass : stage4_stencil.sfail;

  // A failed stencil test keeps the colour, sent on as a zero source term
  // and the old colour in place of the destination term.
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      source_value[8*channel +: 8] = stage4_source[channel].high + {7'd0, stage4_source[channel].carry};
      if (stencil_pass) begin
        kept_term[channel] = blend_term(old_color[8*channel +: 8], stage4_factor_dst);
      end else begin
        kept_term[channel] = '{high: old_color[8*channel +: 8], carry: 1'b0};
      end
    end
  end

  logic        stage5_valid;
  logic [7:0]  stage5_stencil;
  logic [23:0] stage5_source;
  term_t [2:0] stage5_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid & ~cancel;
    end
  end

  always_ff @(posedge clk) begin
    stage5_stencil <= stencil_update(stencil_op, old_stencil, stage4_stencil.ref_value);
    stage5_source  <= stencil_pass ? source_value : 24'd0;
    stage5_kept    <= kept_term;
  end

  // ==========================================================================
  // Stage 5: colour sum
  // ==========================================================================

  logic [23:0] new_color;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      new_color[8*channel +: 8] = add_saturate(stage5_source[8*channel +: 8], stage5_kept[channel]);
    end
  end

  // ==========================================================================
  // Stage 6: write through port B, forwarding history
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en       <= 1'b0;
      last1_valid <= 1'b0;
      last2_valid <= 1'b0;
    end else begin
      wr_en       <= stage5_valid & ~cancel;
      last1_valid <= wr_en;
      last2_valid <= last1_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_data    <= {stage5_stencil, new_color};
    last1_data <= wr_data;
    last2_data <= last1_data;
  end

  assign busy = op_in.valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | wr_en;

  // ==========================================================================
  // Checks
  // ==========================================================================

  pixel_in_lane: assert property (@(posedge clk) disable iff (!rst_n)
    op_in.valid |-> (op_in.x == 10'(LANES * op_in.word + LANE)));

endmodule
