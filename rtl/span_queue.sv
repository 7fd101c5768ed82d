// ============================================================================
// span_queue.sv  Spans in list order, completed in place
// ============================================================================

module span_queue
  import dle_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,
  // allocation at the tail
  input  logic          alloc,
  input  paint_index_t  alloc_paint,
  output logic          full,
  output span_slot_t    tail,
  // setup results
  input  logic          fill_valid,
  input  span_slot_t    fill_slot,
  input  cov_terms_t    fill_cov,
  input  logic          fill_empty,
  input  logic [9:0]    fill_lo,
  input  logic [9:0]    fill_hi,
  input  logic          fill_ready,
  // line results
  input  span_slot_t    look_slot,
  output logic [15:0]   look_xa,
  output logic [12:0]   look_band,
  output logic          look_empty,
  output logic [9:0]    look_lo,
  output logic [9:0]    look_hi,
  input  logic          slope_valid,
  input  span_slot_t    slope_slot,
  input  logic [17:0]   slope,
  input  logic          range_valid,
  input  span_slot_t    range_slot,
  input  logic          range_empty,
  input  logic [9:0]    range_lo,
  input  logic [9:0]    range_hi,
  // head
  output logic          head_ready,
  output span_t         head,
  input  logic          pop,
  output logic          idle,
  output logic [PAINTS-1:0] paint_used
);

  // Two entries here and the two spans open in the issue stage hold four
  // spans in all.
  localparam int DEPTH      = SPANS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  function automatic span_slot_t next_index(span_slot_t index);
    return index == span_slot_t'(DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  span_t                 entry [DEPTH];
  logic [DEPTH-1:0]      ready;
  logic [DEPTH-1:0]      occupied;
  logic [DEPTH-1:0]      head_select;
  logic [COUNT_BITS-1:0] count;

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail       <= '0;
      count      <= '0;
    end else if (clear) begin
      tail       <= '0;
      count      <= '0;
    end else begin
      if (alloc) begin
        tail <= next_index(tail);
      end
      if (alloc && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !alloc) begin
        count <= count - 1'b1;
      end
    end
  end

  assign full = count == COUNT_BITS'(DEPTH);
  assign idle = count == '0;

  // ---------------------------------------------------------------- reads
  // The head is read through a one-hot select, which is the issue stage's
  // shortest path into its open spans.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_select <= DEPTH'(1);
    end else if (clear) begin
      head_select <= DEPTH'(1);
    end else if (pop) begin
      head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {$bits(span_t){head_select[i]}});
    end
  end

  assign head_ready = |(occupied & ready & head_select);
  assign look_xa    = entry[look_slot].cov.terms.line.xa;
  assign look_band  = entry[look_slot].cov.terms.line.band;
  assign look_empty = entry[look_slot].empty;
  assign look_lo    = entry[look_slot].x_lo;
  assign look_hi    = entry[look_slot].x_hi;

  // ---------------------------------------------------------------- paint entries in use
  always_comb begin
    paint_used = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (occupied[i]) begin
        paint_used[entry[i].paint] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- entries
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic take_alloc;
    logic take_fill;
    logic take_slope;
    logic take_range;

    assign take_alloc = alloc && tail == span_slot_t'(i);
    assign take_fill  = fill_valid && fill_slot == span_slot_t'(i);
    assign take_slope = slope_valid && slope_slot == span_slot_t'(i);
    assign take_range = range_valid && range_slot == span_slot_t'(i);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        occupied[i] <= 1'b0;
      end else if (clear) begin
        occupied[i] <= 1'b0;
      end else if (take_alloc) begin
        occupied[i] <= 1'b1;
      end else if (pop && head_select[i]) begin
        occupied[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready[i] <= 1'b0;
      end else if (clear || take_alloc) begin
        ready[i] <= 1'b0;
      end else if ((take_fill && fill_ready) || take_range) begin
        ready[i] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (take_alloc) begin
        entry[i].paint <= alloc_paint;
      end
      if (take_fill) begin
        entry[i].cov   <= fill_cov;
        entry[i].empty <= fill_empty;
        entry[i].x_lo  <= fill_lo;
        entry[i].x_hi  <= fill_hi;
      end else begin
        if (take_slope) begin
          entry[i].cov.terms.line.slope <= slope;
        end
        if (take_range) begin
          entry[i].empty <= range_empty;
          entry[i].x_lo  <= range_lo;
          entry[i].x_hi  <= range_hi;
        end
      end
    end
  end

endmodule
