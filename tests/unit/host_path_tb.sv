// ============================================================================
// host_path_tb.sv  Unit bench for the SPI host path
// ============================================================================

`timescale 1ns/1ps

module host_path_tb;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  localparam real CORE_HALF = 4.854;
  localparam real SPI_HALF  = 16.667;
  localparam real WATCHDOG  = 2.0e6;

  logic clk_core_pad = 1'b0;
  logic core_run     = 1'b1;
  logic sclk         = 1'b0;
  logic cs_n;
  logic rst_n;
  logic test_mode    = 1'b0;

  int unsigned seed;
  int          errors;
  int          checks;

  // The core clock stops low, so a held core sees no edge at all.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #($urandom_range(0, 9708) * 0.001);
    forever begin
      #(CORE_HALF);
      clk_core_pad = core_run ? ~clk_core_pad : 1'b0;
    end
  end

  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk_spi;
  logic        clk_core;
  logic        rst_core_n;
  logic        rst_spi_n;
  logic        core_ready_spi;

  assign clk_core = clk_core_pad;

  dle_clock_reset u_clkrst (
    .clk_core       (clk_core_pad),
    .clk_pix_in     (1'b0),
    .spi_sclk       (sclk),
    .rst_n          (rst_n),
    .spi_cs_n       (cs_n),
    .test_mode      (test_mode),
    .clk_pix        (),
    .clk_spi        (clk_spi),
    .rst_core_n     (rst_core_n),
    .rst_pix_n      (),
    .rst_spi_n      (rst_spi_n),
    .core_ready_spi (core_ready_spi)
  );

  // ---------------------------------------------------------------- SPI pins
  logic [3:0] host_io;
  logic       host_drive;
  logic [3:0] spi_io_in;
  logic [3:0] spi_io_out;
  logic [3:0] spi_io_oe;

  assign spi_io_in = host_drive ? host_io : ((spi_io_oe != 4'd0) ? spi_io_out : 4'd0);

  // ---------------------------------------------------------------- SPI target
  logic        write_en;
  logic [21:0] write_addr;
  logic [31:0] write_data;
  logic        read_req;
  logic [21:0] read_addr;
  logic        read_ready;
  logic [31:0] read_data;

  spi_target u_spi (
    .clk_spi    (clk_spi),
    .rst_spi_n  (rst_spi_n),
    .test_mode  (test_mode),
    .spi_cs_n   (cs_n),
    .spi_io_in  (spi_io_in),
    .spi_io_out (spi_io_out),
    .spi_io_oe  (spi_io_oe),
    .core_ready (core_ready_spi),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_req   (read_req),
    .read_addr  (read_addr),
    .read_ready (read_ready),
    .read_data  (read_data)
  );

  // ---------------------------------------------------------------- bridge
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
    .spi_write_en    (write_en),
    .spi_write_addr  (write_addr),
    .spi_write_data  (write_data),
    .spi_read_req    (read_req),
    .spi_read_addr   (read_addr),
    .spi_read_ready  (read_ready),
    .spi_read_data   (read_data),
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

  // ---------------------------------------------------------------- registers
  logic        underrun_set      = 1'b0;
  logic        bist_busy         = 1'b0;
  logic        bist_done         = 1'b0;
  logic [10:0] bist_fail         = 11'd0;
  logic        clear_busy        = 1'b0;
  logic        display_active    = 1'b0;
  logic        eng_start         = 1'b0;
  logic [8:0]  eng_line          = 9'd0;
  logic [11:0] line_cycles       = 12'd0;
  logic        line_cycles_valid = 1'b0;
  logic        host_err_set;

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
  logic        irq;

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

  // ---------------------------------------------------------------- arbiter and memories
  logic         bist_hold = 1'b0;
  logic         mem_idle;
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
  logic         bmp_ram_men  [2];
  logic         bmp_ram_wen  [2];
  logic         bmp_ram_ren  [2];
  logic [9:0]   bmp_ram_addr [2];
  logic [63:0]  bmp_ram_din  [2];
  logic [63:0]  bmp_ram_bm   [2];
  logic [63:0]  bmp_ram_dout_q [2];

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
    .bist_clk    (1'b0),
    .bist_en     (1'b0),
    .bist_men    (1'b0),
    .bist_wen    (1'b0),
    .bist_ren    (1'b0),
    .bist_addr   (10'd0),
    .bist_din    (32'd0),
    .bist_bm     (32'd0)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bmp
    dle_sram_bitmap u_bmp_ram (
      .clk         (clk_core),
      .men         (bmp_ram_men[bank]),
      .wen         (bmp_ram_wen[bank]),
      .ren         (bmp_ram_ren[bank]),
      .addr        (bmp_ram_addr[bank]),
      .din         (bmp_ram_din[bank]),
      .bm          (bmp_ram_bm[bank]),
      .clk_capture (clk_core),
      .dout_q      (bmp_ram_dout_q[bank]),
      .bist_clk    (1'b0),
      .bist_en     (1'b0),
      .bist_men    (1'b0),
      .bist_wen    (1'b0),
      .bist_ren    (1'b0),
      .bist_addr   (10'd0),
      .bist_din    (64'd0),
      .bist_bm     (64'd0)
    );
  end

  // ==========================================================================
  // Check tasks
  // ==========================================================================

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR %0t %s", $time, what);
    end
  endtask

  task automatic check_word(input logic [31:0] seen, input logic [31:0] expected, input string what);
    check(seen === expected, $sformatf("%s: read %08h, expected %08h", what, seen, expected));
  endtask

  // ==========================================================================
  // Engine stand-in and memory shadows
  // ==========================================================================

  // The engine reads at random in every cycle that the arbiter has not
  // announced for the host, and each word is checked against a shadow kept
  // from the macro pins.
  logic        engine_on = 1'b0;
  logic [31:0] list_shadow [1024];
  bit          list_known  [1024];
  logic [63:0] bmp_shadow  [2][1024];
  bit          bmp_known   [2][1024];

  logic         list_pipe_valid [2];
  logic [31:0]  list_pipe_data  [2];
  bit           list_pipe_known [2];
  logic         bmp_pipe_valid  [2];
  logic [127:0] bmp_pipe_data   [2];
  bit           bmp_pipe_known  [2];
  int           engine_reads;

  initial begin
    list_req  = 1'b0;
    bmp_req   = 1'b0;
    list_addr = 10'd0;
    bmp_addr0 = 10'd0;
    bmp_addr1 = 10'd0;
    engine_reads = 0;
    for (int i = 0; i < 2; i++) begin
      list_pipe_valid[i] = 1'b0;
      bmp_pipe_valid[i]  = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    list_req  <= engine_on & ~list_host_next & ($urandom_range(0, 1) == 1);
    list_addr <= 10'($urandom_range(0, 1023));
    bmp_req   <= engine_on & ~bmp_host_next & ($urandom_range(0, 1) == 1);
    bmp_addr0 <= 10'($urandom_range(0, 1023));
    bmp_addr1 <= 10'($urandom_range(0, 1023));
  end

  always @(posedge clk_core) begin
    if (list_pipe_valid[1] && list_pipe_known[1]) begin
      engine_reads++;
      check_word(list_rdata, list_pipe_data[1], "engine list read");
    end
    if (bmp_pipe_valid[1] && bmp_pipe_known[1]) begin
      engine_reads++;
      check(bmp_rdata === bmp_pipe_data[1], $sformatf("engine bitmap read %032h, expected %032h", bmp_rdata, bmp_pipe_data[1]));
    end
    list_pipe_valid[1] = list_pipe_valid[0];
    list_pipe_data[1]  = list_pipe_data[0];
    list_pipe_known[1] = list_pipe_known[0];
    bmp_pipe_valid[1]  = bmp_pipe_valid[0];
    bmp_pipe_data[1]   = bmp_pipe_data[0];
    bmp_pipe_known[1]  = bmp_pipe_known[0];

    list_pipe_valid[0] = list_req;
    list_pipe_data[0]  = list_shadow[list_addr];
    list_pipe_known[0] = list_known[list_addr];
    bmp_pipe_valid[0]  = bmp_req;
    bmp_pipe_data[0]   = {bmp_shadow[1][bmp_addr1], bmp_shadow[0][bmp_addr0]};
    bmp_pipe_known[0]  = bmp_known[1][bmp_addr1] && bmp_known[0][bmp_addr0];

    if (list_req) begin
      check(list_ram_men && list_ram_ren && !list_ram_wen && (list_ram_addr == list_addr), "engine list read not at the macro");
    end
    if (bmp_req) begin
      check(bmp_ram_men[0] && bmp_ram_men[1] && (bmp_ram_addr[0] == bmp_addr0) && (bmp_ram_addr[1] == bmp_addr1), "engine bitmap read not at the macros");
    end

    if (list_ram_men && list_ram_wen) begin
      list_shadow[list_ram_addr] = (list_shadow[list_ram_addr] & ~list_ram_bm) | (list_ram_din & list_ram_bm);
      list_known[list_ram_addr]  = 1'b1;
    end
    for (int bank = 0; bank < 2; bank++) begin
      if (bmp_ram_men[bank] && bmp_ram_wen[bank]) begin
        bmp_shadow[bank][bmp_ram_addr[bank]] = (bmp_shadow[bank][bmp_ram_addr[bank]] & ~bmp_ram_bm[bank]) | (bmp_ram_din[bank] & bmp_ram_bm[bank]);
        if (bmp_ram_bm[bank] == 64'hFFFF_FFFF_FFFF_FFFF) begin
          bmp_known[bank][bmp_ram_addr[bank]] = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Core-side monitors
  // ==========================================================================

  int commits;
  int register_reads;
  int list_writes;

  initial begin
    commits        = 0;
    register_reads = 0;
    list_writes    = 0;
  end

  // order of host accesses to one watched list word
  logic [9:0] watch_addr  = 10'd0;
  realtime    watch_write = 0;
  realtime    watch_read  = 0;

  always @(posedge clk_core) begin
    if (host_list_req && host_addr[9:0] == watch_addr) begin
      if (host_write) begin
        watch_write = $realtime;
      end else begin
        watch_read = $realtime;
      end
    end
  end

  always @(posedge clk_core) begin
    if (reg_write || ((host_list_req || host_bmp_req) && host_write)) begin
      commits++;
    end
    if (reg_read) begin
      register_reads++;
    end
    if (list_ram_men && list_ram_wen) begin
      list_writes++;
    end
  end

  // The held read word moves at most once for each request, so the SPI side
  // never loads a word that is still on its way from the core. The word is
  // watched for changes, not at clock edges, because the core clock can stop
  // just after an answer while the SPI side makes its next request.
  int          read_requests;
  int          answered_request;
  logic [31:0] held_word;

  initial begin
    read_requests    = 0;
    answered_request = -1;
  end

  always @(posedge clk_spi) begin
    if (read_req) begin
      read_requests++;
    end
  end

  always @(read_data or rst_core_n) begin
    if (!rst_core_n) begin
      answered_request = -1;
    end else if (read_data !== held_word) begin
      check(answered_request != read_requests, "read word moved twice for one request");
      answered_request = read_requests;
    end
    held_word = read_data;
  end

  // any output enable, header and dummy cycles included
  bit oe_seen = 1'b0;

  always @(spi_io_oe) begin
    if (spi_io_oe != 4'd0) begin
      oe_seen = 1'b1;
    end
  end

  // the host and the chip never drive spi_io together
  always @(posedge sclk or negedge sclk) begin
    if (host_drive && (spi_io_oe != 4'd0)) begin
      check(1'b0, "spi_io driven from both sides");
    end
  end

  // ==========================================================================
  // Quad-SPI host
  // ==========================================================================

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h0B;

  localparam real CS_HIGH_MIN = 33.3;
  localparam real CS_LEAD_MIN = 20.3;

  logic [31:0] tx_words [64];
  logic [31:0] rx_words [64];
  bit          oe_early;
  bit          oe_late;
  bit          oe_any;

  // A test that times its transfers itself sets own_timing, so a transfer
  // returns as soon as chip select rises, and start_at sets the time from
  // the fall of chip select to edge 1 of the next one.
  bit          own_timing   = 1'b0;
  real         start_lead   = 0.0;
  realtime     cs_rise_time = 0.0;

  // One SCLK period: data changes while the clock is low, the chip samples
  // on the rising edge, and the host samples just before that edge. After
  // the edge, cs_late raises chip select and reset_release raises rst_n.
  task automatic spi_cycle(input logic [3:0] nibble, input logic drive, input bit cs_late, output logic [3:0] seen, output bit seen_oe, input bit reset_release = 1'b0);
    host_io    = nibble;
    host_drive = drive;
    #(SPI_HALF - 1.0);
    seen    = spi_io_in;
    seen_oe = (spi_io_oe != 4'd0);
    #(1.0);
    sclk = 1'b1;
    if (cs_late) begin
      #(0.5);
      cs_n         = 1'b1;
      cs_rise_time = $realtime;
      host_drive   = 1'b0;
      #(SPI_HALF - 0.5);
    end else if (reset_release) begin
      #(1.0);
      rst_n   = 1'b1;
      commits = 0;
      #(SPI_HALF - 1.0);
    end else begin
      #(SPI_HALF);
    end
    sclk = 1'b0;
  endtask

  task automatic spi_gap();
    #(34.0 + $urandom_range(0, 200000) * 0.001);
  endtask

  // quick_start skips the idle gap and gives chip select its minimum setup
  bit quick_start = 1'b0;

  task automatic spi_idle();
    if (!own_timing) begin
      spi_gap();
    end
  endtask

  task automatic start_at(input realtime edge_one, input real lead);
    realtime fall;
    fall = edge_one - lead;
    check(fall >= $realtime, $sformatf("transfer start %0.3f ns already passed", fall));
    if (fall > $realtime) begin
      #(fall - $realtime);
    end
    start_lead = lead;
  endtask

  task automatic spi_start();
    if (start_lead > 0.0) begin
      cs_n = 1'b0;
      #(start_lead - SPI_HALF);
      start_lead = 0.0;
    end else if (quick_start) begin
      cs_n = 1'b0;
      #(4.0);
    end else begin
      spi_gap();
      cs_n = 1'b0;
      #(5.0 + $urandom_range(0, 10000) * 0.001);
    end
  endtask

  task automatic spi_stop();
    #(3.0);
    host_drive   = 1'b0;
    cs_n         = 1'b1;
    cs_rise_time = $realtime;
    spi_idle();
  endtask

  task automatic spi_header(input logic [7:0] command, input logic [23:0] addr, input bit cs_late_at_end);
    logic [31:0] header;
    logic [3:0]  seen;
    bit          seen_oe;
    header = {command, addr};
    for (int i = 0; i < 8; i++) begin
      spi_cycle(header[31 - 4*i -: 4], 1'b1, cs_late_at_end && (i == 7), seen, seen_oe);
      if (seen_oe) begin
        oe_early = 1'b1;
      end
    end
  endtask

  // cs_late raises spi_cs_n 0.5 ns after the last rising edge
  task automatic spi_write(input logic [23:0] addr, input int count, input bit cs_late);
    logic [3:0] seen;
    bit         seen_oe;
    spi_start();
    spi_header(CMD_WRITE, addr, 1'b0);
    for (int w = 0; w < count; w++) begin
      for (int n = 0; n < 8; n++) begin
        spi_cycle(tx_words[w][31 - 4*n -: 4], 1'b1, cs_late && (w == count - 1) && (n == 7), seen, seen_oe);
      end
    end
    if (cs_late) begin
      spi_idle();
    end else begin
      spi_stop();
    end
  endtask

  task automatic spi_read(input logic [23:0] addr, input int count, input bit cs_late);
    logic [3:0] seen;
    bit         seen_oe;
    oe_early = 1'b0;
    oe_late  = 1'b1;
    oe_any   = 1'b0;
    spi_start();
    spi_header(CMD_READ, addr, 1'b0);
    for (int d = 0; d < 8; d++) begin
      spi_cycle(4'd0, 1'b0, 1'b0, seen, seen_oe);
      if (seen_oe) begin
        oe_early = 1'b1;
      end
    end
    for (int w = 0; w < count; w++) begin
      for (int n = 0; n < 8; n++) begin
        spi_cycle(4'd0, 1'b0, cs_late && (w == count - 1) && (n == 7), seen, seen_oe);
        rx_words[w][31 - 4*n -: 4] = seen;
        if (!seen_oe) begin
          oe_late = 1'b0;
        end
        if (seen_oe) begin
          oe_any = 1'b1;
        end
      end
    end
    if (cs_late) begin
      spi_idle();
    end else begin
      spi_stop();
    end
  endtask

  task automatic write_word(input logic [23:0] addr, input logic [31:0] value);
    tx_words[0] = value;
    spi_write(addr, 1, 1'b0);
  endtask

  task automatic read_word(input logic [23:0] addr, output logic [31:0] value);
    spi_read(addr, 1, 1'b0);
    check(!oe_early && oe_late, $sformatf("output enable timing, read at %06h", addr));
    value = rx_words[0];
  endtask

  task automatic expect_word(input logic [23:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_word(addr, value);
    check_word(value, expected, what);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core_pad);
    end
  endtask

  task automatic pin_reset();
    rst_n = 1'b0;
    #(300.0 + $urandom_range(0, 30000) * 0.001);
    rst_n = 1'b1;
    #(100.0);
  endtask

  // ==========================================================================
  // Address map
  // ==========================================================================

  localparam logic [23:0] LIST_BASE        = 24'h000000;
  localparam logic [23:0] BMP_BASE         = 24'h010000;
  localparam logic [23:0] REG_BASE         = 24'h020000;
  localparam logic [23:0] REG_ID           = REG_BASE + 24'h00;
  localparam logic [23:0] REG_CTRL         = REG_BASE + 24'h04;
  localparam logic [23:0] REG_STATUS       = REG_BASE + 24'h08;
  localparam logic [23:0] REG_IRQ_ENABLE   = REG_BASE + 24'h0C;
  localparam logic [23:0] REG_CLEAR_COLOR  = REG_BASE + 24'h10;
  localparam logic [23:0] REG_BIST_CTRL    = REG_BASE + 24'h14;
  localparam logic [23:0] REG_LINE_CYCLES  = REG_BASE + 24'h1C;
  localparam logic [23:0] REG_H_TOTAL      = REG_BASE + 24'h20;
  localparam logic [23:0] REG_H_SYNC       = REG_BASE + 24'h24;
  localparam logic [23:0] REG_V_TOTAL      = REG_BASE + 24'h28;
  localparam logic [23:0] REG_V_SYNC       = REG_BASE + 24'h2C;

  localparam logic [31:0] RESET_VALUES [12] = '{
    32'hADA4_D1E0, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000,
    32'd1056,      {5'd0, 11'd968, 5'd0, 11'd840},
    32'd525,       {6'd0, 10'd496, 6'd0, 10'd493}
  };

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ---------------------------------------------------------------- registers
  task automatic test_registers();
    logic [11:0] figures [3];
    expect_word(REG_ID, 32'hADA4_D1E0, "ID");

    spi_read(REG_BASE, 12, 1'b0);
    check(!oe_early && oe_late, "output enable timing, register burst");
    for (int i = 0; i < 12; i++) begin
      check_word(rx_words[i], RESET_VALUES[i], $sformatf("reset value at offset %02h", 4*i));
    end

    write_word(REG_CLEAR_COLOR, 32'hFFAB_CDEF);
    core_wait(20);
    check(clear_color == 24'hAB_CDEF, "CLEAR_COLOR output");
    expect_word(REG_CLEAR_COLOR, 32'h00AB_CDEF, "CLEAR_COLOR");

    write_word(REG_CTRL, 32'h0000_001E);
    core_wait(20);
    check({vsync_pol, hsync_pol, scanout_reset, engine_reset, display_en} == 5'b11110, "CTRL outputs");
    expect_word(REG_CTRL, 32'h0000_001E, "CTRL");
    write_word(REG_CTRL, 32'h0000_0000);

    // unused offsets and addresses read zero and drop writes
    write_word(REG_BASE + 24'h40, 32'h1234_5678);
    expect_word(REG_BASE + 24'h40, 32'h0, "unused register offset");
    write_word(24'h800000, 32'h1234_5678);
    expect_word(24'h800000, 32'h0, "unused address");

    // BIST start is a pulse and reads back zero
    fork
      write_word(REG_BIST_CTRL, 32'h1);
      begin
        @(posedge bist_start);
        @(posedge clk_core);
        #(0.1);
        check(!bist_start, "BIST start lasts one cycle");
      end
    join
    expect_word(REG_BIST_CTRL, 32'h0, "BIST_CTRL");

    // a start while BIST runs is ignored
    bist_busy  = 1'b1;
    clear_busy = 1'b1;
    fork
      write_word(REG_BIST_CTRL, 32'h1);
      begin
        repeat (200) begin
          @(posedge clk_core);
          check(!bist_start, "BIST start while busy");
        end
      end
    join
    expect_word(REG_STATUS, 32'h24, "STATUS busy bits");
    bist_busy  = 1'b0;
    clear_busy = 1'b0;

    // line figures: last, maximum, and a write clears the maximum
    figures = '{12'd1000, 12'd2100, 12'd1700};
    for (int i = 0; i < 3; i++) begin
      @(posedge clk_core);
      line_cycles       <= figures[i];
      line_cycles_valid <= 1'b1;
      @(posedge clk_core);
      line_cycles_valid <= 1'b0;
    end
    expect_word(REG_LINE_CYCLES, {4'd0, 12'd2100, 4'd0, 12'd1700}, "LINE_CYCLES last and maximum");
    write_word(REG_LINE_CYCLES, 32'h0);
    expect_word(REG_LINE_CYCLES, {4'd0, 12'd0, 4'd0, 12'd1700}, "LINE_CYCLES after clearing the maximum");

    @(posedge clk_core);
    eng_line  <= 9'd321;
    eng_start <= 1'b1;
    @(posedge clk_core);
    eng_start <= 1'b0;
    eng_line  <= 9'd5;
    bist_fail <= 11'h404;
    bist_done <= 1'b1;
    expect_word(REG_STATUS, {7'd0, 9'd321, 9'd0, 7'b0011000}, "STATUS line and BIST bits");
    expect_word(REG_BASE + 24'h18, {15'd0, 1'b1, 5'd0, 11'h404}, "BIST_RESULT");
    bist_fail <= 11'd0;
    bist_done <= 1'b0;
  endtask

  // ---------------------------------------------------------------- list and bitmap
  task automatic test_memories();
    int          base;
    logic [23:0] addr;
    base = $urandom_range(0, 1000);
    for (int i = 0; i < 16; i++) begin
      tx_words[i] = $urandom;
    end
    spi_write(LIST_BASE + 24'(4 * base), 16, 1'b0);
    spi_read(LIST_BASE + 24'(4 * base), 16, 1'b0);
    check(!oe_early && oe_late, "output enable timing, list burst");
    for (int i = 0; i < 16; i++) begin
      check_word(rx_words[i], tx_words[i], $sformatf("list word %0d", base + i));
      check_word(list_shadow[base + i], tx_words[i], $sformatf("list macro word %0d", base + i));
    end

    // Bitmap byte b sits in 64-bit word b/8, bank (b/8)%2, address b/16.
    base = $urandom_range(0, 4080);
    for (int i = 0; i < 12; i++) begin
      tx_words[i] = $urandom;
    end
    spi_write(BMP_BASE + 24'(4 * base), 12, 1'b0);
    spi_read(BMP_BASE + 24'(4 * base), 12, 1'b0);
    for (int i = 0; i < 12; i++) begin
      int byte_addr;
      int word64;
      byte_addr = 4 * (base + i);
      word64    = byte_addr / 8;
      check_word(rx_words[i], tx_words[i], $sformatf("bitmap word %0d", base + i));
      check_word(bmp_shadow[word64 % 2][word64 / 2][32 * ((byte_addr % 8) / 4) +: 32], tx_words[i], $sformatf("bitmap macro word %0d", base + i));
    end

    // fill whole 64-bit words so the engine checks can use them
    addr = BMP_BASE + 24'(8 * ($urandom_range(0, 2040) & ~1));
    for (int i = 0; i < 16; i++) begin
      tx_words[i] = $urandom;
    end
    spi_write(addr, 16, 1'b0);
    core_wait(50);
    for (int i = 0; i < 8; i++) begin
      int word64;
      word64 = (int'(addr - BMP_BASE) / 8) + i;
      bmp_known[word64 % 2][word64 / 2] = 1'b1;
    end
    spi_read(addr, 16, 1'b0);
    for (int i = 0; i < 16; i++) begin
      check_word(rx_words[i], tx_words[i], "bitmap full word");
    end
  endtask

  // ---------------------------------------------------------------- chip select right after the last edge
  task automatic test_late_chip_select();
    int          prior;
    int          base;
    int          reads;

    for (int count = 1; count <= 3; count++) begin
      base = $urandom_range(0, 1000);
      for (int i = 0; i < count; i++) begin
        tx_words[i] = $urandom;
      end
      prior = commits;
      spi_write(LIST_BASE + 24'(4 * base), count, 1'b1);
      core_wait(200);
      check(commits == prior + count, $sformatf("late chip select: %0d of %0d words landed", commits - prior, count));
      spi_read(LIST_BASE + 24'(4 * base), count, 1'b0);
      for (int i = 0; i < count; i++) begin
        check_word(rx_words[i], tx_words[i], "late chip select word");
      end
    end

    prior = commits;
    write_word(REG_CLEAR_COLOR, 32'h0);
    tx_words[0] = 32'h0013_5797;
    spi_write(REG_CLEAR_COLOR, 1, 1'b1);
    core_wait(50);
    check(clear_color == 24'h13_5797, "late chip select register write");
    check(commits == prior + 2, "late chip select register write landed once");

    // The target asks for one word ahead on every 8th edge from edge 8 on,
    // so a read of n words makes n + 2 requests and the end of the transfer
    // must add none.
    for (int count = 1; count <= 3; count++) begin
      for (int late = 0; late < 2; late++) begin
        #(1000.0);
        reads = register_reads;
        spi_read(REG_BASE, count, late == 1);
        check_word(rx_words[0], 32'hADA4_D1E0, "read before chip select rose");
        #(3000.0);
        reads = register_reads - reads;
        check(reads == count + 2, $sformatf("read of %0d words made %0d register reads", count, reads));
        expect_word(REG_CLEAR_COLOR, 32'h0013_5797, "read after a read");
      end
    end

    // nothing is replayed by later traffic
    prior = commits;
    spi_read(REG_ID, 2, 1'b0);
    #(2000.0);
    check(commits == prior, "no write replayed");
  endtask

  // ---------------------------------------------------------------- rst_n in mid-burst
  localparam logic [31:0] FAKE_COMMAND = 32'h0202_0010;
  localparam logic [31:0] FAKE_DATA    = 32'h0012_3456;

  task automatic test_reset_mid_burst();
    logic [3:0] seen;
    bit         seen_oe;
    int         base;
    int         pulse_word;
    int         release_word;
    int         release_nibble;
    logic [31:0] pattern [32];

    for (int offset = 0; offset < 8; offset++) begin
      base = 256 + 32 * offset;
      for (int i = 0; i < 32; i++) begin
        pattern[i]  = $urandom;
        tx_words[i] = pattern[i];
      end
      spi_write(LIST_BASE + 24'(4 * base), 32, 1'b0);
      write_word(REG_CLEAR_COLOR, 32'h00AA_AA55);

      // Data words that look like a register write if parsed from a word
      // boundary. The reset releases a whole period before the nibble at
      // offset, so the core is ready by the first edge that follows.
      pulse_word     = 6 + 2 * $urandom_range(0, 2);
      release_word   = pulse_word + 2;
      release_nibble = offset;
      spi_start();
      spi_header(CMD_WRITE, LIST_BASE + 24'(4 * base), 1'b0);
      for (int w = 0; w < 24; w++) begin
        logic [31:0] word;
        word = w[0] ? FAKE_DATA : FAKE_COMMAND;
        for (int n = 0; n < 8; n++) begin
          bit release_now;
          release_now = (8 * w + n + 1) == (8 * release_word + release_nibble);
          if (w == pulse_word && n == 3) begin
            rst_n = 1'b0;
          end
          spi_cycle(word[31 - 4*n -: 4], 1'b1, 1'b0, seen, seen_oe, release_now);
        end
      end
      spi_stop();
      core_wait(100);
      check(commits == 0, $sformatf("reset in mid-burst, offset %0d: %0d writes landed after release", offset, commits));
      check(clear_color == 24'd0, $sformatf("reset in mid-burst, offset %0d: register written", offset));
      spi_read(LIST_BASE + 24'(4 * (base + pulse_word)), 32 - pulse_word, 1'b0);
      for (int i = pulse_word; i < 32; i++) begin
        check_word(rx_words[i - pulse_word], pattern[i], $sformatf("reset in mid-burst, offset %0d, list word %0d", offset, i));
      end
      expect_word(REG_CLEAR_COLOR, 32'h0, "CLEAR_COLOR after reset");
    end

    tx_words[0] = 32'h005A_5A5A;
    spi_write(REG_CLEAR_COLOR, 1, 1'b0);
    expect_word(REG_CLEAR_COLOR, 32'h005A_5A5A, "first write after the mid-burst resets");
  endtask

  // ---------------------------------------------------------------- transfer while the core is in reset
  task automatic test_core_held();
    logic [31:0] prior;

    for (int round = 0; round < 2; round++) begin
      write_word(REG_CLEAR_COLOR, 32'h0077_7777);
      write_word(LIST_BASE + 24'h10, 32'hCAFE_0001);
      expect_word(LIST_BASE + 24'h10, 32'hCAFE_0001, "list word before the core reset");

      // stop the core clock, so its reset stays asserted after rst_n rises
      core_wait(1);
      #(1.0);
      core_run = 1'b0;
      pin_reset();
      check(rst_core_n == 1'b0, "core held in reset");
      commits = 0;
      write_word(REG_CLEAR_COLOR, 32'h0011_1111);
      write_word(LIST_BASE + 24'h10, 32'hDEAD_0002);
      spi_read(REG_ID, 1, 1'b0);
      check(!oe_early && !oe_any, "no output enable while the core is in reset");
      spi_read(REG_ID, 2, 1'b0);
      check(!oe_early && !oe_any, "no output enable while the core is in reset, second read");

      core_run = 1'b1;
      core_wait(50);
      check(commits == 0, "no write landed from the transfers during core reset");
      check(clear_color == 24'd0, "CLEAR_COLOR untouched by the ignored transfer");

      // the first transfer after the core leaves reset must land
      if (round == 0) begin
        write_word(REG_CLEAR_COLOR, 32'h0022_2222);
        core_wait(30);
        check(clear_color == 24'h22_2222, "first write after core reset landed");
        expect_word(REG_CLEAR_COLOR, 32'h0022_2222, "first read after core reset");
      end else begin
        expect_word(REG_ID, 32'hADA4_D1E0, "first transfer after core reset is a read");
      end
      expect_word(LIST_BASE + 24'h10, 32'hCAFE_0001, "list word untouched by the ignored transfer");
    end
  endtask

  // ---------------------------------------------------------------- first transfer after rst_n
  // Edge 1 comes 29.7 ns after rst_n rises, just over three core cycles.
  task automatic test_first_access();
    logic [31:0] value;
    for (int round = 0; round < 4; round++) begin
      value = $urandom & 32'h00FF_FFFF;
      rst_n = 1'b0;
      #(30.0 + $urandom_range(0, 9708) * 0.001);
      rst_n = 1'b1;
      #(9.0);
      quick_start = 1'b1;
      if (round % 2 == 0) begin
        tx_words[0] = value;
        spi_write(REG_CLEAR_COLOR, 1, 1'b0);
        quick_start = 1'b0;
        expect_word(REG_CLEAR_COLOR, value, "write as the first transfer after rst_n");
      end else begin
        spi_read(REG_ID, 1, 1'b0);
        quick_start = 1'b0;
        check(!oe_early && oe_late, "output enable timing, read as the first transfer after rst_n");
        check_word(rx_words[0], 32'hADA4_D1E0, "read as the first transfer after rst_n");
      end
    end
  endtask

  // ---------------------------------------------------------------- core ready after rst_n
  localparam real CORE_PERIOD    = 2.0 * CORE_HALF;
  localparam real READY_DELAY    = 3.0 * CORE_PERIOD;
  localparam real EARLIEST_START = 7.0 * CORE_PERIOD;

  typedef enum int {
    WRITE_REGISTERS,
    READ_REGISTERS,
    WRITE_LIST,
    READ_LIST
  } transfer_kind_t;

  int          list_base;
  logic [31:0] list_before [4];
  logic [31:0] list_sent   [4];
  logic [31:0] timing_sent [4];

  function automatic bit is_register_kind(input transfer_kind_t kind);
    return (kind == WRITE_REGISTERS) || (kind == READ_REGISTERS);
  endfunction

  function automatic bit is_write_kind(input transfer_kind_t kind);
    return (kind == WRITE_REGISTERS) || (kind == WRITE_LIST);
  endfunction

  function automatic logic [23:0] region_address(input bit registers);
    return registers ? REG_H_TOTAL : LIST_BASE + 24'(4 * list_base);
  endfunction

  // Four list words that have landed before the reset, because a write in
  // the cycle in which rst_n asserts may corrupt its word.
  task automatic fill_list();
    list_base = $urandom_range(0, 1020);
    for (int i = 0; i < 4; i++) begin
      list_before[i] = $urandom;
      tx_words[i]    = list_before[i];
    end
    spi_write(LIST_BASE + 24'(4 * list_base), 4, 1'b0);
    core_wait(30);
  endtask

  // minimum length and up, chip select high, random core clock phase
  task automatic reset_pulse(output realtime rise);
    rst_n = 1'b0;
    #(20.0 + $urandom_range(0, 40000) * 0.001);
    rst_n = 1'b1;
    rise = $realtime;
  endtask

  // Four words to the timing registers or the list. Decoy data looks like a
  // CLEAR_COLOR write when parsed from a word boundary.
  task automatic send_transfer(input transfer_kind_t kind, input bit decoy);
    oe_seen = 1'b0;
    case (kind)
      WRITE_REGISTERS: begin
        timing_sent[0] = 32'(1057 + $urandom_range(0, 200));
        timing_sent[1] = {5'd0, 11'd1000, 5'd0, 11'(850 + $urandom_range(0, 100))};
        timing_sent[2] = 32'(530 + $urandom_range(0, 40));
        timing_sent[3] = {6'd0, 10'd500, 6'd0, 10'(485 + $urandom_range(0, 10))};
        for (int i = 0; i < 4; i++) begin
          tx_words[i] = decoy ? (i[0] ? FAKE_DATA : FAKE_COMMAND) : timing_sent[i];
        end
        spi_write(REG_H_TOTAL, 4, 1'b0);
      end
      WRITE_LIST: begin
        for (int i = 0; i < 4; i++) begin
          list_sent[i] = list_before[i] ^ ($urandom | 32'h1);
          tx_words[i]  = decoy ? (i[0] ? FAKE_DATA : FAKE_COMMAND) : list_sent[i];
        end
        spi_write(LIST_BASE + 24'(4 * list_base), 4, 1'b0);
      end
      default: begin
        spi_read(region_address(kind == READ_REGISTERS), 4, 1'b0);
      end
    endcase
  endtask

  // words of the last read that hold the old and the newly written values
  task automatic count_words(input bit registers, output int kept, output int landed);
    logic [31:0] old_word;
    logic [31:0] new_word;
    kept   = 0;
    landed = 0;
    for (int i = 0; i < 4; i++) begin
      old_word = registers ? RESET_VALUES[8 + i] : list_before[i];
      new_word = registers ? timing_sent[i] : list_sent[i];
      if (rx_words[i] === old_word) begin
        kept++;
      end else if (rx_words[i] === new_word) begin
        landed++;
      end
    end
  endtask

  // A read that drove spi_io at all was accepted and must then be whole.
  task automatic judge_read(input bit registers, input string what, output bit accepted);
    int kept;
    int landed;
    accepted = oe_seen;
    if (accepted) begin
      count_words(registers, kept, landed);
      check(!oe_early && oe_late, {what, ": accepted read not driven from edge 16 on"});
      check(kept == 4, $sformatf("%s: accepted read returned %0d of 4 words", what, kept));
    end
  endtask

  // The read-back must be accepted, and the write landed whole or not at all.
  task automatic judge_write(input bit registers, input string what, output bit accepted);
    int kept;
    int landed;
    spi_read(region_address(registers), 4, 1'b0);
    check(!oe_early && oe_late, {what, ": read-back refused"});
    count_words(registers, kept, landed);
    check(kept == 4 || landed == 4, $sformatf("%s: %0d words landed and %0d kept", what, landed, kept));
    accepted = (landed == 4);
  endtask

  task automatic test_core_ready();
    transfer_kind_t kind;
    realtime        rise;
    real            lead;
    bit             registers;
    bit             accepted;
    bit             in_reset;
    int             edges;
    int             prior;
    int             outcomes [2];
    logic [31:0]    color;
    string          what;

    core_wait(20);

    // Chip select high for three cycles after the rise and edge 1 seven
    // cycles after it, the earliest in the first four rounds.
    for (int round = 0; round < 8; round++) begin
      kind      = transfer_kind_t'(round % 4);
      registers = is_register_kind(kind);
      what      = $sformatf("%s after rst_n, round %0d", kind.name(), round);
      fill_list();
      reset_pulse(rise);
      own_timing = 1'b1;
      lead       = CS_LEAD_MIN + $urandom_range(0, 18000) * 0.001;
      start_at(rise + EARLIEST_START + ((round < 4) ? 0.0 : $urandom_range(0, 40000) * 0.001), lead);
      send_transfer(kind, 1'b0);
      if (is_write_kind(kind)) begin
        start_at(cs_rise_time + EARLIEST_START, CS_LEAD_MIN);
        judge_write(registers, what, accepted);
      end else begin
        judge_read(registers, what, accepted);
      end
      own_timing = 1'b0;
      check(accepted, {what, ": refused"});
    end

    // Running when rst_n rose, from a start in reset or a pulse in the
    // header. It is ignored to its end, and the next transfer comes at the
    // earliest time after chip select rises.
    for (int round = 0; round < 8; round++) begin
      kind      = transfer_kind_t'(round % 4);
      registers = is_register_kind(kind);
      in_reset  = (round < 4);
      what      = $sformatf("%s across the rise of rst_n, round %0d", kind.name(), round);
      edges     = is_write_kind(kind) ? 40 : 48;
      fill_list();
      prior = commits;
      if (in_reset) begin
        rst_n = 1'b0;
        #(20.0 + $urandom_range(0, 20000) * 0.001);
      end
      own_timing = 1'b1;
      fork
        send_transfer(kind, 1'b1);
        begin
          @(negedge cs_n);
          if (in_reset) begin
            #($urandom_range(1, 33333 * (edges - 1)) * 0.001);
            rst_n = 1'b1;
          end else begin
            #($urandom_range(1, 33333 * 7) * 0.001);
            rst_n = 1'b0;
            #(20.0 + $urandom_range(0, 40000) * 0.001);
            rst_n = 1'b1;
          end
        end
      join
      check(!oe_seen, {what, ": spi_io driven"});

      lead = CS_LEAD_MIN + $urandom_range(0, 14000) * 0.001;
      start_at(cs_rise_time + EARLIEST_START, lead);
      if (round % 2 == 0) begin
        judge_write(registers, what, accepted);
        check(!accepted, {what, ": words landed"});
        own_timing = 1'b0;
        check(commits == prior, $sformatf("%s: %0d writes reached the core", what, commits - prior));
        expect_word(REG_CLEAR_COLOR, 32'h0, {what, ": CLEAR_COLOR"});
      end else begin
        color = $urandom & 32'h00FF_FFFF;
        tx_words[0] = color;
        spi_write(REG_CLEAR_COLOR, 1, 1'b0);
        own_timing = 1'b0;
        core_wait(10);
        check(commits == prior + 1, $sformatf("%s: %0d writes reached the core", what, commits - prior));
        expect_word(REG_CLEAR_COLOR, color, {what, ": earliest write after chip select"});
        judge_write(registers, what, accepted);
        check(!accepted, {what, ": words landed"});
      end
      expect_word(REG_STATUS, 32'h0, {what, ": STATUS"});
    end

    // Chip select falls within three cycles of the rise and edge 1 comes
    // within one SCLK period of the core-ready point, so either outcome is
    // allowed, but only for the transfer as a whole.
    outcomes = '{0, 0};
    for (int round = 0; round < 16; round++) begin
      kind      = transfer_kind_t'(round % 4);
      registers = is_register_kind(kind);
      what      = $sformatf("%s near the core-ready point, round %0d", kind.name(), round);
      fill_list();
      reset_pulse(rise);
      own_timing = 1'b1;
      lead       = CS_LEAD_MIN + $urandom_range(0, 10000) * 0.001;
      start_at(rise + $urandom_range(1, int'(READY_DELAY * 1000.0)) * 0.001 + lead, lead);
      send_transfer(kind, 1'b0);
      if (is_write_kind(kind)) begin
        start_at(cs_rise_time + EARLIEST_START, CS_LEAD_MIN + $urandom_range(0, 14000) * 0.001);
        judge_write(registers, what, accepted);
      end else begin
        judge_read(registers, what, accepted);
        start_at(cs_rise_time + EARLIEST_START, CS_LEAD_MIN + $urandom_range(0, 14000) * 0.001);
        spi_read(region_address(registers), 4, 1'b0);
        check(!oe_early && oe_late, {what, ": read at the earliest time after chip select refused"});
      end
      own_timing = 1'b0;
      outcomes[accepted]++;
      expect_word(REG_STATUS, 32'h0, {what, ": STATUS"});
    end
    $display("core ready window: %0d transfers accepted, %0d refused", outcomes[1], outcomes[0]);

    pin_reset();
    core_wait(20);
  endtask

  // ---------------------------------------------------------------- write then read with the core clock stopped
  // Both crossings wait at the stopped clock, and the write must still go
  // first. In round k from 1 to 15 the clock restarts after edge 8 of the
  // read and stops again after k cycles, until the read has ended. A word
  // that is not back by its launch reads as zero, and any other value must
  // be the written one.
  localparam int STOP_ROUNDS = 18;

  // target 0 the list, 1 the bitmap memory, 2 CLEAR_COLOR
  task automatic pick_target(input int target, input int count, output logic [23:0] addr, output logic [31:0] mask);
    case (target)
      0: begin
        addr = LIST_BASE + 24'(4 * $urandom_range(0, 1024 - count));
        mask = 32'hFFFF_FFFF;
      end
      1: begin
        addr = BMP_BASE + 24'(4 * $urandom_range(0, 4096 - count));
        mask = 32'hFFFF_FFFF;
      end
      default: begin
        addr = REG_CLEAR_COLOR;
        mask = 32'h00FF_FFFF;
      end
    endcase
  endtask

  task automatic test_write_read_order();
    logic [23:0] addr;
    logic [31:0] mask;
    logic [31:0] old_word;
    logic [31:0] new_word;
    int          served;
    string       what;

    // A stale list word must not pass for the zero of a late answer, so no
    // word of the list is left at zero.
    for (int block = 0; block < 16; block++) begin
      for (int i = 0; i < 64; i++) begin
        tx_words[i] = $urandom | 32'h0000_0100;
      end
      spi_write(LIST_BASE + 24'(256 * block), 64, 1'b0);
    end

    served = 0;
    for (int target = 0; target < 3; target++) begin
      for (int round = 0; round < STOP_ROUNDS; round++) begin
        pick_target(target, 1, addr, mask);
        what     = $sformatf("read after write at %06h, stop round %0d", addr, round);
        old_word = $urandom & mask;
        new_word = ((old_word ^ $urandom) & mask) | 32'h1;
        if (new_word == old_word) begin
          new_word = new_word ^ 32'h2;
        end
        write_word(addr, old_word);
        core_wait(30);

        if (target == 0) begin
          watch_addr  = addr[11:2];
          watch_write = 0;
          watch_read  = 0;
        end
        core_wait(1);
        #(1.0);
        core_run = 1'b0;
        write_word(addr, new_word);

        // round 0 keeps the clock stopped, round 16 lets it run on and the
        // last round restarts it in the header
        fork
          spi_read(addr, 1, 1'b0);
          begin
            @(negedge cs_n);
            if (round == STOP_ROUNDS - 1) begin
              repeat ($urandom_range(1, 7)) @(posedge sclk);
              #(1.0);
              core_run = 1'b1;
            end else if (round > 0) begin
              repeat (8) @(posedge sclk);
              #($urandom_range(1000, 60000) * 0.001);
              core_run = 1'b1;
              if (round < STOP_ROUNDS - 2) begin
                repeat (round) @(posedge clk_core_pad);
                #(1.0);
                core_run = 1'b0;
              end
            end
          end
        join
        #($urandom_range(0, 10000) * 0.001);
        core_run = 1'b1;
        core_wait(100);

        check(!oe_early && oe_late, {what, ": output enable timing"});
        if (round == 0) begin
          check_word(rx_words[0], 32'd0, {what, ", clock stopped for the whole read"});
        end else if (round == STOP_ROUNDS - 1) begin
          check_word(rx_words[0], new_word, {what, ", clock restarted in the header"});
        end else begin
          check(rx_words[0] === new_word || rx_words[0] === 32'd0, $sformatf("%s: read %08h, expected %08h or zero", what, rx_words[0], new_word));
        end
        if (rx_words[0] === new_word) begin
          served++;
        end
        if (target == 0) begin
          check(watch_write > 0 && watch_read > watch_write, $sformatf("write to list word %0d not ahead of the read", watch_addr));
        end
        expect_word(addr, new_word, {what, ", read again"});
      end
    end
    $display("read after write, clock stopped: %0d of %0d reads returned the word", served, 3 * STOP_ROUNDS);
  endtask

  // ---------------------------------------------------------------- read right after a write, core clock running
  // Chip select rises just after the last write edge, stays high for its
  // minimum time, and edge 1 of the read follows at the minimum lead.
  task automatic test_read_after_write();
    logic [23:0] addr;
    logic [31:0] mask;
    logic [31:0] written [4];
    int          count;
    string       what;

    for (int target = 0; target < 3; target++) begin
      for (int round = 0; round < 6; round++) begin
        count = (target == 2) ? 1 : $urandom_range(1, 4);
        pick_target(target, count, addr, mask);
        what = $sformatf("read right after a write at %06h, %0d words", addr, count);
        for (int i = 0; i < count; i++) begin
          tx_words[i] = $urandom & mask;
        end
        spi_write(addr, count, 1'b0);
        core_wait(30);

        for (int i = 0; i < count; i++) begin
          written[i]  = (tx_words[i] ^ ($urandom | 32'h1)) & mask;
          tx_words[i] = written[i];
        end
        own_timing = 1'b1;
        spi_write(addr, count, 1'b1);
        own_timing = 1'b0;
        start_at(cs_rise_time + CS_HIGH_MIN + CS_LEAD_MIN, CS_LEAD_MIN);
        spi_read(addr, count, 1'b0);
        check(!oe_early && oe_late, {what, ": output enable timing"});
        for (int i = 0; i < count; i++) begin
          check_word(rx_words[i], written[i], $sformatf("%s, word %0d", what, i));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- timing lock, sticky status, interrupt
  task automatic test_timing_lock();
    write_word(REG_STATUS, 32'h3);
    write_word(REG_IRQ_ENABLE, 32'h2);
    write_word(REG_CTRL, 32'h1);
    write_word(REG_H_TOTAL, 32'd1000);
    core_wait(30);
    check(h_total == 11'd1056, "H_TOTAL written while the display is enabled");
    expect_word(REG_STATUS, 32'h2, "HOST_ERR after a refused timing write");
    check(irq, "interrupt on HOST_ERR");
    expect_word(REG_H_TOTAL, 32'd1056, "H_TOTAL after a refused write");

    write_word(REG_STATUS, 32'h2);
    core_wait(30);
    check(!irq, "interrupt cleared with HOST_ERR");
    expect_word(REG_STATUS, 32'h0, "HOST_ERR cleared");

    // disabled but not yet acknowledged by the pixel side
    display_active = 1'b1;
    write_word(REG_CTRL, 32'h0);
    write_word(REG_V_SYNC, {6'd0, 10'd500, 6'd0, 10'd490});
    core_wait(30);
    check(vsync_start == 10'd493 && vsync_end == 10'd496, "V_SYNC written while the display is still active");
    expect_word(REG_STATUS, 32'h42, "HOST_ERR and DISPLAY_ACTIVE");
    display_active = 1'b0;

    write_word(REG_STATUS, 32'h2);
    tx_words[0] = 32'd1000;
    tx_words[1] = {5'd0, 11'd900, 5'd0, 11'd820};
    tx_words[2] = 32'd520;
    tx_words[3] = {6'd0, 10'd500, 6'd0, 10'd490};
    spi_write(REG_H_TOTAL, 4, 1'b0);
    core_wait(30);
    check(h_total == 11'd1000 && hsync_start == 11'd820 && hsync_end == 11'd900, "horizontal timing written");
    check(v_total == 10'd520 && vsync_start == 10'd490 && vsync_end == 10'd500, "vertical timing written");
    expect_word(REG_STATUS, 32'h0, "no HOST_ERR for accepted timing writes");

    // underrun is sticky and takes its own enable
    @(posedge clk_core);
    underrun_set <= 1'b1;
    @(posedge clk_core);
    underrun_set <= 1'b0;
    core_wait(3);
    check(!irq, "underrun interrupt masked");
    write_word(REG_IRQ_ENABLE, 32'h1);
    core_wait(30);
    check(irq, "underrun interrupt enabled");
    write_word(REG_STATUS, 32'h1);
    core_wait(30);
    check(!irq, "underrun cleared");
    write_word(REG_IRQ_ENABLE, 32'h0);
  endtask

  // ---------------------------------------------------------------- host refused during BIST
  task automatic test_bist_hold();
    logic [31:0] old_word;
    int          list_before;

    engine_on = 1'b0;
    tx_words[0] = 32'h600D_F00D;
    spi_write(LIST_BASE + 24'h20, 1, 1'b0);
    core_wait(20);
    bist_hold = 1'b1;
    core_wait(10);
    check(mem_idle && host_fifo_empty, "arbiter and FIFO idle under BIST hold");

    list_before = list_writes;
    write_word(LIST_BASE + 24'h20, 32'hBAD0_BAD0);
    core_wait(30);
    check(list_writes == list_before, "list write refused under BIST hold");
    expect_word(LIST_BASE + 24'h20, 32'h0, "list read under BIST hold");
    expect_word(BMP_BASE, 32'h0, "bitmap read under BIST hold");
    expect_word(REG_STATUS, 32'h2, "HOST_ERR after refused memory access");
    check(mem_idle, "arbiter idle after refused accesses");

    bist_hold = 1'b0;
    write_word(REG_STATUS, 32'h2);
    expect_word(LIST_BASE + 24'h20, 32'h600D_F00D, "list word after BIST hold");
    engine_on = 1'b1;
  endtask

  // ---------------------------------------------------------------- test mode
  // With chip select held high the target still parses a read, because test
  // mode removes the chip-select reset, and the pins stay inputs.
  task automatic test_test_mode();
    logic [3:0] header [8];
    bit         drove;
    int         reads;
    header = '{4'h0, 4'hB, 4'h0, 4'h2, 4'h0, 4'h0, 4'h0, 4'h0};
    drove  = 1'b0;
    reads  = register_reads;

    // switch while the core clock is low, so the clock mux adds no edge
    @(negedge clk_core_pad);
    #(1.0);
    test_mode  = 1'b1;
    host_drive = 1'b1;
    for (int i = 0; i < 400; i++) begin
      host_io = (i < 8) ? header[i] : 4'h0;
      @(posedge clk_core_pad);
      #(1.0);
      if (spi_io_oe != 4'd0) begin
        drove = 1'b1;
      end
    end
    check(!drove, "output enables forced off in test mode");
    check(register_reads - reads >= 1, $sformatf("test mode read parsed with chip select high: %0d reads", register_reads - reads));
    host_drive = 1'b0;
    test_mode  = 1'b0;
    pin_reset();
    core_wait(10);
    expect_word(REG_ID, 32'hADA4_D1E0, "read after leaving test mode");
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    errors     = 0;
    checks     = 0;
    host_io    = 4'd0;
    host_drive = 1'b0;
    for (int i = 0; i < 1024; i++) begin
      list_known[i]   = 1'b0;
      bmp_known[0][i] = 1'b0;
      bmp_known[1][i] = 1'b0;
    end

    // both pins move at the start, so every asynchronous reset sees an edge
    rst_n = 1'b1;
    cs_n  = 1'b0;
    #(1.0);
    cs_n  = 1'b1;
    #(50.0);
    pin_reset();
    engine_on = 1'b1;

    test_registers();
    test_memories();
    test_late_chip_select();
    test_reset_mid_burst();
    test_core_held();
    test_first_access();
    test_core_ready();
    test_write_read_order();
    test_read_after_write();
    test_timing_lock();
    test_bist_hold();
    test_test_mode();
    test_memories();

    $display("host_path_tb seed %0d: %0d checks, %0d engine reads, %0d errors", seed, checks, engine_reads, errors);
    if (errors == 0 && engine_reads > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
