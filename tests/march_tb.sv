// ============================================================================
// march_tb.sv  Memory BIST over SPI with per-macro result
// ============================================================================

`timescale 1ns/1ps

module march_tb;

  localparam realtime CORE_PERIOD  = 8.696;
  localparam realtime PIX_PERIOD   = 30.03;
  localparam realtime POLL_GAP     = 20000.0;
  localparam int      MARCH_CYCLES = 10240;
  localparam int      BIST_CYCLES  = 80000;

  localparam bit [23:0] REG_STATUS      = 24'h020008;
  localparam bit [23:0] REG_IRQ_ENABLE  = 24'h02000C;
  localparam bit [23:0] REG_BIST_CTRL   = 24'h020014;
  localparam bit [23:0] REG_BIST_RESULT = 24'h020018;

  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_FAIL = 4;
  localparam int RESULT_DONE      = 16;
  localparam int MACROS           = 11;

  // ==========================================================================
  // Chip and host
  // ==========================================================================

  logic       clk_core  = 0;
  logic       clk_pix   = 0;
  logic       rst_n     = 0;
  logic       test_mode = 0;
  logic       scan_en   = 0;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire  [3:0] spi_io;
  wire        irq;
  wire  [5:0] lcd_r;
  wire  [5:0] lcd_g;
  wire  [5:0] lcd_b;
  wire        lcd_hsync;
  wire        lcd_vsync;
  wire        lcd_de;
  wire        lcd_pclk;

  adak_dle dut (
    .clk_core  (clk_core),
    .clk_pix   (clk_pix),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_io    (spi_io),
    .irq       (irq),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .lcd_r     (lcd_r),
    .lcd_g     (lcd_g),
    .lcd_b     (lcd_b),
    .lcd_hsync (lcd_hsync),
    .lcd_vsync (lcd_vsync),
    .lcd_de    (lcd_de),
    .lcd_pclk  (lcd_pclk)
  );

  quad_spi_host host (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_io   (spi_io)
  );

  // Core clock at +period_ns, the 115 MHz grade unless given
  realtime core_period = CORE_PERIOD;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period) && core_period <= 0.0)
      $fatal(1, "march: +period_ns=%0.3f, expected a period above 0 ns", core_period);
    $display("march: clk_core period %0.3f ns", core_period);
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  always #(PIX_PERIOD / 2.0) clk_pix = !clk_pix;

  // ==========================================================================
  // Stuck bit
  // ==========================================================================

  // The force acts on the output of the kit's macro model, so the fault sits
  // behind every register of the design, as a defective bit cell would. Every
  // March C- word is read as all zeros and as all ones, so a data output bit
  // stuck at either value fails the macro. The bits and values are spread
  // over both ends of the word and both polarities.
  int    stuck_macro;
  string stuck_port;
  string stuck_case;

  initial begin
    if (!$value$plusargs("stuck_macro=%d", stuck_macro))
      stuck_macro = -1;
    if (!$value$plusargs("stuck_port=%s", stuck_port))
      stuck_port = "a";
    stuck_case = stuck_macro < 0 ? "none" : $sformatf("%0d%s", stuck_macro, stuck_port);

    case (stuck_case)
      "none": ;
`ifdef NETLIST
      "0a":  force dut.\u_core.u_list_ram.u_macro .A_DOUT[5]           = 1'b1;
      "1a":  force dut.\u_core.u_bmp_ram_0.u_macro .A_DOUT[40]         = 1'b0;
      "2a":  force dut.\u_core.u_bmp_ram_1.u_macro .A_DOUT[63]         = 1'b1;
      "3a":  force dut.\u_core.u_linebuf.u_lb_0_0.u_macro .A_DOUT[0]   = 1'b0;
      "4a":  force dut.\u_core.u_linebuf.u_lb_0_1.u_macro .A_DOUT[9]   = 1'b1;
      "5a":  force dut.\u_core.u_linebuf.u_lb_0_2.u_macro .A_DOUT[18]  = 1'b0;
      "6a":  force dut.\u_core.u_linebuf.u_lb_0_3.u_macro .A_DOUT[27]  = 1'b1;
      "7a":  force dut.\u_core.u_linebuf.u_lb_1_0.u_macro .A_DOUT[31]  = 1'b0;
      "8a":  force dut.\u_core.u_linebuf.u_lb_1_1.u_macro .A_DOUT[24]  = 1'b1;
      "9a":  force dut.\u_core.u_linebuf.u_lb_1_2.u_macro .A_DOUT[13]  = 1'b1;
      "10a": force dut.\u_core.u_linebuf.u_lb_1_3.u_macro .A_DOUT[2]   = 1'b0;
      "3b":  force dut.\u_core.u_linebuf.u_lb_0_0.u_macro .B_DOUT[31]  = 1'b1;
      "4b":  force dut.\u_core.u_linebuf.u_lb_0_1.u_macro .B_DOUT[22]  = 1'b0;
      "5b":  force dut.\u_core.u_linebuf.u_lb_0_2.u_macro .B_DOUT[16]  = 1'b1;
      "6b":  force dut.\u_core.u_linebuf.u_lb_0_3.u_macro .B_DOUT[3]   = 1'b0;
      "7b":  force dut.\u_core.u_linebuf.u_lb_1_0.u_macro .B_DOUT[12]  = 1'b1;
      "8b":  force dut.\u_core.u_linebuf.u_lb_1_1.u_macro .B_DOUT[0]   = 1'b0;
      "9b":  force dut.\u_core.u_linebuf.u_lb_1_2.u_macro .B_DOUT[7]   = 1'b0;
      "10b": force dut.\u_core.u_linebuf.u_lb_1_3.u_macro .B_DOUT[25]  = 1'b1;
`else
      "0a":  force dut.u_core.u_list_ram.u_macro.A_DOUT[5]             = 1'b1;
      "1a":  force dut.u_core.u_bmp_ram_0.u_macro.A_DOUT[40]           = 1'b0;
      "2a":  force dut.u_core.u_bmp_ram_1.u_macro.A_DOUT[63]           = 1'b1;
      "3a":  force dut.u_core.u_linebuf.u_lb_0_0.u_macro.A_DOUT[0]     = 1'b0;
      "4a":  force dut.u_core.u_linebuf.u_lb_0_1.u_macro.A_DOUT[9]     = 1'b1;
      "5a":  force dut.u_core.u_linebuf.u_lb_0_2.u_macro.A_DOUT[18]    = 1'b0;
      "6a":  force dut.u_core.u_linebuf.u_lb_0_3.u_macro.A_DOUT[27]    = 1'b1;
      "7a":  force dut.u_core.u_linebuf.u_lb_1_0.u_macro.A_DOUT[31]    = 1'b0;
      "8a":  force dut.u_core.u_linebuf.u_lb_1_1.u_macro.A_DOUT[24]    = 1'b1;
      "9a":  force dut.u_core.u_linebuf.u_lb_1_2.u_macro.A_DOUT[13]    = 1'b1;
      "10a": force dut.u_core.u_linebuf.u_lb_1_3.u_macro.A_DOUT[2]     = 1'b0;
      "3b":  force dut.u_core.u_linebuf.u_lb_0_0.u_macro.B_DOUT[31]    = 1'b1;
      "4b":  force dut.u_core.u_linebuf.u_lb_0_1.u_macro.B_DOUT[22]    = 1'b0;
      "5b":  force dut.u_core.u_linebuf.u_lb_0_2.u_macro.B_DOUT[16]    = 1'b1;
      "6b":  force dut.u_core.u_linebuf.u_lb_0_3.u_macro.B_DOUT[3]     = 1'b0;
      "7b":  force dut.u_core.u_linebuf.u_lb_1_0.u_macro.B_DOUT[12]    = 1'b1;
      "8b":  force dut.u_core.u_linebuf.u_lb_1_1.u_macro.B_DOUT[0]     = 1'b0;
      "9b":  force dut.u_core.u_linebuf.u_lb_1_2.u_macro.B_DOUT[7]     = 1'b0;
      "10b": force dut.u_core.u_linebuf.u_lb_1_3.u_macro.B_DOUT[25]    = 1'b1;
`endif
      default: $fatal(1, "march: no stuck bit for macro %0d port %s", stuck_macro, stuck_port);
    endcase
  end

  // ==========================================================================
  // Run time at the ports
  // ==========================================================================

  // Counted from the last SCLK edge of the START write to the rise of irq,
  // which is registered from BIST_DONE one core cycle later.
  int core_edges     = 0;
  int sclk_core_edge = 0;
  int irq_core_edge  = -1;

  always @(posedge clk_core)
    core_edges++;

  always @(posedge spi_sclk)
    sclk_core_edge = core_edges;

  always @(posedge irq)
    if (irq_core_edge < 0)
      irq_core_edge = core_edges;

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic string macro_name(int index);
    string name;
    if (index == 0)
      name = "display list";
    else if (index <= 2)
      name = $sformatf("bitmap bank %0d", index - 1);
    else
      name = $sformatf("line buffer %0d lane %0d", (index - 3) / 4, (index - 3) % 4);
    while (name.len() < 22)
      name = {name, " "};
    return name;
  endfunction

  initial begin
    logic [31:0] status;
    logic [31:0] result;
    logic [10:0] expected;
    realtime     started;
    int          start_edge;
    int          done_cycles;
    int          failures;

    #(100.0);
    rst_n = 1;
    #(10 * core_period);
    expected = stuck_macro < 0 ? '0 : 11'(1) << stuck_macro;

    host.write_word(REG_IRQ_ENABLE, 32'h00000004);
    host.write_word(REG_BIST_CTRL, 32'h00000001);
    started    = $realtime;
    start_edge = sclk_core_edge;

    host.read_word(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_BIST_DONE] !== 1'b0)
      $fatal(1, "march: STATUS 0x%08h right after the start, expected BIST_BUSY 1 and BIST_DONE 0", status);

    do begin
      #(POLL_GAP);
      host.read_word(REG_STATUS, status);
      if ($isunknown(status))
        $fatal(1, "march: STATUS read 0x%08h at %0.1f us", status, $realtime / 1000.0);
    end while (!status[STATUS_BIST_DONE] && $realtime - started < BIST_CYCLES * core_period + POLL_GAP);
    if (!status[STATUS_BIST_DONE])
      $fatal(1, "march: BIST_DONE still 0 after %0.1f us", ($realtime - started) / 1000.0);
    $display("march: BIST_DONE seen %0.1f us after the start", ($realtime - started) / 1000.0);

    done_cycles = irq_core_edge - start_edge - 1;
    $display("march: BIST_DONE rose %0d core cycles after the last SCLK edge of the START write", done_cycles);

    host.read_word(REG_BIST_RESULT, result);
    if ($isunknown(result) || !result[RESULT_DONE])
      $fatal(1, "march: BIST_RESULT read 0x%08h, DONE not set", result);
    for (int index = 0; index < MACROS; index++)
      $display("march: macro %2d  %s %s", index, macro_name(index), result[index] ? "fail" : "pass");

    failures = 0;
    if (result[10:0] !== expected) begin
      $display("march: fail flags 0x%03h, expected 0x%03h", result[10:0], expected);
      failures++;
    end
    if (status[STATUS_BIST_FAIL] !== |expected) begin
      $display("march: STATUS.BIST_FAIL is %b, expected %b", status[STATUS_BIST_FAIL], |expected);
      failures++;
    end
    if (irq !== 1'b1 || irq_core_edge < 0) begin
      $display("march: irq is %b with BIST_DONE enabled", irq);
      failures++;
    end
    if (irq_core_edge >= 0 && (done_cycles < MARCH_CYCLES || done_cycles > BIST_CYCLES)) begin
      $display("march: BIST took %0d core cycles, outside %0d to %0d", done_cycles, MARCH_CYCLES, BIST_CYCLES);
      failures++;
    end
    if (failures != 0)
      $fatal(1, "march: FAIL with stuck=%s", stuck_case);
    $display("march: PASS with stuck=%s, fail flags 0x%03h", stuck_case, result[10:0]);
    $finish;
  end

endmodule
