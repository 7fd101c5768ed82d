// ============================================================================
// issue.sv  Group issue from the open span with hazard check
// ============================================================================

module issue
  import dle_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         buf_sel,
  // queue head
  input  logic         head_ready,
  input  span_t        head,
  output logic         pop,
  // bitmap memory owned by the host next cycle
  input  logic         bmp_host_next,
  // group bus, and the paint state of the pixels leaving the lanes
  output group_t       group,
  output draw_state_t  op_state,
  output logic         idle,
  // paint table and the entries that spans and groups still refer to
  input  paint_state_t paint_table [PAINTS],
  output logic [PAINTS-1:0] paint_used
);

  // ==========================================================================
  // Open spans
  // ==========================================================================

  // One span is open at a time. Its groups may go out from either end, since
  // the pixels of one primitive are independent. The next span is loaded
  // only when the open one has issued its last group, which keeps the order
  // of operations on every pixel.
  typedef struct packed {
    logic         valid;
    cov_terms_t   cov;
    paint_index_t paint;
    logic [7:0]   lo;
    logic [7:0]   hi;
    logic [3:0]   lo_mask;
    logic [3:0]   hi_mask;
    logic [15:0]  lo_offset;
    logic [15:0]  hi_offset;
  } open_t;

  open_t       span;
  open_t       loaded;
  logic [15:0] anchor;

  assign anchor = head.cov.prim == PRIM_POINT ? head.cov.terms.point.xc : head.cov.terms.line.xa;

  always_comb begin
    loaded.valid     = !head.empty;
    loaded.cov       = head.cov;
    loaded.paint     = head.paint;
    loaded.lo        = head.x_lo[9:2];
    loaded.hi        = head.x_hi[9:2];
    loaded.lo_mask   = 4'b1111 << head.x_lo[1:0];
    loaded.hi_mask   = 4'b1111 >> (2'd3 - head.x_hi[1:0]);
    loaded.lo_offset = {2'd0, head.x_lo[9:2], 6'd8} - anchor;
    loaded.hi_offset = {2'd0, head.x_hi[9:2], 6'd8} - anchor;
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================

  localparam int LOW  = 0;
  localparam int HIGH = 1;

  logic            last_valid;
  logic [7:0]      last_word;
  logic [3:0]      last_mask;
  logic            before_valid;
  logic [7:0]      before_word;
  logic [3:0]      before_mask;
  logic [1:0]      offered;
  logic [1:0][7:0] word;
  logic [1:0][3:0] mask;
  logic            bitmap;
  logic [1:0]      hazard;
  logic [1:0]      allowed;
  logic [1:0]      pick;
  logic            issued;

  // A lane's blend loop needs three cycles between two operations on a word.
  function automatic logic conflict(logic valid, logic [7:0] issued_word, logic [3:0] issued_mask,
                                    logic [7:0] value, logic [3:0] lanes);
    return valid && issued_word == value && (issued_mask & lanes) != 4'd0;
  endfunction

  always_comb begin
    offered[LOW]  = span.valid;
    offered[HIGH] = span.valid && span.hi != span.lo;
    word[LOW]     = span.lo;
    word[HIGH]    = span.hi;
    mask[LOW]     = span.lo == span.hi ? span.lo_mask & span.hi_mask : span.lo_mask;
    mask[HIGH]    = span.hi_mask;
    bitmap        = span.cov.prim == PRIM_BITMAP;

    for (int c = 0; c < 2; c++) begin
      hazard[c]  = conflict(last_valid, last_word, last_mask, word[c], mask[c])
                || conflict(before_valid, before_word, before_mask, word[c], mask[c]);
      allowed[c] = offered[c] && !hazard[c] && !(bitmap && bmp_host_next) && !clear;
    end

    pick[LOW]  = allowed[LOW];
    pick[HIGH] = allowed[HIGH] && !allowed[LOW];
  end

  assign issued = |pick;

  // ==========================================================================
  // Span updates
  // ==========================================================================

  open_t       span_next;
  open_t       span_load;
  logic [16:0] texel_step;

  assign texel_step = 17'd4 << span.cov.terms.bitmap.bpp_log2;

  always_comb begin
    span_next = span;
    if (pick[LOW]) begin
      span_next.valid     = span.lo != span.hi;
      span_next.lo        = span.lo + 8'd1;
      span_next.lo_mask   = 4'b1111;
      span_next.lo_offset = span.lo_offset + 16'd64;
      if (bitmap) begin
        span_next.cov.terms.bitmap.lo_bit  = span.cov.terms.bitmap.lo_bit + texel_step;
        span_next.cov.terms.bitmap.lo_word = 11'((span.cov.terms.bitmap.lo_bit + texel_step) >> 6);
      end
    end
    if (pick[HIGH]) begin
      span_next.hi        = span.hi - 8'd1;
      span_next.hi_mask   = 4'b1111;
      span_next.hi_offset = span.hi_offset - 16'd64;
      if (bitmap) begin
        span_next.cov.terms.bitmap.hi_bit  = span.cov.terms.bitmap.hi_bit - texel_step;
        span_next.cov.terms.bitmap.hi_word = 11'((span.cov.terms.bitmap.hi_bit - texel_step) >> 6);
      end
    end
  end

  // The queue head is loaded as the open span issues its last group, and an
  // empty span is popped and dropped.
  assign pop = head_ready && !span_next.valid && !clear;

  always_comb begin
    span_load = span_next;
    if (!span_next.valid) begin
      span_load       = loaded;
      span_load.valid = pop && loaded.valid;
    end
  end

  logic  span_valid;
  open_t span_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else if (clear) begin
      span_valid <= 1'b0;
    end else begin
      span_valid <= span_load.valid;
    end
  end

  always_ff @(posedge clk) begin
    span_held <= span_load;
  end

  always_comb begin
    span       = span_held;
    span.valid = span_valid;
  end

  // ==========================================================================
  // Group bus
  // ==========================================================================

  logic         chosen_hi;
  cov_terms_t   chosen_cov;
  paint_index_t chosen_paint;
  logic [7:0]   chosen_word;
  logic [15:0]  chosen_offset;
  logic [3:0]   chosen_mask;

  assign chosen_hi     = pick[HIGH];
  assign chosen_cov    = span.cov;
  assign chosen_paint  = span.paint;
  assign chosen_word   = word[chosen_hi];
  assign chosen_mask   = mask[chosen_hi];
  assign chosen_offset = chosen_hi ? span.hi_offset : span.lo_offset;

  logic         group_valid;
  logic         group_buf;
  logic [7:0]   group_word;
  logic [3:0]   group_mask;
  logic [15:0]  group_offset;
  cov_terms_t   group_cov;
  logic         group_hi;
  bmp_terms_t   group_bmp;
  paint_index_t group_paint;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= issued;
    end
  end

  always_ff @(posedge clk) begin
    group_buf           <= buf_sel;
    group_word          <= chosen_word;
    group_mask          <= chosen_mask;
    group_offset        <= chosen_offset;
    group_cov           <= chosen_cov;
    group_hi            <= chosen_hi;
    group_paint         <= chosen_paint;
  end

  // The bitmap terms of the group are taken from its registered span terms.
  always_comb begin
    group_bmp.format    = group_cov.terms.bitmap.format;
    group_bmp.bpp_log2  = group_cov.terms.bitmap.bpp_log2;
    group_bmp.lane0_bit = group_hi ? group_cov.terms.bitmap.hi_bit : group_cov.terms.bitmap.lo_bit;
    group_bmp.word      = group_hi ? group_cov.terms.bitmap.hi_word : group_cov.terms.bitmap.lo_word;
  end

  assign group.valid     = group_valid;
  assign group.buf_sel   = group_buf;
  assign group.word      = group_word;
  assign group.lane_mask = group_mask;
  assign group.offset    = group_offset;
  assign group.cov       = group_cov;
  assign group.bmp       = group_bmp;
  assign group.state     = draw_state_of(paint_table[group_paint]);

  // ---------------------------------------------------------------- the two groups issued last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid   <= 1'b0;
      before_valid <= 1'b0;
    end else if (clear) begin
      last_valid   <= 1'b0;
      before_valid <= 1'b0;
    end else begin
      last_valid   <= issued;
      before_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    before_word <= group_word;
    before_mask <= group_mask;
  end

  assign last_word = group_word;
  assign last_mask = group_mask;

  // ==========================================================================
  // Lane pipeline
  // ==========================================================================

  // The paint state is common to the four lanes, so its table entry is
  // delayed here once and read as the pixels leave the lanes.
  paint_index_t [LAT_PIX-1:0] paint_delay;
  logic         [LAT_PIX-1:0] flight;

  always_ff @(posedge clk) begin
    paint_delay <= {paint_delay[LAT_PIX-2:0], group_paint};
  end

  // The entry is read a cycle early and registered, because the blend lanes
  // multiply with its alpha in their first stage.
  paint_state_t op_paint;

  always_ff @(posedge clk) begin
    op_paint <= paint_table[paint_delay[LAT_PIX-2]];
  end

  assign op_state = draw_state_of(op_paint);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
    end else if (clear) begin
      flight <= '0;
    end else begin
      flight <= {flight[LAT_PIX-2:0], group_valid};
    end
  end

  assign idle = !span.valid && !group_valid && flight == '0;

  // ---------------------------------------------------------------- paint entries in use
  always_comb begin
    paint_used = '0;
    if (span.valid) begin
      paint_used[span.paint] = 1'b1;
    end
    if (group_valid) begin
      paint_used[group_paint] = 1'b1;
    end
    for (int d = 0; d < LAT_PIX; d++) begin
      if (flight[d]) begin
        paint_used[paint_delay[d]] = 1'b1;
      end
    end
  end

endmodule
