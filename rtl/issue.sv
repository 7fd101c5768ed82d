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

  // Two spans are open at a time, each in a fixed place, and the age flag
  // names the place of the older one. Groups of a span may go out from either
  // end, since the pixels of one primitive are independent. The younger span
  // only issues words that the older one no longer covers, which keeps the
  // order of operations on every pixel.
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

  open_t       place [2];
  logic        age;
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

  // Candidate 2p is the low end of place p and 2p+1 its high end.
  logic            last_valid;
  logic [7:0]      last_word;
  logic [3:0]      last_mask;
  logic            before_valid;
  logic [7:0]      before_word;
  logic [3:0]      before_mask;
  logic [1:0]      older;
  logic [3:0]      offered;
  logic [3:0][7:0] word;
  logic [3:0][3:0] mask;
  logic [3:0]      bitmap;
  logic [3:0]      hazard;
  logic [3:0]      allowed;
  logic [3:0]      ranked;
  logic [3:0]      first;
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

  assign older = age ? 2'b10 : 2'b01;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      offered[2*p]     = place[p].valid
                      && (older[p] || outside(place[1-p].valid, place[1-p].lo, place[1-p].hi, place[p].lo));
      offered[2*p+1]   = place[p].valid && place[p].hi != place[p].lo
                      && (older[p] || outside(place[1-p].valid, place[1-p].lo, place[1-p].hi, place[p].hi));
      word[2*p]        = place[p].lo;
      word[2*p+1]      = place[p].hi;
      mask[2*p]        = low_mask(place[p].lo, place[p].hi, place[p].lo_mask, place[p].hi_mask);
      mask[2*p+1]      = place[p].hi_mask;
      bitmap[2*p]      = place[p].cov.prim == PRIM_BITMAP;
      bitmap[2*p+1]    = place[p].cov.prim == PRIM_BITMAP;
    end

    for (int c = 0; c < 4; c++) begin
      hazard[c]  = conflict(last_valid, last_word, last_mask, word[c], mask[c])
                || conflict(before_valid, before_word, before_mask, word[c], mask[c]);
      allowed[c] = offered[c] && !hazard[c] && !(bitmap[c] && bmp_host_next) && !clear;
    end

    // Older span first, its low end ahead of its high end
    ranked = age ? {allowed[1:0], allowed[3:2]} : allowed;
    first  = ranked & (~ranked + 4'd1);
    pick   = age ? {first[1:0], first[3:2]} : first;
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

  open_t place_next [2];
  open_t place_load [2];
  logic  load_place;
  logic  age_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      place_next[p] = place[p];
      if (pick[2*p]) begin
        place_next[p] = advance_lo(place[p]);
      end
      if (pick[2*p+1]) begin
        place_next[p] = advance_hi(place[p]);
      end
    end
  end

  // The queue head fills a free place, and an empty span is popped and
  // dropped. A span left alone in its place is the older one.
  assign pop        = head_ready && !(place_next[0].valid && place_next[1].valid) && !clear;
  assign load_place = place_next[0].valid;
  assign age_next   = place_next[0].valid && place_next[1].valid ? age : place_next[0].valid == 1'b0 && place_next[1].valid;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      place_load[p] = place_next[p];
      if (load_place == 1'(p) && !place_next[p].valid) begin
        place_load[p]       = loaded;
        place_load[p].valid = pop && loaded.valid;
      end
    end
  end

  logic  place_valid [2];
  open_t place_held  [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid[0] <= 1'b0;
      place_valid[1] <= 1'b0;
      age            <= 1'b0;
    end else if (clear) begin
      place_valid[0] <= 1'b0;
      place_valid[1] <= 1'b0;
      age            <= 1'b0;
    end else begin
      place_valid[0] <= place_load[0].valid;
      place_valid[1] <= place_load[1].valid;
      age            <= age_next;
    end
  end

  always_ff @(posedge clk) begin
    place_held[0] <= place_load[0];
    place_held[1] <= place_load[1];
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      place[p]       = place_held[p];
      place[p].valid = place_valid[p];
    end
  end

  // A lone span is the older one, and a span loaded beside another is the
  // younger.
  age_names_open : assert property (@(posedge clk) disable iff (!rst_n)
                                    (place_valid[0] || place_valid[1]) |-> place_valid[age]);
  age_of_load    : assert property (@(posedge clk) disable iff (!rst_n || clear)
                                    pop && loaded.valid && place_next[~load_place].valid
                                    |=> age != $past(load_place));

  // ==========================================================================
  // Group bus
  // ==========================================================================

  logic         chosen_place;
  logic         chosen_hi;
  cov_terms_t   chosen_cov;
  paint_index_t chosen_paint;
  logic [7:0]   chosen_word;
  logic [15:0]  chosen_offset;
  logic [3:0]   chosen_mask;

  assign chosen_place  = pick[2] || pick[3];
  assign chosen_hi     = pick[1] || pick[3];
  assign chosen_cov    = place[chosen_place].cov;
  assign chosen_paint  = place[chosen_place].paint;
  assign chosen_word   = word[{chosen_place, chosen_hi}];
  assign chosen_mask   = mask[{chosen_place, chosen_hi}];
  assign chosen_offset = chosen_hi ? place[chosen_place].hi_offset : place[chosen_place].lo_offset;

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

  assign idle = !place[0].valid && !place[1].valid && !group_valid && flight == '0;

  // ---------------------------------------------------------------- paint entries in use
  always_comb begin
    paint_used = '0;
    for (int p = 0; p < 2; p++) begin
      if (place[p].valid) begin
        paint_used[place[p].paint] = 1'b1;
      end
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
