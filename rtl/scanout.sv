// ============================================================================
// scanout.sv  Line-buffer scanout, pixel FIFO and panel timing
// ============================================================================

module scanout
  import dle_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,
  input  logic                        clk_pix,
  input  logic                        rst_pix_n,
  input  logic                        test_mode,

  input  logic                        display_en,
  input  logic                        engine_reset,
  input  logic                        scanout_reset,
  input  logic                        hsync_pol,
  input  logic                        vsync_pol,
  input  logic [23:0]                 clear_color,
  input  logic [10:0]                 h_total,
  input  logic [10:0]                 hsync_start,
  input  logic [10:0]                 hsync_end,
  input  logic [9:0]                  v_total,
  input  logic [9:0]                  vsync_start,
  input  logic [9:0]                  vsync_end,
  output logic                        display_active,
  output logic                        clear_busy,
  output logic                        underrun_set,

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
  input  logic [1:0][LANES-1:0][31:0] lb_q,

  input  logic                        bist_stop_req,
  output logic                        scanout_idle,

  output logic [5:0]                  lcd_r,
  output logic [5:0]                  lcd_g,
  output logic [5:0]                  lcd_b,
  output logic                        lcd_hsync,
  output logic                        lcd_vsync,
  output logic                        lcd_de
);

  localparam int ENTRY_BITS      = 18 * LANES;
  localparam int FIFO_DEPTH_LOG2 = 2;

  logic                  pix_hold_n;
  logic                  pix_finish;
  logic                  pix_reset_request_n;
  logic                  pix_reset_n;
  logic                  core_run;
  logic                  fifo_wr_rst_n;
  logic                  fifo_wr_en;
  logic [ENTRY_BITS-1:0] fifo_wr_data;
  logic                  fifo_full;
  logic                  fifo_pop;
  logic [ENTRY_BITS-1:0] fifo_data;
  logic                  fifo_empty;
  logic                  pix_running;
  logic                  line_toggle;
  logic [9:0]            line_next;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The pixel side is held while the core side asks for it, and released
  // through its own synchronizer. The tester owns both resets in test mode.
  assign pix_reset_request_n = rst_pix_n & (pix_hold_n | test_mode);
  assign fifo_wr_rst_n       = test_mode ? rst_core_n : core_run;

  dle_reset_sync u_sync_reset_pix (
    .clk       (clk_pix),
    .rst_n     (pix_reset_request_n),
    .test_mode (test_mode),
    .rst_out_n (pix_reset_n)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  scanout_read #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_read (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .display_en     (display_en),
    .engine_reset   (engine_reset),
    .scanout_reset  (scanout_reset),
    .bist_stop_req  (bist_stop_req),
    .clear_color    (clear_color),
    .v_total        (v_total),
    .pix_hold_n     (pix_hold_n),
    .pix_finish     (pix_finish),
    .pix_running    (pix_running),
    .line_toggle    (line_toggle),
    .line_next      (line_next),
    .run            (core_run),
    .fifo_wr_en     (fifo_wr_en),
    .fifo_wr_data   (fifo_wr_data),
    .fifo_full      (fifo_full),
    .display_active (display_active),
    .clear_busy     (clear_busy),
    .underrun_set   (underrun_set),
    .scanout_idle   (scanout_idle),
    .eng_start      (eng_start),
    .eng_line       (eng_line),
    .eng_buf        (eng_buf),
    .eng_abandon    (eng_abandon),
    .eng_busy       (eng_busy),
    .scan_rd_en     (scan_rd_en),
    .scan_rd_addr   (scan_rd_addr),
    .scan_rd_buf    (scan_rd_buf),
    .scan_wr_en     (scan_wr_en),
    .scan_wr_addr   (scan_wr_addr),
    .scan_wr_data   (scan_wr_data),
    .lb_capture_en  (lb_capture_en),
    .lb_q           (lb_q)
  );

  // ==========================================================================
  // Pixel FIFO
  // ==========================================================================

  dle_fifo_async #(
    .WIDTH      (ENTRY_BITS),
    .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) u_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (fifo_wr_rst_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_full),
    .rd_clk   (clk_pix),
    .rd_rst_n (pix_reset_n),
    .rd_en    (fifo_pop),
    .rd_data  (fifo_data),
    .rd_empty (fifo_empty)
  );

  // ==========================================================================
  // Pixel side
  // ==========================================================================

  panel_timing #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_timing (
    .clk           (clk_pix),
    .rst_n         (rst_pix_n),
    .scanout_rst_n (pix_reset_n),
    .finish        (pix_finish),
    .hsync_pol     (hsync_pol),
    .vsync_pol     (vsync_pol),
    .h_total       (h_total),
    .hsync_start   (hsync_start),
    .hsync_end     (hsync_end),
    .v_total       (v_total),
    .vsync_start   (vsync_start),
    .vsync_end     (vsync_end),
    .running       (pix_running),
    .line_toggle   (line_toggle),
    .line_next     (line_next),
    .fifo_empty    (fifo_empty),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .lcd_r         (lcd_r),
    .lcd_g         (lcd_g),
    .lcd_b         (lcd_b),
    .lcd_hsync     (lcd_hsync),
    .lcd_vsync     (lcd_vsync),
    .lcd_de        (lcd_de)
  );

endmodule
