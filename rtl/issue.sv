// ============================================================================
// issue.sv  Group issue from two open spans with hazard check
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

  // Two spans are open at a time, an older and a younger one. Groups of a span
  // may go out from either end, since the pixels of one primitive are
  // independent. The younger span only issues words that the older one no
  // longer covers, which keeps the order of operations on every pixel.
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

  open_t       older;
  open_t       younger;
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

  localparam int OLDER_LO   = 0;
  localparam int OLDER_HI   = 1;
  localparam int YOUNGER_LO = 2;
  localparam int YOUNGER_HI = 3;

  logic            last_valid;
  logic [7:0]      last_word;
  logic [3:0]      last_mask;
  logic            before_valid;
  logic [7:0]      before_word;
  logic [3:0]      before_mask;
  logic [3:0]      offered;
  logic [3:0][7:0] word;
  logic [3:0][3:0] mask;
  logic [3:0]      bitmap;
  logic [3:0]      hazard;
  logic [3:0]      allowed;
  logic [3:0]      pick;
  logic            issued;

  function automatic logic [3:0] low_mask(logic [7:0] lo, logic [7:0] hi, logic [3:0] lo_mask, logic [3:0] hi_mask);
    return lo == hi ? lo_mask & hi_mask : lo_mask;
  endfunction

  function automatic logic outside(logic valid, logic [7:0] lo, logic [7:0] hi, logic [7:0] value);
    return !valid || value < lo || value > hi;
  endfunction

  // A lane's blend loop needs three cycles between two operations on a word.
  function automatic logic conflict(logic valid, logic [7:0] issued_word, logic [3:0] issued_mask,
                                    logic [7:0] value, logic [3:0] lanes);
    return valid && issued_word == value && (issued_mask & lanes) != 4'd0;
  endfunction

  always_comb begin
    offered[OLDER_LO]   = older.valid;
    offered[OLDER_HI]   = older.valid && older.hi != older.lo;
    offered[YOUNGER_LO] = younger.valid && outside(older.valid, older.lo, older.hi, younger.lo);
    offered[YOUNGER_HI] = younger.valid && younger.hi != younger.lo
                       && outside(older.valid, older.lo, older.hi, younger.hi);

    word[OLDER_LO]      = older.lo;
    word[OLDER_HI]      = older.hi;
    word[YOUNGER_LO]    = younger.lo;
    word[YOUNGER_HI]    = younger.hi;

    mask[OLDER_LO]      = low_mask(older.lo, older.hi, older.lo_mask, older.hi_mask);
    mask[OLDER_HI]      = older.hi_mask;
    mask[YOUNGER_LO]    = low_mask(younger.lo, younger.hi, younger.lo_mask, younger.hi_mask);
    mask[YOUNGER_HI]    = younger.hi_mask;

    bitmap[OLDER_LO]    = older.cov.prim == PRIM_BITMAP;
    bitmap[OLDER_HI]    = older.cov.prim == PRIM_BITMAP;
    bitmap[YOUNGER_LO]  = younger.cov.prim == PRIM_BITMAP;
    bitmap[YOUNGER_HI]  = younger.cov.prim == PRIM_BITMAP;

    for (int c = 0; c < 4; c++) begin
      hazard[c]  = conflict(last_valid, last_word, last_mask, word[c], mask[c])
                || conflict(before_valid, before_word, before_mask, word[c], mask[c]);
      allowed[c] = offered[c] && !hazard[c] && !(bitmap[c] && bmp_host_next) && !clear;
    end

    pick = 4'd0;
    if (allowed[OLDER_LO]) begin
      pick[OLDER_LO] = 1'b1;
    end else if (allowed[OLDER_HI]) begin
      pick[OLDER_HI] = 1'b1;
    end else if (allowed[YOUNGER_LO]) begin
      pick[YOUNGER_LO] = 1'b1;
    end else if (allowed[YOUNGER_HI]) begin
      pick[YOUNGER_HI] = 1'b1;
    end
  end

  assign issued = |pick;

  // ==========================================================================
  // Span updates
  // ==========================================================================

  function automatic open_t advance_lo(open_t span);
    open_t       next;
    logic [16:0] step;
    next           = span;
    step           = 17'd4 << span.cov.terms.bitmap.bpp_log2;
    next.valid     = span.lo != span.hi;
    next.lo        = span.lo + 8'd1;
    next.lo_mask   = 4'b1111;
    next.lo_offset = span.lo_offset + 16'd64;
    if (span.cov.prim == PRIM_BITMAP) begin
      next.cov.terms.bitmap.lo_bit  = span.cov.terms.bitmap.lo_bit + step;
      next.cov.terms.bitmap.lo_word = 11'((span.cov.terms.bitmap.lo_bit + step) >> 6);
    end
    return next;
  endfunction

  function automatic open_t advance_hi(open_t span);
    open_t       next;
    logic [16:0] step;
    next           = span;
    step           = 17'd4 << span.cov.terms.bitmap.bpp_log2;
    next.hi        = span.hi - 8'd1;
    next.hi_mask   = 4'b1111;
    next.hi_offset = span.hi_offset - 16'd64;
    if (span.cov.prim == PRIM_BITMAP) begin
      next.cov.terms.bitmap.hi_bit  = span.cov.terms.bitmap.hi_bit - step;
      next.cov.terms.bitmap.hi_word = 11'((span.cov.terms.bitmap.hi_bit - step) >> 6);
    end
    return next;
  endfunction

  open_t older_next;
  open_t younger_next;
  open_t older_load;
  open_t younger_load;

  always_comb begin
    older_next   = older;
    younger_next = younger;
    if (pick[OLDER_LO]) begin
      older_next = advance_lo(older);
    end
    if (pick[OLDER_HI]) begin
      older_next = advance_hi(older);
    end
    if (pick[YOUNGER_LO]) begin
      younger_next = advance_lo(younger);
    end
    if (pick[YOUNGER_HI]) begin
      younger_next = advance_hi(younger);
    end
  end

  // A finished older span is replaced by the younger one, and the queue head
  // fills whichever place is free. An empty span is popped and dropped.
  assign pop = head_ready && !(older_next.valid && younger_next.valid) && !clear;

  always_comb begin
    if (older_next.valid) begin
      older_load = older_next;
      if (younger_next.valid) begin
        younger_load = younger_next;
      end else begin
        younger_load       = loaded;
        younger_load.valid = pop && loaded.valid;
      end
    end else if (younger_next.valid) begin
      older_load         = younger_next;
      younger_load       = loaded;
      younger_load.valid = pop && loaded.valid;
    end else begin
      older_load         = loaded;
      older_load.valid   = pop && loaded.valid;
      younger_load       = younger_next;
      younger_load.valid = 1'b0;
    end
  end

  logic  older_valid;
  logic  younger_valid;
  open_t older_held;
  open_t younger_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_valid   <= 1'b0;
      younger_valid <= 1'b0;
    end else if (clear) begin
      older_valid   <= 1'b0;
      younger_valid <= 1'b0;
    end else begin
      older_valid   <= older_load.valid;
      younger_valid <= younger_load.valid;
    end
  end

  always_ff @(posedge clk) begin
    older_held   <= older_load;
    younger_held <= younger_load;
  end

  always_comb begin
    older         = older_held;
    older.valid   = older_valid;
    younger       = younger_held;
    younger.valid = younger_valid;
  end

  // ==========================================================================
  // Group bus
  // ==========================================================================

  logic         chosen_younger;
  logic         chosen_hi;
  cov_terms_t   chosen_cov;
  paint_index_t chosen_paint;
  logic [7:0]   chosen_word;
  logic [15:0]  chosen_offset;
  logic [3:0]   chosen_mask;

  assign chosen_younger = pick[YOUNGER_LO] || pick[YOUNGER_HI];
  assign chosen_hi      = pick[OLDER_HI] || pick[YOUNGER_HI];
  assign chosen_cov     = chosen_younger ? younger.cov : older.cov;
  assign chosen_paint   = chosen_younger ? younger.paint : older.paint;

  always_comb begin
    case ({chosen_younger, chosen_hi})
      2'b00: begin
        chosen_word   = older.lo;
        chosen_offset = older.lo_offset;
        chosen_mask   = mask[OLDER_LO];
      end
      2'b01: begin
        chosen_word   = older.hi;
        chosen_offset = older.hi_offset;
        chosen_mask   = mask[OLDER_HI];
      end
      2'b10: begin
        chosen_word   = younger.lo;
        chosen_offset = younger.lo_offset;
        chosen_mask   = mask[YOUNGER_LO];
      end
      default: begin
        chosen_word   = younger.hi;
        chosen_offset = younger.hi_offset;
        chosen_mask   = mask[YOUNGER_HI];
      end
    endcase
  end

  logic         group_valid;
  logic         group_buf;
  logic [7:0]   group_word;
  logic [3:0]   group_mask;
  logic [15:0]  group_offset;
  cov_terms_t   group_cov;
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
    group_bmp.format    <= chosen_cov.terms.bitmap.format;
    group_bmp.bpp_log2  <= chosen_cov.terms.bitmap.bpp_log2;
    group_bmp.lane0_bit <= chosen_hi ? chosen_cov.terms.bitmap.hi_bit : chosen_cov.terms.bitmap.lo_bit;
    group_bmp.word      <= chosen_hi ? chosen_cov.terms.bitmap.hi_word : chosen_cov.terms.bitmap.lo_word;
    group_paint         <= chosen_paint;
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

  assign idle = !older.valid && !younger.valid && !group_valid && flight == '0;

  // ---------------------------------------------------------------- paint entries in use
  always_comb begin
    paint_used = '0;
    if (older.valid) begin
      paint_used[older.paint] = 1'b1;
    end
    if (younger.valid) begin
      paint_used[younger.paint] = 1'b1;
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
