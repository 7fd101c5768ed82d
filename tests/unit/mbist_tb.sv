// ============================================================================
// mbist_tb.sv  March test of all eleven macros, with injected faults
// ============================================================================

`timescale 1ns/1ps

module mbist_tb;

  localparam int PORTS = 19;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.854 clk = ~clk;

  // ------------------------------------------------------------------------
  // Functional units
  // ------------------------------------------------------------------------

  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [10:0] bist_fail;
  logic        bist_stop_req;
  logic        bist_hold;
  logic        bist_active;
  logic        bist_clock_en;
  logic        scanout_idle;
  logic        eng_busy;
  logic        host_fifo_empty;
  logic        mem_idle;
  int          eng_tail;
  int          scan_tail;
  int          fifo_tail;
  int          mem_tail;
  logic        lane_traffic;
  logic        mem_traffic;

  // Each unit goes on accessing its macros for a random number of cycles
  // after the stop request, and starts again as soon as it falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_tail  <= 0;
      scan_tail <= 0;
      fifo_tail <= 0;
      mem_tail  <= 0;
    end else if (!bist_stop_req) begin
      eng_tail  <= 1 + int'($urandom % 40);
      scan_tail <= 1 + int'($urandom % 40);
      fifo_tail <= 1 + int'($urandom % 20);
      mem_tail  <= 1 + int'($urandom % 30);
    end else begin
      eng_tail  <= (eng_tail > 0) ? eng_tail - 1 : 0;
      scan_tail <= (scan_tail > 0) ? scan_tail - 1 : 0;
      fifo_tail <= (fifo_tail > 0) ? fifo_tail - 1 : 0;
      mem_tail  <= (mem_tail > 0) ? mem_tail - 1 : 0;
    end
  end

  assign eng_busy        = !bist_stop_req || (eng_tail != 0);
  assign scanout_idle    = bist_stop_req && (scan_tail == 0);
  assign host_fifo_empty = bist_stop_req && (fifo_tail == 0);
  assign mem_idle        = host_fifo_empty && (mem_tail == 0);
  assign lane_traffic    = eng_busy || !scanout_idle;
  assign mem_traffic     = !mem_idle;

  // random functional accesses, registered as a requester would
  logic        list_men;
  logic        list_wen;
  logic [9:0]  list_addr;
  logic [1:0]  bmp_men;
  logic [1:0]  bmp_wen;
  logic [9:0]  bmp_addr;
  logic [7:0]  lb_a_men;
  logic [7:0]  lb_b_men;
  logic [7:0]  lb_addr;
  logic [31:0] random_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_men    <= 1'b0;
      list_wen    <= 1'b0;
      bmp_men     <= 2'b00;
      bmp_wen     <= 2'b00;
      lb_a_men    <= 8'h00;
      lb_b_men    <= 8'h00;
      list_addr   <= 10'd0;
      bmp_addr    <= 10'd0;
      lb_addr     <= 8'd0;
      random_data <= 32'd0;
    end else begin
      list_men    <= mem_traffic && $urandom_range(1);
      list_wen    <= 1'($urandom);
      bmp_men     <= mem_traffic ? 2'($urandom) : 2'b00;
      bmp_wen     <= 2'($urandom);
      lb_a_men    <= lane_traffic ? 8'($urandom) : 8'h00;
      lb_b_men    <= lane_traffic ? 8'($urandom) : 8'h00;
      list_addr   <= 10'($urandom);
      bmp_addr    <= 10'($urandom);
      lb_addr     <= 8'($urandom);
      random_data <= $urandom;
    end
  end

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  logic       clk_bist;
  logic [3:0] clk_lane;

  dle_clock_gate u_cg_bist (
    .clk         (clk),
    .enable      (bist_clock_en),
    .test_enable (1'b0),
    .gclk        (clk_bist)
  );

  for (genvar l = 0; l < 4; l++) begin : g_lane
    dle_clock_gate u_cg_lane (
      .clk         (clk),
      .enable      (lane_traffic || bist_active),
      .test_enable (1'b0),
      .gclk        (clk_lane[l])
    );
  end

  // ------------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------------

  logic             list_bist_clk;
  logic             list_bist_en;
  logic             list_bist_men;
  logic             list_bist_wen;
  logic             list_bist_ren;
  logic [9:0]       list_bist_addr;
  logic [31:0]      list_bist_din;
  logic [31:0]      list_bist_bm;
  logic [31:0]      list_dout_q;
  logic [1:0]       bmp_bist_clk;
  logic [1:0]       bmp_bist_en;
  logic [1:0]       bmp_bist_men;
  logic [1:0]       bmp_bist_wen;
  logic [1:0]       bmp_bist_ren;
  logic [1:0][9:0]  bmp_bist_addr;
  logic [1:0][63:0] bmp_bist_din;
  logic [1:0][63:0] bmp_bist_bm;
  logic [1:0][63:0] bmp_dout_q;
  logic [7:0]       lb_a_bist_clk;
  logic [7:0]       lb_a_bist_en;
  logic [7:0]       lb_a_bist_men;
  logic [7:0]       lb_a_bist_wen;
  logic [7:0]       lb_a_bist_ren;
  logic [7:0][7:0]  lb_a_bist_addr;
  logic [7:0][31:0] lb_a_bist_din;
  logic [7:0][31:0] lb_a_bist_bm;
  logic [7:0]       lb_b_bist_clk;
  logic [7:0]       lb_b_bist_en;
  logic [7:0]       lb_b_bist_men;
  logic [7:0]       lb_b_bist_wen;
  logic [7:0]       lb_b_bist_ren;
  logic [7:0][7:0]  lb_b_bist_addr;
  logic [7:0][31:0] lb_b_bist_din;
  logic [7:0][31:0] lb_b_bist_bm;
  logic [7:0][31:0] lb_a_dout_q;
  logic [7:0][31:0] lb_b_dout;

  dle_sram_list u_list (
    .clk         (clk),
    .men         (list_men),
    .wen         (list_wen),
    .ren         (!list_wen),
    .addr        (list_addr),
    .din         (random_data),
    .bm          ({32{1'b1}}),
    .clk_capture (clk),
    .dout_q      (list_dout_q),
    .bist_clk    (list_bist_clk),
    .bist_en     (list_bist_en),
    .bist_men    (list_bist_men),
    .bist_wen    (list_bist_wen),
    .bist_ren    (list_bist_ren),
    .bist_addr   (list_bist_addr),
    .bist_din    (list_bist_din),
    .bist_bm     (list_bist_bm)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bmp
    dle_sram_bitmap u_bmp (
      .clk         (clk),
      .men         (bmp_men[b]),
      .wen         (bmp_wen[b]),
      .ren         (!bmp_wen[b]),
      .addr        (bmp_addr),
      .din         ({random_data, random_data}),
      .bm          ({64{1'b1}}),
      .clk_capture (clk),
      .dout_q      (bmp_dout_q[b]),
      .bist_clk    (bmp_bist_clk[b]),
      .bist_en     (bmp_bist_en[b]),
      .bist_men    (bmp_bist_men[b]),
      .bist_wen    (bmp_bist_wen[b]),
      .bist_ren    (bmp_bist_ren[b]),
      .bist_addr   (bmp_bist_addr[b]),
      .bist_din    (bmp_bist_din[b]),
      .bist_bm     (bmp_bist_bm[b])
    );
  end

  // index buffer * 4 + lane
  for (genvar m = 0; m < 8; m++) begin : g_lb
    dle_sram_linebuf u_lb (
      .a_clk       (clk_lane[m % 4]),
      .a_men       (lb_a_men[m]),
      .a_ren       (1'b1),
      .a_addr      (lb_addr),
      .clk_capture (clk_lane[m % 4]),
      .a_dout_q    (lb_a_dout_q[m]),
      .b_clk       (clk_lane[m % 4]),
      .b_men       (lb_b_men[m]),
      .b_wen       (1'b1),
      .b_addr      (~lb_addr),
      .b_din       (random_data),
      .b_bm        ({32{1'b1}}),
      .b_dout      (lb_b_dout[m]),
      .a_bist_clk  (lb_a_bist_clk[m]),
      .a_bist_en   (lb_a_bist_en[m]),
      .a_bist_men  (lb_a_bist_men[m]),
      .a_bist_wen  (lb_a_bist_wen[m]),
      .a_bist_ren  (lb_a_bist_ren[m]),
      .a_bist_addr (lb_a_bist_addr[m]),
      .a_bist_din  (lb_a_bist_din[m]),
      .a_bist_bm   (lb_a_bist_bm[m]),
      .b_bist_clk  (lb_b_bist_clk[m]),
      .b_bist_en   (lb_b_bist_en[m]),
      .b_bist_men  (lb_b_bist_men[m]),
      .b_bist_wen  (lb_b_bist_wen[m]),
      .b_bist_ren  (lb_b_bist_ren[m]),
      .b_bist_addr (lb_b_bist_addr[m]),
      .b_bist_din  (lb_b_bist_din[m]),
      .b_bist_bm   (lb_b_bist_bm[m])
    );
  end

  mbist dut (.*);

  // ------------------------------------------------------------------------
  // BIST_EN edge rule
  // ------------------------------------------------------------------------

  logic [PORTS-1:0] enable_now;
  logic [PORTS-1:0] enable_d1;
  logic [PORTS-1:0] enable_d2;
  logic [PORTS-1:0] access_now;
  logic [PORTS-1:0] access_d1;
  logic [PORTS-1:0] access_d2;
  int               errors = 0;
  int               edges = 0;

  assign enable_now = {lb_b_bist_en, lb_a_bist_en, bmp_bist_en, list_bist_en};
  assign access_now = {lb_b_men | lb_b_bist_men, lb_a_men | lb_a_bist_men, bmp_men | bmp_bist_men, list_men | list_bist_men};

  // An edge between the last two cycles needs both of them and the current
  // one free of any access on that port.
  always @(posedge clk) begin
    enable_d1 <= enable_now;
    enable_d2 <= enable_d1;
    access_d1 <= access_now;
    access_d2 <= access_d1;
    if (rst_n) begin
      for (int i = 0; i < PORTS; i++) begin
        if (enable_d1[i] !== enable_d2[i]) begin
          edges++;
          if (access_now[i] || access_d1[i] || access_d2[i]) begin
            $display("BENCH ERROR: port %0d accessed next to a BIST_EN edge at %0t", i, $time);
            errors++;
          end
        end
      end
      if (!bist_busy && enable_now != '0) begin
        $display("BENCH ERROR: BIST_EN high while BIST is idle at %0t", $time);
        errors++;
      end
      if (bist_active && !bist_stop_req) begin
        $display("BENCH ERROR: BIST active without a stop request at %0t", $time);
        errors++;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------

  task automatic run_bist(input string name, input logic [10:0] expected);
    int cycles;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    if (!bist_busy || bist_done) begin
      $display("BENCH ERROR: %s: busy %b done %b after start", name, bist_busy, bist_done);
      errors++;
    end
    cycles = 0;
    while (!bist_done && cycles < 20000) begin
      @(negedge clk);
      cycles++;
      // a second start while busy is ignored
      bist_start = (cycles == 5000);
    end
    bist_start = 1'b0;
    if (!bist_done || bist_busy) begin
      $display("BENCH ERROR: %s: done %b busy %b after %0d cycles", name, bist_done, bist_busy, cycles);
      errors++;
    end else if (bist_fail !== expected) begin
      $display("BENCH ERROR: %s: fail %b, expected %b", name, bist_fail, expected);
      errors++;
    end else begin
      $display("%s: done after %0d cycles, fail %b", name, cycles, bist_fail);
    end
    repeat (50) @(negedge clk);
  endtask

  initial begin
    bist_start = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (100) @(negedge clk);

    run_bist("good", 11'b000_0000_0000);

    force g_lb[6].u_lb.a_dout[5] = 1'b0;
    run_bist("lb_1_2 port A bit 5 stuck at 0", 11'b010_0000_0000);
    release g_lb[6].u_lb.a_dout[5];

    force g_lb[3].u_lb.b_dout[17] = 1'b1;
    run_bist("lb_0_3 port B bit 17 stuck at 1", 11'b000_0100_0000);
    release g_lb[3].u_lb.b_dout[17];

    force u_list.dout[31] = 1'b1;
    run_bist("list bit 31 stuck at 1", 11'b000_0000_0001);
    release u_list.dout[31];

    force g_bmp[1].u_bmp.dout[40] = 1'b0;
    run_bist("bitmap odd bit 40 stuck at 0", 11'b000_0000_0100);
    release g_bmp[1].u_bmp.dout[40];

    force g_lb[0].u_lb.b_dout[0] = 1'b0;
    run_bist("lb_0_0 port B bit 0 stuck at 0", 11'b000_0000_1000);
    release g_lb[0].u_lb.b_dout[0];

    force g_lb[7].u_lb.a_dout[31] = 1'b1;
    run_bist("lb_1_3 port A bit 31 stuck at 1", 11'b100_0000_0000);
    release g_lb[7].u_lb.a_dout[31];

    run_bist("good again", 11'b000_0000_0000);

    // two BIST_EN edges per port and run
    if (edges != 8 * 2 * PORTS) begin
      $display("BENCH ERROR: %0d BIST_EN edges, expected %0d", edges, 8 * 2 * PORTS);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
