// ============================================================================
// dle_core.sv  Core of the display-list engine
// ============================================================================

module dle_core
  import dle_pkg::*;
(
  input  logic       clk_core,
  input  logic       clk_pix,
  input  logic       spi_sclk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic       spi_cs_n,
  input  logic [3:0] spi_io_in,
  output logic [3:0] spi_io_out,
  output logic [3:0] spi_io_oe,
  output logic       irq,

  output logic [5:0] lcd_r,
  output logic [5:0] lcd_g,
  output logic [5:0] lcd_b,
  output logic       lcd_hsync,
  output logic       lcd_vsync,
  output logic       lcd_de,
  output logic       lcd_pclk
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_pix_tree;
  logic clk_spi;
  logic rst_core_n;
  logic rst_pix_n;
  logic rst_spi_n;
  logic core_ready_spi;

  dle_clock_reset u_clkrst (
    .clk_core       (clk_core),
    .clk_pix_in     (clk_pix),
    .spi_sclk       (spi_sclk),
    .rst_n          (rst_n),
    .spi_cs_n       (spi_cs_n),
    .test_mode      (test_mode),
    .clk_pix        (clk_pix_tree),
    .clk_spi        (clk_spi),
    .rst_core_n     (rst_core_n),
    .rst_pix_n      (rst_pix_n),
    .rst_spi_n      (rst_spi_n),
    .core_ready_spi (core_ready_spi)
  );

  assign lcd_pclk = clk_pix_tree;

  // ==========================================================================
  // Host interface
  // ==========================================================================

  logic        spi_write_en;
  logic [21:0] spi_write_addr;
  logic [31:0] spi_write_data;
  logic        spi_read_req;
  logic [21:0] spi_read_addr;
  logic        spi_read_ready;
  logic [31:0] spi_read_data;

  spi_target u_spi (
    .clk_spi    (clk_spi),
    .rst_spi_n  (rst_spi_n),
    .test_mode  (test_mode),
    .spi_cs_n   (spi_cs_n),
    .spi_io_in  (spi_io_in),
    .spi_io_out (spi_io_out),
    .spi_io_oe  (spi_io_oe),
    .core_ready (core_ready_spi),
    .write_en   (spi_write_en),
    .write_addr (spi_write_addr),
    .write_data (spi_write_data),
    .read_req   (spi_read_req),
    .read_addr  (spi_read_addr),
    .read_ready (spi_read_ready),
    .read_data  (spi_read_data)
  );

  logic        reg_write;
  logic        reg_read;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        host_list_req;
  logic        host_bmp_req;
  logic        host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;
  logic        host_rvalid;
  logic [31:0] host_rdata;
  logic        host_fifo_empty;

  host_bridge u_bridge (
    .clk_spi         (clk_spi),
    .rst_spi_n       (rst_spi_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .spi_write_en    (spi_write_en),
    .spi_write_addr  (spi_write_addr),
    .spi_write_data  (spi_write_data),
    .spi_read_req    (spi_read_req),
    .spi_read_addr   (spi_read_addr),
    .spi_read_ready  (spi_read_ready),
    .spi_read_data   (spi_read_data),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .host_list_req   (host_list_req),
    .host_bmp_req    (host_bmp_req),
    .host_write      (host_write),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_rvalid     (host_rvalid),
    .host_rdata      (host_rdata),
    .host_fifo_empty (host_fifo_empty)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        underrun_set;
  logic        host_err_set;
  logic        bist_busy;
  logic        bist_done;
  logic [10:0] bist_fail;
  logic        clear_busy;
  logic        display_active;
  logic        eng_start;
  logic [8:0]  eng_line;
  logic        eng_buf;
  logic        eng_abandon;
  logic        eng_busy;
  logic [11:0] line_cycles;
  logic        line_cycles_valid;
  logic        display_en;
  logic        engine_reset;
  logic        scanout_reset;
  logic        hsync_pol;
  logic        vsync_pol;
  logic [23:0] clear_color;
  logic [10:0] h_total;
  logic [10:0] hsync_start;
  logic [10:0] hsync_end;
  logic [9:0]  v_total;
  logic [9:0]  vsync_start;
  logic [9:0]  vsync_end;
  logic        bist_start;

  regs u_regs (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .underrun_set      (underrun_set),
    .host_err_set      (host_err_set),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .clear_busy        (clear_busy),
    .display_active    (display_active),
    .eng_start         (eng_start),
    .eng_line          (eng_line),
    .line_cycles       (line_cycles),
    .line_cycles_valid (line_cycles_valid),
    .display_en        (display_en),
    .engine_reset      (engine_reset),
    .scanout_reset     (scanout_reset),
    .hsync_pol         (hsync_pol),
    .vsync_pol         (vsync_pol),
    .clear_color       (clear_color),
    .h_total           (h_total),
    .hsync_start       (hsync_start),
    .hsync_end         (hsync_end),
    .v_total           (v_total),
    .vsync_start       (vsync_start),
    .vsync_end         (vsync_end),
    .bist_start        (bist_start),
    .irq               (irq)
  );

  // ==========================================================================
  // BIST control and clock gates
  // ==========================================================================

  logic       bist_stop_req;
  logic       bist_hold;
  logic       scanout_idle;
  logic       mem_idle;
  logic       bist_active;
  logic       bist_clock_en;
  logic       clk_bist;
  logic [LANES-1:0] clk_lane;
  logic       lb_capture_en;
  logic       lane_clock_en;

  // The capture registers of both buffers sit on the lane clocks, so the
  // scanout's reads keep the lane gates open as well as drawing does.
  assign lane_clock_en = eng_busy | eng_start | engine_reset | lb_capture_en | bist_active;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    dle_clock_gate u_cg_lane (
      .clk         (clk_core),
      .enable      (lane_clock_en),
      .test_enable (test_mode),
      .gclk        (clk_lane[lane])
    );
  end

  dle_clock_gate u_cg_bist (
    .clk         (clk_core),
    .enable      (bist_clock_en),
    .test_enable (test_mode),
    .gclk        (clk_bist)
  );

  // ==========================================================================
  // List and bitmap memories
  // ==========================================================================

  logic         list_host_next;
  logic         list_req;
  logic [9:0]   list_addr;
  logic [31:0]  list_rdata;
  logic         bmp_host_next;
  logic         bmp_req;
  logic [9:0]   bmp_addr0;
  logic [9:0]   bmp_addr1;
  logic [127:0] bmp_rdata;

  logic         list_ram_men;
  logic         list_ram_wen;
  logic         list_ram_ren;
  logic [9:0]   list_ram_addr;
  logic [31:0]  list_ram_din;
  logic [31:0]  list_ram_bm;
  logic [31:0]  list_ram_dout_q;
  logic [1:0]        bmp_ram_men;
  logic [1:0]        bmp_ram_wen;
  logic [1:0]        bmp_ram_ren;
  logic [1:0][9:0]   bmp_ram_addr;
  logic [1:0][63:0]  bmp_ram_din;
  logic [1:0][63:0]  bmp_ram_bm;
  logic [1:0][63:0]  bmp_ram_dout_q;

  mem_arbiter u_memarb (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .host_list_req    (host_list_req),
    .host_bmp_req     (host_bmp_req),
    .host_write       (host_write),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_rvalid      (host_rvalid),
    .host_rdata       (host_rdata),
    .host_err_set     (host_err_set),
    .bist_hold        (bist_hold),
    .mem_idle         (mem_idle),
    .list_host_next   (list_host_next),
    .list_req         (list_req),
    .list_addr        (list_addr),
    .list_rdata       (list_rdata),
    .bmp_host_next    (bmp_host_next),
    .bmp_req          (bmp_req),
    .bmp_addr0        (bmp_addr0),
    .bmp_addr1        (bmp_addr1),
    .bmp_rdata        (bmp_rdata),
    .list_ram_men     (list_ram_men),
    .list_ram_wen     (list_ram_wen),
    .list_ram_ren     (list_ram_ren),
    .list_ram_addr    (list_ram_addr),
    .list_ram_din     (list_ram_din),
    .list_ram_bm      (list_ram_bm),
    .list_ram_dout_q  (list_ram_dout_q),
    .bmp_ram_0_men    (bmp_ram_men[0]),
    .bmp_ram_0_wen    (bmp_ram_wen[0]),
    .bmp_ram_0_ren    (bmp_ram_ren[0]),
    .bmp_ram_0_addr   (bmp_ram_addr[0]),
    .bmp_ram_0_din    (bmp_ram_din[0]),
    .bmp_ram_0_bm     (bmp_ram_bm[0]),
    .bmp_ram_0_dout_q (bmp_ram_dout_q[0]),
    .bmp_ram_1_men    (bmp_ram_men[1]),
    .bmp_ram_1_wen    (bmp_ram_wen[1]),
    .bmp_ram_1_ren    (bmp_ram_ren[1]),
    .bmp_ram_1_addr   (bmp_ram_addr[1]),
    .bmp_ram_1_din    (bmp_ram_din[1]),
    .bmp_ram_1_bm     (bmp_ram_bm[1]),
    .bmp_ram_1_dout_q (bmp_ram_dout_q[1])
  );

  logic              list_bist_clk;
  logic              list_bist_en;
  logic              list_bist_men;
  logic              list_bist_wen;
  logic              list_bist_ren;
  logic [9:0]        list_bist_addr;
  logic [31:0]       list_bist_din;
  logic [31:0]       list_bist_bm;
  logic [1:0]        bmp_bist_clk;
  logic [1:0]        bmp_bist_en;
  logic [1:0]        bmp_bist_men;
  logic [1:0]        bmp_bist_wen;
  logic [1:0]        bmp_bist_ren;
  logic [1:0][9:0]   bmp_bist_addr;
  logic [1:0][63:0]  bmp_bist_din;
  logic [1:0][63:0]  bmp_bist_bm;

  dle_sram_list u_list_ram (
    .clk         (clk_core),
    .men         (list_ram_men),
    .wen         (list_ram_wen),
    .ren         (list_ram_ren),
    .addr        (list_ram_addr),
    .din         (list_ram_din),
    .bm          (list_ram_bm),
    .clk_capture (clk_core),
    .dout_q      (list_ram_dout_q),
    .bist_clk    (list_bist_clk),
    .bist_en     (list_bist_en),
    .bist_men    (list_bist_men),
    .bist_wen    (list_bist_wen),
    .bist_ren    (list_bist_ren),
    .bist_addr   (list_bist_addr),
    .bist_din    (list_bist_din),
    .bist_bm     (list_bist_bm)
  );

  dle_sram_bitmap u_bmp_ram_0 (
    .clk         (clk_core),
    .men         (bmp_ram_men[0]),
    .wen         (bmp_ram_wen[0]),
    .ren         (bmp_ram_ren[0]),
    .addr        (bmp_ram_addr[0]),
    .din         (bmp_ram_din[0]),
    .bm          (bmp_ram_bm[0]),
    .clk_capture (clk_core),
    .dout_q      (bmp_ram_dout_q[0]),
    .bist_clk    (bmp_bist_clk[0]),
    .bist_en     (bmp_bist_en[0]),
    .bist_men    (bmp_bist_men[0]),
    .bist_wen    (bmp_bist_wen[0]),
    .bist_ren    (bmp_bist_ren[0]),
    .bist_addr   (bmp_bist_addr[0]),
    .bist_din    (bmp_bist_din[0]),
    .bist_bm     (bmp_bist_bm[0])
  );

  dle_sram_bitmap u_bmp_ram_1 (
    .clk         (clk_core),
    .men         (bmp_ram_men[1]),
    .wen         (bmp_ram_wen[1]),
    .ren         (bmp_ram_ren[1]),
    .addr        (bmp_ram_addr[1]),
    .din         (bmp_ram_din[1]),
    .bm          (bmp_ram_bm[1]),
    .clk_capture (clk_core),
    .dout_q      (bmp_ram_dout_q[1]),
    .bist_clk    (bmp_bist_clk[1]),
    .bist_en     (bmp_bist_en[1]),
    .bist_men    (bmp_bist_men[1]),
    .bist_wen    (bmp_bist_wen[1]),
    .bist_ren    (bmp_bist_ren[1]),
    .bist_addr   (bmp_bist_addr[1]),
    .bist_din    (bmp_bist_din[1]),
    .bist_bm     (bmp_bist_bm[1])
  );

  // ==========================================================================
  // Render engine
  // ==========================================================================

  group_t                  group;
  draw_state_t             op_state;
  logic                    eng_cancel;
  logic [LANES-1:0]        blend_busy;
  pixel_op_t [LANES-1:0]   pixel_op;
  texel_t [LANES-1:0]      texel;

  fetch u_fetch (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .engine_reset      (engine_reset),
    .bist_stop_req     (bist_stop_req),
    .eng_start         (eng_start),
    .eng_line          (eng_line),
    .eng_buf           (eng_buf),
    .eng_abandon       (eng_abandon),
    .eng_busy          (eng_busy),
    .eng_cancel        (eng_cancel),
    .line_cycles       (line_cycles),
    .line_cycles_valid (line_cycles_valid),
    .list_host_next    (list_host_next),
    .list_req          (list_req),
    .list_addr         (list_addr),
    .list_rdata        (list_rdata),
    .bmp_host_next     (bmp_host_next),
    .group             (group),
    .op_state          (op_state),
    .blend_busy        (blend_busy)
  );

  bitmap_unit u_bitmap (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .cancel          (eng_cancel),
    .group_valid     (group.valid),
    .group_prim      (group.cov.prim),
    .group_lane_mask (group.lane_mask),
    .group_bmp       (group.bmp),
    .group_color     (group.state.color),
    .bmp_req         (bmp_req),
    .bmp_addr0       (bmp_addr0),
    .bmp_addr1       (bmp_addr1),
    .bmp_rdata       (bmp_rdata),
    .texel           (texel)
  );

  logic [LANES-1:0]       eng_rd_en;
  logic [LANES-1:0][7:0]  eng_rd_addr;
  logic [LANES-1:0]       eng_rd_buf;
  logic [LANES-1:0]       eng_wr_en;
  logic [LANES-1:0][7:0]  eng_wr_addr;
  logic [LANES-1:0]       eng_wr_buf;
  logic [LANES-1:0][31:0] eng_wr_data;
  logic [1:0][LANES-1:0][31:0] lb_q;

  // Products common to the four lanes are formed once per group
  cov_share_t share;

  // The shared coverage terms move with the lanes, so they take a lane clock.
  coverage_share u_share (
    .clk   (clk_lane[0]),
    .group (group),
    .share (share)
  );

  // The shared blend state sits on lane 0's clock, which is gated by the same
  // enable as the other lanes, so it holds and moves with every lane.
  blend_share_t blend_shared;
  logic         blend_wr_buf;
  logic [7:0]   blend_wr_addr;

  blend_share u_blend_share (
    .clk     (clk_lane[0]),
    .rst_n   (rst_core_n),
    .op_in   (pixel_op),
    .share   (blend_shared),
    .wr_buf  (blend_wr_buf),
    .wr_addr (blend_wr_addr)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    coverage_lane #(
      .LANE (lane)
    ) u_cov (
      .clk      (clk_lane[lane]),
      .rst_n    (rst_core_n),
      .cancel   (eng_cancel),
      .group    (group),
      .share    (share),
      .op_state (op_state),
      .pixel_op (pixel_op[lane])
    );

    blend_lane #(
      .LANE (lane)
    ) u_blend (
      .clk      (clk_lane[lane]),
      .rst_n    (rst_core_n),
      .cancel   (eng_cancel),
      .op_in    (pixel_op[lane]),
      .texel_in (texel[lane]),
      .share    (blend_shared),
      .rd_en    (eng_rd_en[lane]),
      .rd_addr  (eng_rd_addr[lane]),
      .rd_buf   (eng_rd_buf[lane]),
      .bank_q   ({lb_q[1][lane], lb_q[0][lane]}),
      .wr_en    (eng_wr_en[lane]),
      .wr_data  (eng_wr_data[lane]),
      .busy     (blend_busy[lane])
    );

    assign eng_wr_addr[lane] = blend_wr_addr;
    assign eng_wr_buf[lane]  = blend_wr_buf;
  end

  // ==========================================================================
  // Line buffers
  // ==========================================================================

  logic                   scan_rd_en;
  logic [7:0]             scan_rd_addr;
  logic                   scan_rd_buf;
  logic [1:0][LANES-1:0]  scan_wr_en;
  logic [7:0]             scan_wr_addr;
  logic [31:0]            scan_wr_data;

  logic [2*LANES-1:0]       lb_a_bist_clk;
  logic [2*LANES-1:0]       lb_a_bist_en;
  logic [2*LANES-1:0]       lb_a_bist_men;
  logic [2*LANES-1:0]       lb_a_bist_wen;
  logic [2*LANES-1:0]       lb_a_bist_ren;
  logic [2*LANES-1:0][7:0]  lb_a_bist_addr;
  logic [2*LANES-1:0][31:0] lb_a_bist_din;
  logic [2*LANES-1:0][31:0] lb_a_bist_bm;
  logic [2*LANES-1:0]       lb_b_bist_clk;
  logic [2*LANES-1:0]       lb_b_bist_en;
  logic [2*LANES-1:0]       lb_b_bist_men;
  logic [2*LANES-1:0]       lb_b_bist_wen;
  logic [2*LANES-1:0]       lb_b_bist_ren;
  logic [2*LANES-1:0][7:0]  lb_b_bist_addr;
  logic [2*LANES-1:0][31:0] lb_b_bist_din;
  logic [2*LANES-1:0][31:0] lb_b_bist_bm;
  logic [2*LANES-1:0][31:0] lb_b_dout;

  line_buffer u_linebuf (
    .clk            (clk_core),
    .clk_lane       (clk_lane),
    .eng_rd_en      (eng_rd_en),
    .eng_rd_addr    (eng_rd_addr),
    .eng_rd_buf     (eng_rd_buf),
    .eng_wr_en      (eng_wr_en),
    .eng_wr_addr    (eng_wr_addr),
    .eng_wr_buf     (eng_wr_buf),
    .eng_wr_data    (eng_wr_data),
    .scan_rd_en     (scan_rd_en),
    .scan_rd_addr   (scan_rd_addr),
    .scan_rd_buf    (scan_rd_buf),
    .scan_wr_en     (scan_wr_en),
    .scan_wr_addr   (scan_wr_addr),
    .scan_wr_data   (scan_wr_data),
    .lb_q           (lb_q),
    .lb_a_bist_clk  (lb_a_bist_clk),
    .lb_a_bist_en   (lb_a_bist_en),
    .lb_a_bist_men  (lb_a_bist_men),
    .lb_a_bist_wen  (lb_a_bist_wen),
    .lb_a_bist_ren  (lb_a_bist_ren),
    .lb_a_bist_addr (lb_a_bist_addr),
    .lb_a_bist_din  (lb_a_bist_din),
    .lb_a_bist_bm   (lb_a_bist_bm),
    .lb_b_bist_clk  (lb_b_bist_clk),
    .lb_b_bist_en   (lb_b_bist_en),
    .lb_b_bist_men  (lb_b_bist_men),
    .lb_b_bist_wen  (lb_b_bist_wen),
    .lb_b_bist_ren  (lb_b_bist_ren),
    .lb_b_bist_addr (lb_b_bist_addr),
    .lb_b_bist_din  (lb_b_bist_din),
    .lb_b_bist_bm   (lb_b_bist_bm),
    .lb_b_dout      (lb_b_dout)
  );

  // ==========================================================================
  // Scanout
  // ==========================================================================

  logic [5:0] panel_r;

  scanout u_scanout (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_pix        (clk_pix_tree),
    .rst_pix_n      (rst_pix_n),
    .test_mode      (test_mode),
    .display_en     (display_en),
    .engine_reset   (engine_reset),
    .scanout_reset  (scanout_reset),
    .hsync_pol      (hsync_pol),
    .vsync_pol      (vsync_pol),
    .clear_color    (clear_color),
    .h_total        (h_total),
    .hsync_start    (hsync_start),
    .hsync_end      (hsync_end),
    .v_total        (v_total),
    .vsync_start    (vsync_start),
    .vsync_end      (vsync_end),
    .display_active (display_active),
    .clear_busy     (clear_busy),
    .underrun_set   (underrun_set),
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
    .lb_q           (lb_q),
    .bist_stop_req  (bist_stop_req),
    .scanout_idle   (scanout_idle),
    .lcd_r          (panel_r),
    .lcd_g          (lcd_g),
    .lcd_b          (lcd_b),
    .lcd_hsync      (lcd_hsync),
    .lcd_vsync      (lcd_vsync),
    .lcd_de         (lcd_de)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // The chains end on these muxes. Synthesis sees the scan side tied low;
  // the flow connects the last flop of chain k to scan_out_k.
  logic [3:0] scan_out;

  assign scan_out = 4'b0000;

  for (genvar chain = 0; chain < 4; chain++) begin : g_scan_out
    dle_scan_mux u_scan_mux (
      .data_func (panel_r[chain]),
      .data_scan (scan_out[chain]),
      .test_mode (test_mode),
      .data_out  (lcd_r[chain])
    );
  end

  assign lcd_r[5:4] = panel_r[5:4];

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  mbist u_mbist (
    .clk             (clk_core),
    .clk_bist        (clk_bist),
    .rst_n           (rst_core_n),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_stop_req   (bist_stop_req),
    .bist_hold       (bist_hold),
    .scanout_idle    (scanout_idle),
    .eng_busy        (eng_busy),
    .host_fifo_empty (host_fifo_empty),
    .mem_idle        (mem_idle),
    .bist_active     (bist_active),
    .bist_clock_en   (bist_clock_en),
    .list_bist_clk   (list_bist_clk),
    .list_bist_en    (list_bist_en),
    .list_bist_men   (list_bist_men),
    .list_bist_wen   (list_bist_wen),
    .list_bist_ren   (list_bist_ren),
    .list_bist_addr  (list_bist_addr),
    .list_bist_din   (list_bist_din),
    .list_bist_bm    (list_bist_bm),
    .list_dout_q     (list_ram_dout_q),
    .bmp_bist_clk    (bmp_bist_clk),
    .bmp_bist_en     (bmp_bist_en),
    .bmp_bist_men    (bmp_bist_men),
    .bmp_bist_wen    (bmp_bist_wen),
    .bmp_bist_ren    (bmp_bist_ren),
    .bmp_bist_addr   (bmp_bist_addr),
    .bmp_bist_din    (bmp_bist_din),
    .bmp_bist_bm     (bmp_bist_bm),
    .bmp_dout_q      (bmp_ram_dout_q),
    .lb_a_bist_clk   (lb_a_bist_clk),
    .lb_a_bist_en    (lb_a_bist_en),
    .lb_a_bist_men   (lb_a_bist_men),
    .lb_a_bist_wen   (lb_a_bist_wen),
    .lb_a_bist_ren   (lb_a_bist_ren),
    .lb_a_bist_addr  (lb_a_bist_addr),
    .lb_a_bist_din   (lb_a_bist_din),
    .lb_a_bist_bm    (lb_a_bist_bm),
    .lb_b_bist_clk   (lb_b_bist_clk),
    .lb_b_bist_en    (lb_b_bist_en),
    .lb_b_bist_men   (lb_b_bist_men),
    .lb_b_bist_wen   (lb_b_bist_wen),
    .lb_b_bist_ren   (lb_b_bist_ren),
    .lb_b_bist_addr  (lb_b_bist_addr),
    .lb_b_bist_din   (lb_b_bist_din),
    .lb_b_bist_bm    (lb_b_bist_bm),
    .lb_a_dout_q     (lb_q),
    .lb_b_dout       (lb_b_dout)
  );

endmodule
