// ============================================================================
// fetch.sv  List fetch, span setup and group issue
// ============================================================================

module fetch
  import dle_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              engine_reset,
  input  logic              bist_stop_req,
  // engine control
  input  logic              eng_start,
  input  logic [8:0]        eng_line,
  input  logic              eng_buf,
  input  logic              eng_abandon,
  output logic              eng_busy,
  output logic              eng_cancel,
  output logic [11:0]       line_cycles,
  output logic              line_cycles_valid,
  // list memory
  input  logic              list_host_next,
  output logic              list_req,
  output logic [9:0]        list_addr,
  input  logic [31:0]       list_rdata,
  // groups to the coverage lanes and the bitmap unit
  input  logic              bmp_host_next,
  output group_t            group,
  output draw_state_t       op_state,
  input  logic [LANES-1:0]  blend_busy
);

  // ==========================================================================
  // Engine control
  // ==========================================================================

  logic        cancel;
  logic        start;
  logic        flush;
  logic        running;
  logic [8:0]  line;
  logic        buf_sel;
  logic [11:0] cycle_count;
  logic        finish;

  assign cancel     = eng_abandon || engine_reset || bist_stop_req;
  assign start      = eng_start && !engine_reset && !bist_stop_req;
  assign flush      = cancel || start;
  assign eng_cancel = cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running           <= 1'b0;
      line              <= '0;
      buf_sel           <= 1'b0;
      cycle_count       <= '0;
      line_cycles       <= '0;
      line_cycles_valid <= 1'b0;
    end else begin
      line_cycles_valid <= 1'b0;
      if (start) begin
        running     <= 1'b1;
        line        <= eng_line;
        buf_sel     <= eng_buf;
        cycle_count <= '0;
      end else if (cancel) begin
        running <= 1'b0;
      end else if (finish) begin
        running           <= 1'b0;
        line_cycles       <= cycle_count == 12'hFFF ? cycle_count : cycle_count + 12'd1;
        line_cycles_valid <= 1'b1;
      end else if (running && cycle_count != 12'hFFF) begin
        cycle_count <= cycle_count + 12'd1;
      end
    end
  end

  assign eng_busy = running || (|blend_busy);

  // ==========================================================================
  // List read
  // ==========================================================================

  // Words in flight and buffered never exceed the buffer depth, so a stalled
  // decoder never loses a word and the read address never has to rewind. A
  // word that arrives at an empty buffer goes straight to the decoder.
  localparam int BUFFER_DEPTH = 4;

  logic        list_end;
  logic [9:0]  next_addr;
  logic        addr_done;
  logic        request;
  logic        req_last;
  logic [1:0]  req_pipe;
  logic [1:0]  last_pipe;
  logic [2:0]  buffer_count;
  logic [3:0]  pending;

  assign pending = 4'(buffer_count) + 4'(list_req) + 4'(req_pipe[0]) + 4'(req_pipe[1]);
  assign request = running && !start && !cancel && !addr_done && !list_end && pending < 4'(BUFFER_DEPTH)
                && !list_host_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_addr <= '0;
      addr_done <= 1'b0;
      list_req  <= 1'b0;
      req_last  <= 1'b0;
      req_pipe  <= '0;
      last_pipe <= '0;
    end else if (flush) begin
      next_addr <= '0;
      addr_done <= 1'b0;
      list_req  <= 1'b0;
      req_last  <= 1'b0;
      req_pipe  <= '0;
      last_pipe <= '0;
    end else begin
      list_req  <= request;
      req_last  <= next_addr == 10'd1023;
      req_pipe  <= {req_pipe[0], list_req};
      last_pipe <= {last_pipe[0], req_last};
      if (request) begin
        next_addr <= next_addr + 10'd1;
        addr_done <= next_addr == 10'd1023;
      end
    end
  end

  always_ff @(posedge clk) begin
    list_addr <= next_addr;
  end

  // ---------------------------------------------------------------- read buffer
  logic [32:0] buffer [BUFFER_DEPTH];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic        arrive;
  logic        bypass;
  logic        store;
  logic        word_valid;
  logic [32:0] word;
  logic        word_take;

  assign arrive     = req_pipe[1];
  assign bypass     = buffer_count == 3'd0;
  assign word_valid = !bypass || arrive;
  assign word       = bypass ? {last_pipe[1], list_rdata} : buffer[read_index];
  assign store      = arrive && !(bypass && word_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index  <= '0;
      read_index   <= '0;
      buffer_count <= '0;
    end else if (flush) begin
      write_index  <= '0;
      read_index   <= '0;
      buffer_count <= '0;
    end else begin
      if (store) begin
        write_index <= write_index + 2'd1;
      end
      if (word_take && !bypass) begin
        read_index <= read_index + 2'd1;
      end
      if (store && !(word_take && !bypass)) begin
        buffer_count <= buffer_count + 3'd1;
      end else if (word_take && !bypass && !store) begin
        buffer_count <= buffer_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      buffer[write_index] <= {last_pipe[1], list_rdata};
    end
  end

  // ==========================================================================
  // Decode, setup and queue
  // ==========================================================================

  logic          prim_valid;
  prim_token_t   prim;
  logic          prim_take;
  paint_state_t  paint;
  logic          paint_load;
  setup_state_t  setup;

  list_decode u_decode (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (flush),
    .start      (start),
    .line       (line),
    .word_valid (word_valid),
    .word       (word[31:0]),
    .word_last  (word[32]),
    .word_take  (word_take),
    .list_end   (list_end),
    .prim_valid (prim_valid),
    .prim       (prim),
    .prim_take  (prim_take),
    .paint      (paint),
    .paint_load (paint_load),
    .setup      (setup)
  );

  logic          queue_full;
  logic          alloc_block;
  span_slot_t    queue_tail;
  logic          alloc;
  logic          fill_valid;
  span_slot_t    fill_slot;
  cov_terms_t    fill_cov;
  logic          fill_empty;
  logic [9:0]    fill_lo;
  logic [9:0]    fill_hi;
  logic          fill_ready;
  span_slot_t    look_slot;
  logic [15:0]   look_xa;
  logic [12:0]   look_band;
  logic          look_empty;
  logic [9:0]    look_lo;
  logic [9:0]    look_hi;
  logic          slope_valid;
  span_slot_t    slope_slot;
  logic [17:0]   slope;
  logic          range_valid;
  span_slot_t    range_slot;
  logic          range_empty;
  logic [9:0]    range_lo;
  logic [9:0]    range_hi;
  logic          setup_busy;

  prim_setup u_setup (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (flush),
    .prim_valid  (prim_valid),
    .prim        (prim),
    .prim_take   (prim_take),
    .setup       (setup),
    .queue_full  (alloc_block),
    .queue_tail  (queue_tail),
    .alloc       (alloc),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_cov    (fill_cov),
    .fill_empty  (fill_empty),
    .fill_lo     (fill_lo),
    .fill_hi     (fill_hi),
    .fill_ready  (fill_ready),
    .look_slot   (look_slot),
    .look_xa     (look_xa),
    .look_band   (look_band),
    .look_empty  (look_empty),
    .look_lo     (look_lo),
    .look_hi     (look_hi),
    .slope_valid (slope_valid),
    .slope_slot  (slope_slot),
    .slope       (slope),
    .range_valid (range_valid),
    .range_slot  (range_slot),
    .range_empty (range_empty),
    .range_lo    (range_lo),
    .range_hi    (range_hi),
    .busy        (setup_busy)
  );

  // ---------------------------------------------------------------- paint table
  // Spans refer to their paint state by a table entry. A primitive whose paint
  // changed since the last one writes the next entry, and waits while a span
  // or a group in flight still refers to that entry.
  paint_state_t      paint_table [PAINTS];
  paint_index_t      paint_index;
  paint_index_t      paint_next;
  logic              paint_stored;
  logic              paint_write;
  paint_index_t      alloc_paint;
  logic [PAINTS-1:0] paint_used;

  assign paint_used  = queue_paint_used | issue_paint_used;
  assign paint_next  = paint_index + 1'b1;
  assign alloc_block = queue_full || (!paint_stored && paint_used[paint_next]);
  assign paint_write = alloc && !paint_stored;
  assign alloc_paint = paint_stored ? paint_index : paint_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paint_index  <= '0;
      paint_stored <= 1'b0;
    end else if (flush) begin
      paint_stored <= 1'b0;
    end else begin
      if (paint_write) begin
        paint_index <= paint_next;
      end
      paint_stored <= (paint_stored || paint_write) && !paint_load;
    end
  end

  always_ff @(posedge clk) begin
    if (paint_write) begin
      paint_table[paint_next] <= paint;
    end
  end

  logic          head_ready;
  span_t         head;
  logic          pop;
  logic          queue_idle;
  logic [PAINTS-1:0] queue_paint_used;

  span_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (flush),
    .alloc       (alloc),
    .alloc_paint (alloc_paint),
    .full        (queue_full),
    .tail        (queue_tail),
    .fill_valid  (fill_valid),
    .fill_slot   (fill_slot),
    .fill_cov    (fill_cov),
    .fill_empty  (fill_empty),
    .fill_lo     (fill_lo),
    .fill_hi     (fill_hi),
    .fill_ready  (fill_ready),
    .look_slot   (look_slot),
    .look_xa     (look_xa),
    .look_band   (look_band),
    .look_empty  (look_empty),
    .look_lo     (look_lo),
    .look_hi     (look_hi),
    .slope_valid (slope_valid),
    .slope_slot  (slope_slot),
    .slope       (slope),
    .range_valid (range_valid),
    .range_slot  (range_slot),
    .range_empty (range_empty),
    .range_lo    (range_lo),
    .range_hi    (range_hi),
    .head_ready  (head_ready),
    .head        (head),
    .pop         (pop),
    .idle        (queue_idle),
    .paint_used  (queue_paint_used)
  );

  // ==========================================================================
  // Issue
  // ==========================================================================

  logic              issue_idle;
  logic [PAINTS-1:0] issue_paint_used;

  issue u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (flush),
    .buf_sel       (buf_sel),
    .head_ready    (head_ready),
    .head          (head),
    .pop           (pop),
    .bmp_host_next (bmp_host_next),
    .group         (group),
    .op_state      (op_state),
    .idle          (issue_idle),
    .paint_table   (paint_table),
    .paint_used    (issue_paint_used)
  );

  assign finish = running && list_end && !setup_busy && queue_idle && issue_idle && blend_busy == '0;

endmodule
