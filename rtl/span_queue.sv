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
  input  paint_state_t  alloc_paint,
  output logic          full,
  output logic [2:0]    tail,
  // setup results
  input  logic          fill_valid,
  input  logic [2:0]    fill_slot,
  input  cov_terms_t    fill_cov,
  input  logic          fill_empty,
  input  logic [9:0]    fill_lo,
  input  logic [9:0]    fill_hi,
  input  logic          fill_ready,
  // line results
  input  logic [2:0]    look_slot,
  output logic [15:0]   look_xa,
  output logic [12:0]   look_band,
  output logic          look_empty,
  output logic [9:0]    look_lo,
  output logic [9:0]    look_hi,
  input  logic          slope_valid,
  input  logic [2:0]    slope_slot,
  input  logic [17:0]   slope,
  input  logic          range_valid,
  input  logic [2:0]    range_slot,
  input  logic          range_empty,
  input  logic [9:0]    range_lo,
  input  logic [9:0]    range_hi,
  // head
  output logic          head_ready,
  output span_t         head,
  input  logic          pop,
  output logic          idle
);

  // Six entries here and the two spans open in the issue stage hold eight
  // spans in all.
  localparam int DEPTH = 6;

  function automatic logic [2:0] next_index(logic [2:0] index);
    return index == 3'(DEPTH - 1) ? 3'd0 : index + 3'd1;
  endfunction

  span_t            entry [DEPTH];
  logic [DEPTH-1:0] ready;
  logic [2:0]       head_index;
  logic [3:0]       count;

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index <= '0;
      tail       <= '0;
      count      <= '0;
    end else if (clear) begin
      head_index <= '0;
      tail       <= '0;
      count      <= '0;
    end else begin
      if (alloc) begin
        tail <= next_index(tail);
      end
      if (pop) begin
        head_index <= next_index(head_index);
      end
      if (alloc && !pop) begin
        count <= count + 4'd1;
      end else if (pop && !alloc) begin
        count <= count - 4'd1;
      end
    end
  end

  assign full = count == 4'(DEPTH);
  assign idle = count == 4'd0;

  // ---------------------------------------------------------------- reads
  always_comb begin
    head       = entry[0];
    head_ready = 1'b0;
    look_xa    = entry[0].cov.terms.line.xa;
    look_band  = entry[0].cov.terms.line.band;
    look_empty = entry[0].empty;
    look_lo    = entry[0].x_lo;
    look_hi    = entry[0].x_hi;
    for (int i = 0; i < DEPTH; i++) begin
      if (head_index == 3'(i)) begin
        head       = entry[i];
        head_ready = count != 4'd0 && ready[i];
      end
      if (look_slot == 3'(i)) begin
        look_xa    = entry[i].cov.terms.line.xa;
        look_band  = entry[i].cov.terms.line.band;
        look_empty = entry[i].empty;
        look_lo    = entry[i].x_lo;
        look_hi    = entry[i].x_hi;
      end
    end
  end

  // ---------------------------------------------------------------- entries
  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic take_alloc;
    logic take_fill;
    logic take_slope;
    logic take_range;

    assign take_alloc = alloc && tail == 3'(i);
    assign take_fill  = fill_valid && fill_slot == 3'(i);
    assign take_slope = slope_valid && slope_slot == 3'(i);
    assign take_range = range_valid && range_slot == 3'(i);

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
