// ============================================================================
// panel_timing.sv  Pixel counters, syncs and RGB666 output
// ============================================================================

module panel_timing
  import dle_pkg::*;
#(
  parameter int ENTRY_BITS = 18 * LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scanout_rst_n,
  input  logic                  finish,

  input  logic                  hsync_pol,
  input  logic                  vsync_pol,
  input  logic [10:0]           h_total,
  input  logic [10:0]           hsync_start,
  input  logic [10:0]           hsync_end,
  input  logic [9:0]            v_total,
  input  logic [9:0]            vsync_start,
  input  logic [9:0]            vsync_end,

  output logic                  running,
  output logic                  line_toggle,
  output logic [9:0]            line_next,

  input  logic                  fifo_empty,
  input  logic [ENTRY_BITS-1:0] fifo_data,
  output logic                  fifo_pop,

  output logic [5:0]            lcd_r,
  output logic [5:0]            lcd_g,
  output logic [5:0]            lcd_b,
  output logic                  lcd_hsync,
  output logic                  lcd_vsync,
  output logic                  lcd_de
);

  localparam int LANE_BITS  = $clog2(LANES);
  localparam int TOKEN_LEAD = 8;

  // ==========================================================================
  // Sync polarity
  // ==========================================================================

  logic hsync_high;
  logic vsync_high;

  // CTRL may change while the panel runs, so the two bits are synchronized
  dle_sync #(
    .WIDTH (2)
  ) u_sync_polarity (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({vsync_pol, hsync_pol}),
    .q     ({vsync_high, hsync_high})
  );

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [10:0] h;
  logic [9:0]  v;
  logic        line_end;
  logic [9:0]  v_following;
  logic        finish_seen;
  logic        finished;

  assign line_end    = h == h_total - 11'd1;
  assign v_following = (v == v_total - 10'd1) ? 10'd0 : v + 10'd1;

  dle_sync u_sync_finish (
    .clk   (clk),
    .rst_n (scanout_rst_n),
    .d     (finish),
    .q     (finish_seen)
  );

  // The first cycle out of reset loads v = V_TOTAL-2. The first token then
  // carries V_TOTAL-1 and starts the engine on line 0 a line ahead.
  // A disable takes effect at the end of a line, and the counters then stay
  // stopped until the scanout reset that follows, even if the request is
  // withdrawn first.
  always_ff @(posedge clk or negedge scanout_rst_n) begin
    if (!scanout_rst_n) begin
      running  <= 1'b0;
      finished <= 1'b0;
      h        <= '0;
      v        <= '0;
    end else if (!running && !finished) begin
      running  <= 1'b1;
      v        <= v_total - 10'd2;
    end else if (running && line_end) begin
      running  <= ~finish_seen;
      finished <= finish_seen;
      h        <= '0;
      v        <= v_following;
    end else if (running) begin
      h        <= h + 11'd1;
    end
  end

  // ==========================================================================
  // Line token
  // ==========================================================================

  // The token comes a few clocks before the end of the active line, so that
  // the next line's first word crosses the pixel FIFO within the shortest
  // blank of three clocks. The line's last word has left the buffer by then.
  always_ff @(posedge clk or negedge scanout_rst_n) begin
    if (!scanout_rst_n) begin
      line_toggle <= 1'b0;
      line_next   <= '0;
    end else if (running && h == 11'(ACTIVE_W - TOKEN_LEAD)) begin
      line_toggle <= ~line_toggle;
      line_next   <= v_following;
    end
  end

  // ==========================================================================
  // Pixel FIFO
  // ==========================================================================

  logic [LANE_BITS-1:0] lane;
  logic                 active;
  logic [17:0]          pixel;

  // The head word stays in the FIFO's read register while its four pixels
  // are sent, and is popped with the last of them.
  assign lane     = h[LANE_BITS-1:0];
  assign active   = running & (h < 11'(ACTIVE_W)) & (v < 10'(ACTIVE_H));
  assign fifo_pop = active & (lane == '1) & ~fifo_empty;
  assign pixel    = fifo_data[18*lane +: 18];

  // ==========================================================================
  // Panel outputs
  // ==========================================================================

  logic hsync_on;
  logic vsync_on;

  assign hsync_on = running & (h >= hsync_start) & (h < hsync_end);
  assign vsync_on = running & (v >= vsync_start) & (v < vsync_end);

  // Only the chip reset clears these, so that a scanout reset blanks the
  // panel with the syncs at their programmed inactive level.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lcd_de    <= 1'b0;
      lcd_r     <= '0;
      lcd_g     <= '0;
      lcd_b     <= '0;
      lcd_hsync <= 1'b1;
      lcd_vsync <= 1'b1;
    end else begin
      lcd_de    <= active;
      lcd_r     <= active ? pixel[17:12] : 6'd0;
      lcd_g     <= active ? pixel[11:6]  : 6'd0;
      lcd_b     <= active ? pixel[5:0]   : 6'd0;
      lcd_hsync <= ~(hsync_on ^ hsync_high);
      lcd_vsync <= ~(vsync_on ^ vsync_high);
    end
  end

endmodule
