// ============================================================================
// scanout_read.sv  Scanout core side: line handshake, read and clear
// ============================================================================

module scanout_read
  import dle_pkg::*;
#(
  parameter int ENTRY_BITS = 18 * LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        display_en,
  input  logic                        engine_reset,
  input  logic                        scanout_reset,
  input  logic                        bist_stop_req,
  input  logic [23:0]                 clear_color,
  input  logic [9:0]                  v_total,

  output logic                        pix_hold_n,
  output logic                        pix_finish,
  input  logic                        pix_running,
  input  logic                        line_toggle,
  input  logic [9:0]                  line_next,

  output logic                        run,
  output logic                        fifo_wr_en,
  output logic [ENTRY_BITS-1:0]       fifo_wr_data,
  input  logic                        fifo_full,

  output logic                        display_active,
  output logic                        clear_busy,
  output logic                        underrun_set,
  output logic                        scanout_idle,

  output logic                        eng_start,
  output logic [8:0]                  eng_line,
  output logic                        eng_buf,
  output logic                        eng_abandon,
  input  logic                        eng_busy,

  output logic                        scan_rd_en,
  output logic [7:0]                  scan_rd_addr,
  output logic                        scan_rd_buf,
  output logic [1:0][LANES-1:0]       scan_wr_en,
  output logic [7:0]                  scan_wr_addr,
  output logic [31:0]                 scan_wr_data,
  output logic                        lb_capture_en,
  input  logic [1:0][LANES-1:0][31:0] lb_q
);

  localparam logic [7:0] LAST_WORD    = 8'(LINE_WORDS - 1);
  localparam logic [2:0] CLEAR_SETTLE = 3'd4;

  // ==========================================================================
  // Reset and enable handshake
  // ==========================================================================

  typedef enum logic [1:0] {
    SEQ_HOLD    = 2'd0,
    SEQ_RELEASE = 2'd1,
    SEQ_RUN     = 2'd2
  } seq_state_t;

  seq_state_t seq_state;
  logic       halt;
  logic       stop;
  logic       pix_seen_running;
  logic       stopping;

  dle_sync u_sync_running (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pix_running),
    .q     (pix_seen_running)
  );

  // A disable lets the pixel side finish its line, and the core side keeps
  // feeding that line until the pixel side is seen stopped. SCANOUT_RESET
  // and BIST stop both sides at once.
  assign halt     = scanout_reset | bist_stop_req;
  assign stop     = halt | ~display_en | pix_finish;
  assign stopping = (seq_state == SEQ_RUN) & stop & ~pix_finish;

  // The core side runs only after the pixel side has been seen in reset and
  // then out of it. Both FIFO pointers are therefore held at zero together
  // at some instant of every restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state  <= SEQ_HOLD;
      pix_hold_n <= 1'b0;
      pix_finish <= 1'b0;
      run        <= 1'b0;
    end else begin
      case (seq_state)
        SEQ_HOLD: begin
          if (!stop && !pix_seen_running) begin
            seq_state  <= SEQ_RELEASE;
            pix_hold_n <= 1'b1;
          end
        end
        SEQ_RELEASE: begin
          if (stop) begin
            seq_state  <= SEQ_HOLD;
            pix_hold_n <= 1'b0;
          end else if (pix_seen_running) begin
            seq_state  <= SEQ_RUN;
            run        <= 1'b1;
          end
        end
        default: begin
          if (halt || (pix_finish && !pix_seen_running)) begin
            seq_state  <= SEQ_HOLD;
            pix_hold_n <= 1'b0;
            pix_finish <= 1'b0;
            run        <= 1'b0;
          end else if (!display_en) begin
            pix_finish <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanout_idle <= 1'b0;
    end else begin
      scanout_idle <= (seq_state == SEQ_HOLD) & ~pix_seen_running;
    end
  end

  assign display_active = pix_seen_running;

  // ==========================================================================
  // Line token
  // ==========================================================================

  logic       token_sync;
  logic       token_seen;
  logic       token_event;
  logic       token_next;
  logic       token_take;
  logic [9:0] next_line;

  dle_sync u_sync_token (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_toggle),
    .q     (token_sync)
  );

  assign token_next = token_sync ^ token_seen;

  // No token is taken once the scanout stops, so a disable starts no line
  // and raises no UNDERRUN while the pixel side finishes its own.
  assign token_take = token_next & ~stop;

  // line_next is held for a whole line, so it is safe to take on the edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_seen  <= 1'b0;
      token_event <= 1'b0;
      next_line   <= '0;
    end else if (!run) begin
      token_seen  <= 1'b0;
      token_event <= 1'b0;
    end else begin
      token_seen  <= token_sync;
      token_event <= token_take;
      if (token_take) begin
        next_line <= line_next;
      end
    end
  end

  // ==========================================================================
  // Swap, underrun and engine start
  // ==========================================================================

  logic       display_buf;
  logic       render_valid;
  logic       start_pending;
  logic [8:0] start_line;
  logic [1:0] start_shadow;
  logic       start_allowed;
  logic       start_go;
  logic       start_held;
  logic       line_shown;
  logic [9:0] line_after;
  logic       render_next;
  logic       engine_owes;
  logic       render_lost;
  logic       underrun;
  logic [1:0] clear_pending;
  logic [1:0] clear_mask;
  logic [1:0] buffer_write;

  assign line_shown  = next_line < 10'(ACTIVE_H);
  assign line_after  = (next_line == v_total - 10'd1) ? 10'd0 : next_line + 10'd1;
  assign render_next = line_after < 10'(ACTIVE_H);

  // eng_busy may lag a start by a cycle or two, so a fresh start counts too
  assign engine_owes = eng_busy | start_pending | (|start_shadow);
  assign underrun    = run & token_event & render_valid & (engine_owes | render_lost);

  assign start_allowed = ~clear_pending[~display_buf] & ~clear_mask[~display_buf];

  // A start waits while the engine is held in reset, which would drop it,
  // and goes out in the cycle after the bit clears. It never goes out as the
  // scanout stops, since the engine takes a start ahead of the abandon, nor
  // in the cycle before a token, which would not count it as owed.
  assign start_go = start_pending & start_allowed & ~engine_reset & ~stop & ~token_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      display_buf   <= 1'b0;
      render_valid  <= 1'b0;
      start_pending <= 1'b0;
      start_line    <= '0;
      start_shadow  <= '0;
      eng_start     <= 1'b0;
      eng_line      <= '0;
      eng_buf       <= 1'b0;
      eng_abandon   <= 1'b0;
      underrun_set  <= 1'b0;
    end else begin
      eng_abandon  <= stopping | underrun;
      underrun_set <= underrun & ~render_lost & ~start_held & ~engine_reset & ~bist_stop_req;
      start_shadow <= {start_shadow[0], eng_start};
      eng_start    <= 1'b0;

      if (!run) begin
        display_buf   <= 1'b0;
        render_valid  <= 1'b0;
        start_pending <= 1'b0;
      end else if (token_event) begin
        display_buf   <= ~display_buf;
        render_valid  <= render_next;
        start_pending <= render_next;
        start_line    <= line_after[8:0];
      end else if (start_go) begin
        start_pending <= 1'b0;
        eng_start     <= 1'b1;
        eng_line      <= start_line;
        eng_buf       <= ~display_buf;
      end
    end
  end

  // An engine reset after the start leaves the line unfinished and the
  // engine idle, so the line is remembered as lost until its token, which
  // shows and clears it like an underrun without raising UNDERRUN. A reset
  // while the start still waits loses nothing, but the late start is
  // remembered, so that a line that then misses its token raises no UNDERRUN.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      render_lost <= 1'b0;
    end else if (!run || token_event) begin
      render_lost <= 1'b0;
    end else if (engine_reset && engine_owes && !start_pending) begin
      render_lost <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_held <= 1'b0;
    end else if (!run || token_event) begin
      start_held <= 1'b0;
    end else if (engine_reset && start_pending) begin
      start_held <= 1'b1;
    end
  end

  // ==========================================================================
  // Display buffer read
  // ==========================================================================

  logic sending;
  logic send_read;
  logic issue;
  logic s1_valid;
  logic s2_valid;
  logic s2_read;
  logic s3_valid;
  logic s3_read;

  // One word in flight at a time keeps wr_full exact, and at four cycles a
  // word the read still runs three times the pixel rate.
  assign issue = run & ~token_event & sending & ~fifo_full & ~(s1_valid | s2_valid | s3_valid);

  // The read address is the word counter itself. It moves on after stage 2
  // has taken it for the clear, and the buffer is the display buffer, since
  // the token comes long after the last word of a line has been read.
  assign scan_rd_buf = display_buf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending      <= 1'b0;
      send_read    <= 1'b0;
      s1_valid     <= 1'b0;
      scan_rd_en   <= 1'b0;
      scan_rd_addr <= '0;
      s2_valid     <= 1'b0;
      s2_read      <= 1'b0;
      s3_valid     <= 1'b0;
      s3_read      <= 1'b0;
    end else if (!run) begin
      sending      <= 1'b0;
      s1_valid     <= 1'b0;
      scan_rd_en   <= 1'b0;
      s2_valid     <= 1'b0;
      s2_read      <= 1'b0;
      s3_valid     <= 1'b0;
      s3_read      <= 1'b0;
    end else begin
      if (token_event) begin
        sending      <= line_shown;
        send_read    <= render_valid & ~engine_owes & ~render_lost;
        scan_rd_addr <= '0;
      end else begin
        if (issue && scan_rd_addr == LAST_WORD) begin
          sending <= 1'b0;
        end
        if (s2_valid) begin
          scan_rd_addr <= scan_rd_addr + 8'd1;
        end
      end

      s1_valid   <= issue;
      scan_rd_en <= issue & send_read;

      s2_valid   <= s1_valid;
      s2_read    <= scan_rd_en;

      s3_valid   <= s2_valid;
      s3_read    <= s2_read;
    end
  end

  // Background of the line period
  // CLEAR_COLOR is taken at each token, and follows the register while the
  // scanout is stopped, so that one value serves every clear and every
  // underrun word of a period.
  logic [23:0] line_color;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_color <= '0;
    end else if (!run || token_event) begin
      line_color <= clear_color;
    end
  end

  // The FIFO takes the word straight from the capture registers in stage 3.
  logic [ENTRY_BITS-1:0] read_word;
  logic [ENTRY_BITS-1:0] clear_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_word[18*lane +: 18]  = {lb_q[display_buf][lane][23:18], lb_q[display_buf][lane][15:10], lb_q[display_buf][lane][7:2]};
      clear_word[18*lane +: 18] = {line_color[23:18], line_color[15:10], line_color[7:2]};
    end
  end

  assign fifo_wr_en   = s3_valid;
  assign fifo_wr_data = s3_read ? read_word : clear_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_capture_en <= 1'b0;
    end else begin
      lb_capture_en <= run & ((sending & send_read) | scan_rd_en | s2_read);
    end
  end

  // ==========================================================================
  // Clear writes
  // ==========================================================================

  logic [7:0] clear_addr;
  logic [2:0] clear_wait;
  logic       read_clear;

  // Each word read is cleared two cycles later, after its capture, and that
  // write takes port B ahead of a clear-only pass.
  assign read_clear = s2_valid & s2_read;

  // An abandoned buffer waits a few cycles so that the engine's last write,
  // issued before its cancel took effect, lands ahead of the pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 2'b11;
      clear_mask    <= 2'b00;
      clear_addr    <= '0;
      clear_wait    <= '0;
    end else if (!run) begin
      clear_pending <= 2'b11;
      clear_mask    <= 2'b00;
      clear_addr    <= '0;
      clear_wait    <= '0;
    end else begin
      if (clear_wait != 3'd0) begin
        clear_wait <= clear_wait - 3'd1;
      end

      if (clear_mask != 2'b00) begin
        if (!read_clear) begin
          clear_addr <= clear_addr + 8'd1;
          if (clear_addr == LAST_WORD) begin
            clear_addr <= '0;
            clear_mask <= 2'b00;
          end
        end
      end else if (clear_pending != 2'b00 && clear_wait == 3'd0) begin
        clear_mask    <= clear_pending;
        clear_pending <= 2'b00;
      end

      if (underrun) begin
        clear_pending[~display_buf] <= 1'b1;
        clear_wait                  <= CLEAR_SETTLE;
      end
    end
  end

  // Every bank of a buffer is written together, so one enable per buffer is
  // registered and fanned out to its lanes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      scan_wr_addr <= '0;
    end else if (!run) begin
      buffer_write <= '0;
    end else if (read_clear) begin
      buffer_write[display_buf]  <= 1'b1;
      buffer_write[~display_buf] <= 1'b0;
      scan_wr_addr               <= scan_rd_addr;
    end else if (clear_mask != 2'b00) begin
      buffer_write <= clear_mask;
      scan_wr_addr <= clear_addr;
    end else begin
      buffer_write <= '0;
    end
  end

  assign scan_wr_en[0] = {LANES{buffer_write[0]}};
  assign scan_wr_en[1] = {LANES{buffer_write[1]}};

  assign scan_wr_data = {8'h00, line_color};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
    end else begin
      clear_busy <= run & ((clear_pending != 2'b00) | (clear_mask != 2'b00));
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  token_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    token_event |-> !(s1_valid || s2_valid || s3_valid));

endmodule
