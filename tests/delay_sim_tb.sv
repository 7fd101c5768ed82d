// ============================================================================
// delay_sim_tb.sv  Final netlist with layout delays, checked at the pins
// ============================================================================

`timescale 1ns/1ps

module delay_sim_tb;

  localparam realtime CORE_PERIOD   = 8.696;
  localparam realtime PIX_PERIOD    = 30.03;
  localparam realtime PIX_PHASE     = 7.31;
  localparam realtime SPI_PERIOD    = 33.33;
  localparam realtime SETTLE        = 200.0;
  localparam realtime RESET_AFTER   = 103.7;
  localparam realtime CS_SETUP      = 21.0;
  localparam realtime CS_HIGH       = 40.0;
  localparam realtime RELEASE_LIMIT = 33.3;
  localparam realtime SPI_VALID     = 18.3;
  localparam realtime PANEL_VALID   = 16.5;
  localparam realtime POLL_GAP      = 20000.0;
  localparam realtime DISPLAY_LIMIT = 200000.0;

  localparam int MARCH_CYCLES = 10240;
  localparam int BIST_CYCLES  = 80000;
  localparam int MACROS       = 11;

  localparam bit [7:0]  COMMAND_WRITE   = 8'h02;
  localparam bit [7:0]  COMMAND_READ    = 8'h0B;
  localparam bit [23:0] LIST_BASE       = 24'h000000;
  localparam bit [23:0] BITMAP_BASE     = 24'h010000;
  localparam bit [23:0] REG_CTRL        = 24'h020004;
  localparam bit [23:0] REG_STATUS      = 24'h020008;
  localparam bit [23:0] REG_IRQ_ENABLE  = 24'h02000C;
  localparam bit [23:0] REG_CLEAR_COLOR = 24'h020010;
  localparam bit [23:0] REG_BIST_CTRL   = 24'h020014;
  localparam bit [23:0] REG_BIST_RESULT = 24'h020018;
  localparam bit [23:0] REG_LINE_CYCLES = 24'h02001C;
  localparam bit [23:0] REG_H_TOTAL     = 24'h020020;

  localparam int STATUS_UNDERRUN       = 0;
  localparam int STATUS_HOST_ERR       = 1;
  localparam int STATUS_BIST_BUSY      = 2;
  localparam int STATUS_BIST_DONE      = 3;
  localparam int STATUS_BIST_FAIL      = 4;
  localparam int STATUS_DISPLAY_ACTIVE = 6;
  localparam int RESULT_DONE           = 16;

  // Panel timing at the reset values of the registers
  localparam int H_ACTIVE     = 800;
  localparam int H_TOTAL      = 1056;
  localparam int H_SYNC_START = 840;
  localparam int H_SYNC_END   = 968;
  localparam int V_ACTIVE     = 480;
  localparam int V_TOTAL      = 525;
  localparam int V_SYNC_START = 493;
  localparam int V_SYNC_END   = 496;

  // ==========================================================================
  // Chip
  // ==========================================================================

  logic       clk_core  = 0;
  logic       clk_pix   = 0;
  logic       spi_sclk  = 0;
  logic       spi_cs_n  = 1;
  logic       rst_n     = 0;
  logic       test_mode = 0;
  logic       scan_en   = 0;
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

  // ==========================================================================
  // Clocks, reset and faults
  // ==========================================================================

  // The clocks start only after every net has settled from its unknown start,
  // so that the first edges meet known data and no timing check fires on the
  // start of the simulation itself. The core clock runs at +period_ns, the
  // 115 MHz grade unless given.
  realtime core_period = CORE_PERIOD;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period) && core_period <= 0.0)
      $fatal(1, "delay: +period_ns=%0.3f, expected a period above 0 ns", core_period);
    $display("delay: clk_core period %0.3f ns", core_period);
    #(SETTLE);
    forever #(core_period / 2.0) clk_core = !clk_core;
  end

  initial begin
    #(SETTLE + PIX_PHASE);
    forever #(PIX_PERIOD / 2.0) clk_pix = !clk_pix;
  end

  int faults = 0;

  function automatic void fault(string text);
    faults++;
    $display("delay: FAULT at %0.3f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================

  bit watching = 0;

  // spi_io floats whenever neither side drives it, so only x is a fault
  // there. While the chip sends read data, the host's samples are checked
  // instead, because the chip reads one word ahead and may drive the unknown
  // content of a word that was never written.
  bit chip_driving = 0;

  function automatic bit has_x(logic [3:0] value);
    foreach (value[bit_index])
      if (value[bit_index] === 1'bx)
        return 1;
    return 0;
  endfunction

  always @(irq or lcd_r or lcd_g or lcd_b or lcd_hsync or lcd_vsync or lcd_de or lcd_pclk or spi_io)
    if (watching && $isunknown({irq, lcd_r, lcd_g, lcd_b, lcd_hsync, lcd_vsync, lcd_de, lcd_pclk}))
      fault($sformatf("unknown output: irq %b r %b g %b b %b hsync %b vsync %b de %b pclk %b",
                      irq, lcd_r, lcd_g, lcd_b, lcd_hsync, lcd_vsync, lcd_de, lcd_pclk));
    else if (watching && !chip_driving && has_x(spi_io))
      fault($sformatf("spi_io is %b", spi_io));

  // ==========================================================================
  // Host port
  // ==========================================================================

  // The host changes its data a fixed time after each rising SCLK edge,
  // within the input delay of 0 to 13 ns, and samples read data just before
  // the next rising edge, as a host at 30 MHz does.
  realtime    spi_input_delay;
  logic [3:0] host_drive    = 4'h0;
  logic       host_enable   = 0;
  realtime    sclk_rise     = 0.0;
  bit         chip_window   = 0;
  realtime    spi_delay_max = 0.0;
  realtime    spi_delay_min = 1.0e9;

  assign spi_io = host_enable ? host_drive : 4'bzzzz;

  always @(posedge spi_sclk)
    sclk_rise = $realtime;

  always @(spi_io)
    if (chip_window) begin
      realtime delay;
      delay = $realtime - sclk_rise;
      if (delay > spi_delay_max)
        spi_delay_max = delay;
      if (delay < spi_delay_min)
        spi_delay_min = delay;
      if (delay > SPI_VALID)
        fault($sformatf("spi_io changed %0.3f ns after the launching SCLK edge", delay));
    end

  task automatic transfer(input bit [7:0] command, input bit [23:0] address,
                          input logic [31:0] write_data[$], input int read_count,
                          output logic [31:0] read_data[$]);
    bit   [3:0]  nibbles[$];
    int          edges;
    logic [31:0] word;
    logic [3:0]  sample;

    nibbles.push_back(command[7:4]);
    nibbles.push_back(command[3:0]);
    for (int i = 5; i >= 0; i--)
      nibbles.push_back(address[4 * i +: 4]);
    foreach (write_data[n])
      for (int i = 7; i >= 0; i--)
        nibbles.push_back(write_data[n][4 * i +: 4]);
    edges = (command == COMMAND_READ) ? 16 + 8 * read_count : nibbles.size();
    read_data.delete();

    spi_cs_n    = 0;
    host_drive  = nibbles[0];
    host_enable = 1;
    #(CS_SETUP);

    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      if (command == COMMAND_READ && edge_index > 8 && edge_index <= 16 && spi_io !== 4'bzzzz)
        fault($sformatf("spi_io %b before edge %0d of a read, expected it released", spi_io, edge_index));
      if (command == COMMAND_READ && edge_index > 16) begin
        sample = spi_io;
        if ($isunknown(sample))
          fault($sformatf("read nibble %b before edge %0d", sample, edge_index));
        word = {word[27:0], sample};
        if ((edge_index - 16) % 8 == 0)
          read_data.push_back(word);
      end

      spi_sclk = 1;
      if (command == COMMAND_READ && edge_index == 16) begin
        chip_window  = 1;
        chip_driving = 1;
      end
      #(spi_input_delay);
      if (edge_index < nibbles.size())
        host_drive = nibbles[edge_index];
      else
        host_enable = 0;
      #(SPI_PERIOD / 2.0 - spi_input_delay);
      spi_sclk = 0;
      #(SPI_PERIOD / 2.0);
    end

    spi_cs_n    = 1;
    chip_window = 0;
    #(RELEASE_LIMIT);
    if (spi_io !== 4'bzzzz)
      fault($sformatf("spi_io %b %0.1f ns after chip select rose", spi_io, RELEASE_LIMIT));
    chip_driving = 0;
    #(CS_HIGH - RELEASE_LIMIT);
  endtask

  task automatic write_words(input bit [23:0] address, input logic [31:0] words[$]);
    logic [31:0] unused[$];
    transfer(COMMAND_WRITE, address, words, 0, unused);
  endtask

  task automatic write_word(input bit [23:0] address, input logic [31:0] value);
    write_words(address, '{value});
  endtask

  task automatic read_words(input bit [23:0] address, input int count, output logic [31:0] words[$]);
    logic [31:0] none[$];
    transfer(COMMAND_READ, address, none, count, words);
  endtask

  task automatic read_word(input bit [23:0] address, output logic [31:0] value);
    logic [31:0] words[$];
    read_words(address, 1, words);
    value = words[0];
  endtask

  // ==========================================================================
  // Panel port
  // ==========================================================================

  // Every panel output must change within PANEL_VALID after the rising edge
  // of lcd_pclk at its pin. A change before that edge shows up here as one
  // almost a whole pixel period late.
  realtime pclk_rise       = 0.0;
  realtime panel_delay_max = 0.0;
  realtime panel_delay_min = 1.0e9;
  int      panel_changes   = 0;
  bit      clk_pix_running = 0;

  initial begin
    #(SETTLE + PIX_PHASE + PIX_PERIOD);
    clk_pix_running = 1;
  end

  always @(posedge lcd_pclk)
    pclk_rise = $realtime;

  always @(lcd_r or lcd_g or lcd_b or lcd_hsync or lcd_vsync or lcd_de)
    if (watching && clk_pix_running) begin
      realtime delay;
      delay = $realtime - pclk_rise;
      panel_changes++;
      if (delay > panel_delay_max)
        panel_delay_max = delay;
      if (delay < panel_delay_min)
        panel_delay_min = delay;
      if (delay > PANEL_VALID)
        fault($sformatf("panel output changed %0.3f ns after the rising edge of lcd_pclk", delay));
    end

  // The panel's view: the outputs sampled at each rising edge of lcd_pclk
  int          sample_count     = 0;
  int          last_de_rise     = -1;
  int          last_de_fall     = -1;
  int          last_hsync_fall  = -1;
  int          hsync_pulses     = 0;
  int          active_lines     = 0;
  int          pixel            = 0;
  logic        previous_de      = 0;
  logic        previous_hsync   = 1;
  logic [17:0] line_pixels[2][H_ACTIVE];
  bit          reset_panel_timing = 1;

  always @(posedge lcd_pclk)
    if (watching && clk_pix_running && reset_panel_timing) begin
      sample_count++;
      if (lcd_vsync !== 1'b1)
        fault("lcd_vsync active outside lines 493 to 495");

      if (lcd_de && !previous_de) begin
        if (last_de_rise >= 0 && sample_count - last_de_rise != H_TOTAL)
          fault($sformatf("lcd_de rose %0d pixel clocks after the last rise", sample_count - last_de_rise));
        if (last_hsync_fall >= 0 && sample_count - last_hsync_fall != H_TOTAL - H_SYNC_START)
          fault($sformatf("lcd_de rose %0d pixel clocks after hsync", sample_count - last_hsync_fall));
        last_de_rise = sample_count;
        pixel = 0;
      end
      if (lcd_de) begin
        if (active_lines < 2 && pixel < H_ACTIVE)
          line_pixels[active_lines][pixel] = {lcd_r, lcd_g, lcd_b};
        pixel++;
      end
      if (!lcd_de && previous_de) begin
        if (pixel != H_ACTIVE)
          fault($sformatf("lcd_de high for %0d pixel clocks", pixel));
        last_de_fall = sample_count;
        active_lines++;
      end

      if (!lcd_hsync && previous_hsync) begin
        if (last_hsync_fall >= 0 && sample_count - last_hsync_fall != H_TOTAL)
          fault($sformatf("hsync fell %0d pixel clocks after the last fall", sample_count - last_hsync_fall));
        if (last_de_fall >= 0 && sample_count - last_de_fall != H_SYNC_START - H_ACTIVE)
          fault($sformatf("hsync fell %0d pixel clocks after lcd_de", sample_count - last_de_fall));
        last_hsync_fall = sample_count;
        hsync_pulses++;
      end
      if (lcd_hsync && !previous_hsync && sample_count - last_hsync_fall != H_SYNC_END - H_SYNC_START)
        fault($sformatf("hsync low for %0d pixel clocks", sample_count - last_hsync_fall));

      previous_de    = lcd_de;
      previous_hsync = lcd_hsync;
    end

  // ==========================================================================
  // Stuck bit
  // ==========================================================================

  // As in the zero-delay march test, the force acts on the output of the
  // kit's macro model, behind every register of the design.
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
      default: $fatal(1, "delay: no stuck bit for macro %0d port %s", stuck_macro, stuck_port);
    endcase
  end

  // ==========================================================================
  // BIST over SPI
  // ==========================================================================

  // Core clock edges from the last SCLK edge of the START write to the rise
  // of irq, which follows BIST_DONE by one core cycle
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

  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] result;
    logic [10:0] expected;
    realtime     started;
    int          start_edge;
    int          done_cycles;

    expected = stuck_macro < 0 ? '0 : 11'(1) << stuck_macro;
    write_word(REG_IRQ_ENABLE, 32'h00000004);
    write_word(REG_BIST_CTRL, 32'h00000001);
    started    = $realtime;
    start_edge = sclk_core_edge;

    read_word(REG_STATUS, status);
    if (status[STATUS_BIST_BUSY] !== 1'b1 || status[STATUS_BIST_DONE] !== 1'b0)
      fault($sformatf("STATUS 0x%08h right after the start, expected BIST_BUSY 1 and BIST_DONE 0", status));

    do begin
      #(POLL_GAP);
      read_word(REG_STATUS, status);
      if ($isunknown(status))
        $fatal(1, "delay: STATUS read 0x%08h at %0.1f us", status, $realtime / 1000.0);
    end while (!status[STATUS_BIST_DONE] && $realtime - started < BIST_CYCLES * core_period + POLL_GAP);
    if (!status[STATUS_BIST_DONE])
      $fatal(1, "delay: BIST_DONE still 0 after %0.1f us", ($realtime - started) / 1000.0);

    done_cycles = irq_core_edge - start_edge - 1;
    $display("delay: BIST_DONE rose %0d core cycles after the last SCLK edge of the START write", done_cycles);
    if (irq_core_edge < 0 || done_cycles < MARCH_CYCLES || done_cycles > BIST_CYCLES)
      fault($sformatf("BIST took %0d core cycles, outside %0d to %0d", done_cycles, MARCH_CYCLES, BIST_CYCLES));

    read_word(REG_BIST_RESULT, result);
    if ($isunknown(result) || !result[RESULT_DONE])
      fault($sformatf("BIST_RESULT read 0x%08h, DONE not set", result));
    for (int index = 0; index < MACROS; index++)
      $display("delay: macro %2d %s", index, result[index] ? "fail" : "pass");
    if (result[10:0] !== expected)
      fault($sformatf("fail flags 0x%03h, expected 0x%03h", result[10:0], expected));
    if (status[STATUS_BIST_FAIL] !== |expected)
      fault($sformatf("STATUS.BIST_FAIL is %b, expected %b", status[STATUS_BIST_FAIL], |expected));
    if (irq !== 1'b1)
      fault($sformatf("irq is %b with BIST_DONE enabled", irq));
  endtask

  // ==========================================================================
  // Memories, registers and a display start
  // ==========================================================================

  function automatic logic [31:0] vertex(int x, int y);
    return {2'b01, 15'(x * 16), 15'(y * 16)};
  endfunction

  localparam bit [23:0] RECT_COLOR  = 24'hFC8004;
  localparam bit [23:0] CLEAR_COLOR = 24'h102030;
  localparam int        RECT_X0     = 16;
  localparam int        RECT_X1     = 48;
  localparam int        RECT_Y1     = 4;

  function automatic logic [17:0] pin_color(bit [23:0] color);
    return {color[23:18], color[15:10], color[7:2]};
  endfunction

  task automatic load_display();
    logic [31:0] list[$];
    logic [31:0] bitmap[$];
    logic [31:0] words[$];

    list = '{{8'h01, RECT_COLOR}, 32'h0D000004, vertex(RECT_X0, 0), vertex(RECT_X1, RECT_Y1),
             32'h0E000000, 32'h00000000};
    bitmap = '{32'h03020100, 32'hA5A5A5A5, 32'h5A5A5A5A, 32'hFFFF0000, 32'h0000FFFF, 32'h89ABCDEF};

    write_words(LIST_BASE, list);
    write_words(BITMAP_BASE, bitmap);
    read_words(LIST_BASE, list.size(), words);
    foreach (list[index])
      if (words[index] !== list[index])
        fault($sformatf("list word %0d read 0x%08h, written 0x%08h", index, words[index], list[index]));
    read_words(BITMAP_BASE, bitmap.size(), words);
    foreach (bitmap[index])
      if (words[index] !== bitmap[index])
        fault($sformatf("bitmap word %0d read 0x%08h, written 0x%08h", index, words[index], bitmap[index]));
    $display("delay: %0d list and %0d bitmap words written and read back", list.size(), bitmap.size());
    write_word(REG_CLEAR_COLOR, {8'h00, CLEAR_COLOR});
  endtask

  // The rectangle covers lines 0 to 3 alone
  function automatic logic [17:0] display_pixel(int line, int x);
    if (x >= RECT_X0 && x < RECT_X1 && line < RECT_Y1)
      return pin_color(RECT_COLOR);
    return pin_color(CLEAR_COLOR);
  endfunction

  task automatic run_display();
    logic [31:0] status;
    logic [31:0] cycles;
    realtime     started;

    load_display();
    write_word(REG_CTRL, 32'h00000001);
    started = $realtime;

    // Lines 523 and 524 come first, then lines 0 and 1 are shown
    fork
      wait (active_lines >= 2 && hsync_pulses >= 4);
      #(DISPLAY_LIMIT);
    join_any
    disable fork;
    if (active_lines < 2 || hsync_pulses < 4)
      $fatal(1, "delay: %0d hsync pulses and %0d active lines %0.1f us after the enable",
             hsync_pulses, active_lines, ($realtime - started) / 1000.0);
    $display("delay: %0d hsync pulses and %0d active lines %0.1f us after the enable",
             hsync_pulses, active_lines, ($realtime - started) / 1000.0);

    for (int line = 0; line < 2; line++)
      for (int x = 0; x < H_ACTIVE; x++) begin
        logic [17:0] expected;
        expected = display_pixel(line, x);
        if (line_pixels[line][x] !== expected) begin
          fault($sformatf("line %0d pixel %0d is 0x%05h, expected 0x%05h", line, x, line_pixels[line][x], expected));
          break;
        end
      end

    read_word(REG_STATUS, status);
    if (status[STATUS_DISPLAY_ACTIVE] !== 1'b1 || status[STATUS_UNDERRUN] !== 1'b0 || status[STATUS_HOST_ERR] !== 1'b0)
      fault($sformatf("STATUS 0x%08h with the display running", status));
    read_word(REG_LINE_CYCLES, cycles);
    $display("delay: LINE_CYCLES 0x%08h, last line %0d core cycles", cycles, cycles[11:0]);
  endtask

  // ==========================================================================
  // Reference workload
  // ==========================================================================

  // The shortest legal line and frame keep the run short. A line of 803
  // pixel clocks lasts 2,773 core cycles at 115 MHz (2,484 at 103 MHz),
  // below the 3,260 of the line deadline, and the one-line vsync pulse falls
  // just ahead of line 0.
  localparam int WORKLOAD_H_TOTAL      = 803;
  localparam int WORKLOAD_H_SYNC_START = 801;
  localparam int WORKLOAD_H_SYNC_END   = 803;
  localparam int WORKLOAD_V_TOTAL      = 483;
  localparam int WORKLOAD_V_SYNC_START = 482;
  localparam int WORKLOAD_V_SYNC_END   = 483;
  localparam int WORKLOAD_LINES        = 8;
  localparam int LINE_DEADLINE         = 3260;
  localparam int LOAD_BURST            = 256;
  localparam int STREAM_BURST          = 128;
  localparam int TRAILING_CLOCKS       = 16;
  localparam int PRINT_LIMIT           = 10;
  localparam realtime WORKLOAD_LIMIT   = 400000.0;

  // Panel pins at every rising edge of lcd_pclk from the enable on, as
  // {de, hsync, vsync, r, g, b}
  bit          recording      = 0;
  logic [20:0] panel_samples[$];
  int          recorded_lines = 0;
  logic        recorded_de    = 0;
  int          irq_samples    = 0;

  always @(posedge lcd_pclk)
    if (recording) begin
      panel_samples.push_back({lcd_de, lcd_hsync, lcd_vsync, lcd_r, lcd_g, lcd_b});
      if (irq !== 1'b0)
        irq_samples++;
      if (lcd_de !== 1'b1 && recorded_de === 1'b1)
        recorded_lines++;
      recorded_de = lcd_de;
    end

  // Host bitmap writes at the full SPI rate into the half of bitmap memory
  // that the workload does not draw from
  bit stream_run    = 0;
  bit stream_done   = 1;
  int stream_next   = 0;
  int stream_pass   = 0;
  int stream_last   = 0;
  int stream_bursts = 0;
  int stream_last_pass;

  task automatic stream_bitmaps();
    logic [31:0] burst[$];
    stream_done = 0;
    while (stream_run) begin
      burst.delete();
      for (int i = 0; i < STREAM_BURST; i++)
        burst.push_back(dle_lists_pkg::dle_lists::stream_word(stream_next + i, stream_pass));
      write_words(BITMAP_BASE + 24'(4 * (dle_lists_pkg::STREAM_FIRST_WORD + stream_next)), burst);
      stream_last      = stream_next;
      stream_last_pass = stream_pass;
      stream_bursts++;
      stream_next += STREAM_BURST;
      if (stream_next >= dle_lists_pkg::STREAM_WORDS) begin
        stream_next = 0;
        stream_pass++;
      end
    end
    stream_done = 1;
  endtask

  task automatic write_long(input bit [23:0] address, input logic [31:0] words[$]);
    logic [31:0] burst[$];
    for (int first = 0; first < words.size(); first += LOAD_BURST) begin
      burst = words[first : (first + LOAD_BURST < words.size() ? first + LOAD_BURST : words.size()) - 1];
      write_words(address + 24'(4 * first), burst);
    end
  endtask

  logic [17:0] workload_pixels[WORKLOAD_LINES][H_ACTIVE];

  task automatic run_workload();
    dle_model_pkg::dle_model model;
    logic [31:0] list[$];
    logic [31:0] glyphs[$];
    logic [31:0] timing[$];
    logic [31:0] words[$];
    logic [31:0] status;
    logic [31:0] cycles;
    int          busiest;
    int          busiest_writes;
    int          busiest_groups;
    int          glyph_words;
    int          first;
    int          start;
    int          position;
    int          h;
    int          v;
    int          compared;
    int          wrong_pixels;
    int          wrong_timing;
    int          blank_samples;
    logic [2:0]  expected_pins;
    logic [20:0] sample;
    realtime     started;

    // Workload and expected lines from the reference model
    model = new();
    dle_lists_pkg::dle_lists::build_workload(model);
    if (dle_check_pkg::failures != 0)
      $fatal(1, "delay: the workload list was not built");
    busiest = -1;
    busiest_writes = -1;
    for (int line = 0; line < WORKLOAD_LINES; line++) begin
      model.render_line(line);
      for (int x = 0; x < H_ACTIVE; x++)
        workload_pixels[line][x] = model.pixel666(x);
      if (model.writes > busiest_writes) begin
        busiest = line;
        busiest_writes = model.writes;
        busiest_groups = model.groups;
      end
    end
    $display("delay: busiest line %0d of lines 0 to %0d, %0d pixel writes in %0d groups",
             busiest, WORKLOAD_LINES - 1, busiest_writes, busiest_groups);
    if (busiest != dle_lists_pkg::WORKLOAD_LINE)
      fault($sformatf("line %0d is the busiest compared line, expected line %0d", busiest,
                      dle_lists_pkg::WORKLOAD_LINE));

    // Memories
    foreach (model.list[index])
      list.push_back(model.list[index]);
    glyph_words = dle_lists_pkg::GLYPH_COUNT * dle_lists_pkg::GLYPH_BYTES / 4;
    for (int index = 0; index < glyph_words; index++)
      glyphs.push_back(model.read_bitmap_word(index));
    write_long(BITMAP_BASE, glyphs);
    write_long(LIST_BASE, list);
    read_words(LIST_BASE + 24'(4 * (list.size() - 8)), 8, words);
    foreach (words[index])
      if (words[index] !== list[list.size() - 8 + index])
        fault($sformatf("list word %0d read 0x%08h, written 0x%08h", list.size() - 8 + index, words[index],
                        list[list.size() - 8 + index]));
    read_words(BITMAP_BASE, 8, words);
    foreach (words[index])
      if (words[index] !== glyphs[index])
        fault($sformatf("bitmap word %0d read 0x%08h, written 0x%08h", index, words[index], glyphs[index]));
    $display("delay: %0d list and %0d bitmap words written, 16 read back", list.size(), glyphs.size());

    // Registers
    timing = '{WORKLOAD_H_TOTAL, (WORKLOAD_H_SYNC_END << 16) | WORKLOAD_H_SYNC_START,
               WORKLOAD_V_TOTAL, (WORKLOAD_V_SYNC_END << 16) | WORKLOAD_V_SYNC_START};
    write_word(REG_IRQ_ENABLE, 32'h00000001);
    write_word(REG_CLEAR_COLOR, {8'h00, model.clear_color});
    write_words(REG_H_TOTAL, timing);
    read_words(REG_H_TOTAL, timing.size(), words);
    foreach (timing[index])
      if (words[index] !== timing[index])
        fault($sformatf("timing register %0d read 0x%08h, written 0x%08h", index, words[index], timing[index]));
    $display("delay: H_TOTAL %0d, H_SYNC %0d to %0d, V_TOTAL %0d, V_SYNC %0d to %0d", WORKLOAD_H_TOTAL,
             WORKLOAD_H_SYNC_START, WORKLOAD_H_SYNC_END, WORKLOAD_V_TOTAL, WORKLOAD_V_SYNC_START,
             WORKLOAD_V_SYNC_END);
    write_word(REG_LINE_CYCLES, 32'h00000000);
    write_word(REG_STATUS, 32'h00000003);

    // Display with the host stream running
    reset_panel_timing = 0;
    recording = 1;
    write_word(REG_CTRL, 32'h00000001);
    started = $realtime;
    stream_run = 1;
    fork
      stream_bitmaps();
    join_none

    fork
      begin
        fork
          wait (recorded_lines >= WORKLOAD_LINES);
          #(WORKLOAD_LIMIT);
        join_any
        disable fork;
      end
    join
    if (recorded_lines < WORKLOAD_LINES)
      $fatal(1, "delay: %0d active lines %0.1f us after the enable", recorded_lines,
             ($realtime - started) / 1000.0);
    repeat (TRAILING_CLOCKS)
      @(posedge lcd_pclk);
    recording = 0;
    $display("delay: %0d active lines %0.1f us after the enable", recorded_lines, ($realtime - started) / 1000.0);
    stream_run = 0;
    wait (stream_done);
    $display("delay: %0d bursts of %0d bitmap words written while the display ran", stream_bursts, STREAM_BURST);

    // Status, line cycles and the last burst
    read_word(REG_LINE_CYCLES, cycles);
    $display("delay: LINE_CYCLES 0x%08h, longest line %0d core cycles", cycles, cycles[27:16]);
    if ($isunknown(cycles) || cycles[27:16] > LINE_DEADLINE || cycles[27:16] < busiest_groups)
      fault($sformatf("LINE_CYCLES.MAX %0d outside %0d to %0d", cycles[27:16], busiest_groups, LINE_DEADLINE));
    read_word(REG_STATUS, status);
    if (status[STATUS_DISPLAY_ACTIVE] !== 1'b1 || status[STATUS_UNDERRUN] !== 1'b0 || status[STATUS_HOST_ERR] !== 1'b0)
      fault($sformatf("STATUS 0x%08h after the workload lines", status));
    if (irq_samples != 0)
      fault($sformatf("irq not low at %0d pixel clocks with the underrun interrupt enabled", irq_samples));
    read_words(BITMAP_BASE + 24'(4 * (dle_lists_pkg::STREAM_FIRST_WORD + stream_last)), STREAM_BURST, words);
    foreach (words[index])
      if (words[index] !== dle_lists_pkg::dle_lists::stream_word(stream_last + index, stream_last_pass)) begin
        fault($sformatf("streamed bitmap word %0d read 0x%08h", stream_last + index, words[index]));
        break;
      end

    // Sync, data enable and pixels at every recorded clock. The pixel side
    // starts at h = 0 of line V_TOTAL - 2, two lines ahead of the first
    // rise of lcd_de, and the pins rest before that.
    first = -1;
    foreach (panel_samples[index])
      if (panel_samples[index][20] === 1'b1) begin
        first = index;
        break;
      end
    start = first - 2 * WORKLOAD_H_TOTAL;
    if (start < 0)
      fault($sformatf("lcd_de rose %0d pixel clocks after the enable was written", first));
    compared = 0;
    wrong_pixels = 0;
    wrong_timing = 0;
    blank_samples = 0;
    foreach (panel_samples[index]) begin
      sample = panel_samples[index];
      position = index - start;
      if (position < 0) begin
        blank_samples++;
        h = 0;
        v = WORKLOAD_V_TOTAL - 2;
        expected_pins = 3'b011;
      end else begin
        h = position % WORKLOAD_H_TOTAL;
        v = (WORKLOAD_V_TOTAL - 2 + position / WORKLOAD_H_TOTAL) % WORKLOAD_V_TOTAL;
        expected_pins = {h < H_ACTIVE && v < 480,
                         !(h >= WORKLOAD_H_SYNC_START && h < WORKLOAD_H_SYNC_END),
                         !(v >= WORKLOAD_V_SYNC_START && v < WORKLOAD_V_SYNC_END)};
      end
      if (sample[20:18] !== expected_pins) begin
        if (wrong_timing++ < PRINT_LIMIT)
          fault($sformatf("pixel clock %0d (h %0d, v %0d): de, hsync, vsync %b, expected %b", index, h, v,
                          sample[20:18], expected_pins));
      end else if (expected_pins[2] && v < WORKLOAD_LINES) begin
        compared++;
        if (sample[17:0] !== workload_pixels[v][h] && wrong_pixels++ < PRINT_LIMIT)
          fault($sformatf("line %0d pixel %0d is 0x%05h, the model gives 0x%05h", v, h, sample[17:0],
                          workload_pixels[v][h]));
      end else if (!expected_pins[2] && sample[17:0] !== 18'h00000) begin
        if (wrong_pixels++ < PRINT_LIMIT)
          fault($sformatf("pixel clock %0d: rgb 0x%05h outside the active area", index, sample[17:0]));
      end
    end
    if (compared != WORKLOAD_LINES * H_ACTIVE)
      fault($sformatf("%0d pixels compared, expected %0d", compared, WORKLOAD_LINES * H_ACTIVE));
    $display("delay: %0d pixel clocks recorded, %0d before the display started, %0d with wrong syncs or lcd_de",
             panel_samples.size(), blank_samples, wrong_timing);
    $display("delay: %0d pixels of lines 0 to %0d compared with the model, %0d wrong", compared,
             WORKLOAD_LINES - 1, wrong_pixels);
  endtask

  // ==========================================================================
  // Engine reset across a line token
  // ==========================================================================

  // ENGINE_RESET is written while line v is shown, ahead of its token, and
  // cleared 400, 800 and 1,200 ns after the token at the pins, so the start
  // of line v + 2 falls inside the reset. The panel timing is that of the
  // workload case.
  localparam int      RESET_CASES      = 3;
  localparam int      RESET_FIRST_LINE = 2;
  localparam int      RESET_LINE_STEP  = 3;
  localparam int      RESET_LINES      = 12;
  localparam int      RESET_BANDS      = 16;
  localparam int      RESET_SALT       = 7;
  localparam int      RESET_SET_H      = 700;
  localparam int      TOKEN_H          = 792;
  localparam int      TOKEN_NOTICE     = 8;
  localparam realtime RELEASE_STEP     = 400.0;
  localparam int      RESET_LEAD       = 30;
  localparam realtime RELEASE_ERROR    = 1.0;
  localparam realtime WRITE_LAST_EDGE  = CS_SETUP + 15.0 * SPI_PERIOD;
  localparam realtime RESET_LIMIT      = 450000.0;

  // Pixel clocks at the pins from the first pixel of line 0 on, and the
  // time of each line's token. The token leaves on the edge that launches
  // pixel 792, which is the edge at which the panel takes pixel 791.
  int      shown_clocks = -1;
  realtime token_edge[RESET_LINES];

  always @(posedge lcd_pclk)
    if (recording) begin
      if (shown_clocks >= 0)
        shown_clocks++;
      else if (lcd_de === 1'b1)
        shown_clocks = 0;
      if (shown_clocks >= 0 && shown_clocks % WORKLOAD_H_TOTAL == TOKEN_H - 1 &&
          shown_clocks / WORKLOAD_H_TOTAL < RESET_LINES)
        token_edge[shown_clocks / WORKLOAD_H_TOTAL] = $realtime;
    end

  logic [17:0] reset_pixels[RESET_LINES][H_ACTIVE];

  task automatic run_engine_reset();
    dle_model_pkg::dle_model model;
    logic [31:0] list[$];
    logic [31:0] timing[$];
    logic [31:0] words[$];
    logic [31:0] status;
    int          reset_line[RESET_CASES];
    int          line_compared[RESET_LINES];
    int          line_wrong[RESET_LINES];
    int          line_clear[RESET_LINES];
    int          line;
    int          distinct;
    int          first;
    int          start;
    int          position;
    int          h;
    int          v;
    int          compared;
    int          wrong_pixels;
    int          wrong_timing;
    logic [2:0]  expected_pins;
    logic [20:0] sample;
    realtime     release_after;
    realtime     set_edge;
    realtime     release_edge;
    realtime     started;

    // List and expected lines from the reference model
    model = new();
    dle_lists_pkg::dle_lists::build_banded(model, RESET_BANDS, RESET_SALT);
    model.clear_color = CLEAR_COLOR;
    foreach (model.list[index]) begin
      list.push_back(model.list[index]);
      if (model.list[index] == dle_model_pkg::cmd_display())
        break;
    end
    for (int row = 0; row < RESET_LINES; row++) begin
      model.render_line(row);
      for (int x = 0; x < H_ACTIVE; x++)
        reset_pixels[row][x] = model.pixel666(x);
    end

    // A line held by the reset must differ from CLEAR_COLOR, or the
    // comparison could not tell a drawn line from a lost one.
    for (int index = 0; index < RESET_CASES; index++) begin
      reset_line[index] = RESET_FIRST_LINE + RESET_LINE_STEP * index + 2;
      distinct = 0;
      for (int x = 0; x < H_ACTIVE; x++)
        if (reset_pixels[reset_line[index]][x] !== pin_color(CLEAR_COLOR))
          distinct++;
      if (distinct == 0)
        fault($sformatf("the model draws line %0d as CLEAR_COLOR", reset_line[index]));
    end

    // Memories and registers
    write_words(LIST_BASE, list);
    read_words(LIST_BASE, list.size(), words);
    foreach (list[index])
      if (words[index] !== list[index])
        fault($sformatf("list word %0d read 0x%08h, written 0x%08h", index, words[index], list[index]));
    $display("delay: %0d list words written and read back", list.size());
    timing = '{WORKLOAD_H_TOTAL, (WORKLOAD_H_SYNC_END << 16) | WORKLOAD_H_SYNC_START,
               WORKLOAD_V_TOTAL, (WORKLOAD_V_SYNC_END << 16) | WORKLOAD_V_SYNC_START};
    write_word(REG_IRQ_ENABLE, 32'h00000001);
    write_word(REG_CLEAR_COLOR, {8'h00, CLEAR_COLOR});
    write_words(REG_H_TOTAL, timing);
    read_words(REG_H_TOTAL, timing.size(), words);
    foreach (timing[index])
      if (words[index] !== timing[index])
        fault($sformatf("timing register %0d read 0x%08h, written 0x%08h", index, words[index], timing[index]));
    write_word(REG_STATUS, 32'h00000003);

    // Display
    reset_panel_timing = 0;
    recording = 1;
    write_word(REG_CTRL, 32'h00000001);
    started = $realtime;

    // Engine resets. The clearing write starts ahead of the token where its
    // last SCLK edge is due sooner than the write lasts, so its start is
    // timed from a pixel clock TOKEN_NOTICE clocks ahead of the token.
    for (int index = 0; index < RESET_CASES; index++) begin
      line = RESET_FIRST_LINE + RESET_LINE_STEP * index;
      release_after = RELEASE_STEP * (index + 1);

      fork
        wait (shown_clocks >= line * WORKLOAD_H_TOTAL + RESET_SET_H);
        #(RESET_LIMIT);
      join_any
      disable fork;
      if (shown_clocks < line * WORKLOAD_H_TOTAL + RESET_SET_H)
        $fatal(1, "delay: line %0d not shown %0.1f us after the enable", line, ($realtime - started) / 1000.0);
      write_word(REG_CTRL, 32'h00000003);
      set_edge = sclk_rise;

      wait (shown_clocks >= line * WORKLOAD_H_TOTAL + TOKEN_H - 1 - TOKEN_NOTICE);
      #(TOKEN_NOTICE * PIX_PERIOD + release_after - WRITE_LAST_EDGE);
      write_word(REG_CTRL, 32'h00000001);
      release_edge = sclk_rise;

      $display("delay: engine reset %0d set %0.1f ns ahead of the token of line %0d, cleared %0.1f ns after it",
               index, token_edge[line] - set_edge, line, release_edge - token_edge[line]);
      if (token_edge[line] - set_edge < RESET_LEAD * core_period)
        fault($sformatf("engine reset %0d set only %0.1f ns ahead of the token", index, token_edge[line] - set_edge));
      if (release_edge - token_edge[line] < release_after - RELEASE_ERROR ||
          release_edge - token_edge[line] > release_after + RELEASE_ERROR)
        fault($sformatf("engine reset %0d cleared %0.1f ns after the token, intended %0.1f ns", index,
                        release_edge - token_edge[line], release_after));
    end

    fork
      wait (recorded_lines >= RESET_LINES);
      #(RESET_LIMIT);
    join_any
    disable fork;
    if (recorded_lines < RESET_LINES)
      $fatal(1, "delay: %0d active lines %0.1f us after the enable", recorded_lines,
             ($realtime - started) / 1000.0);
    repeat (TRAILING_CLOCKS)
      @(posedge lcd_pclk);
    recording = 0;
    $display("delay: %0d active lines %0.1f us after the enable", recorded_lines, ($realtime - started) / 1000.0);

    // Status and interrupt
    read_word(REG_STATUS, status);
    $display("delay: STATUS 0x%08h", status);
    if (status[STATUS_DISPLAY_ACTIVE] !== 1'b1 || status[STATUS_UNDERRUN] !== 1'b0 || status[STATUS_HOST_ERR] !== 1'b0)
      fault($sformatf("STATUS 0x%08h after the engine resets", status));
    if (irq_samples != 0)
      fault($sformatf("irq not low at %0d pixel clocks with the underrun interrupt enabled", irq_samples));

    // Sync, data enable and pixels at every recorded clock, as in the
    // workload case
    first = -1;
    foreach (panel_samples[index])
      if (panel_samples[index][20] === 1'b1) begin
        first = index;
        break;
      end
    start = first - 2 * WORKLOAD_H_TOTAL;
    if (start < 0)
      fault($sformatf("lcd_de rose %0d pixel clocks after the enable was written", first));
    compared = 0;
    wrong_pixels = 0;
    wrong_timing = 0;
    foreach (line_compared[row]) begin
      line_compared[row] = 0;
      line_wrong[row] = 0;
      line_clear[row] = 0;
    end
    foreach (panel_samples[index]) begin
      sample = panel_samples[index];
      position = index - start;
      if (position < 0) begin
        h = 0;
        v = WORKLOAD_V_TOTAL - 2;
        expected_pins = 3'b011;
      end else begin
        h = position % WORKLOAD_H_TOTAL;
        v = (WORKLOAD_V_TOTAL - 2 + position / WORKLOAD_H_TOTAL) % WORKLOAD_V_TOTAL;
        expected_pins = {h < H_ACTIVE && v < 480,
                         !(h >= WORKLOAD_H_SYNC_START && h < WORKLOAD_H_SYNC_END),
                         !(v >= WORKLOAD_V_SYNC_START && v < WORKLOAD_V_SYNC_END)};
      end
      if (sample[20:18] !== expected_pins) begin
        if (wrong_timing++ < PRINT_LIMIT)
          fault($sformatf("pixel clock %0d (h %0d, v %0d): de, hsync, vsync %b, expected %b", index, h, v,
                          sample[20:18], expected_pins));
      end else if (expected_pins[2] && v < RESET_LINES) begin
        compared++;
        line_compared[v]++;
        if (sample[17:0] !== reset_pixels[v][h]) begin
          line_wrong[v]++;
          if (sample[17:0] === pin_color(CLEAR_COLOR))
            line_clear[v]++;
          if (wrong_pixels++ < PRINT_LIMIT)
            fault($sformatf("line %0d pixel %0d is 0x%05h, the model gives 0x%05h", v, h, sample[17:0],
                            reset_pixels[v][h]));
        end
      end else if (!expected_pins[2] && sample[17:0] !== 18'h00000) begin
        if (wrong_pixels++ < PRINT_LIMIT)
          fault($sformatf("pixel clock %0d: rgb 0x%05h outside the active area", index, sample[17:0]));
      end
    end
    if (compared != RESET_LINES * H_ACTIVE)
      fault($sformatf("%0d pixels compared, expected %0d", compared, RESET_LINES * H_ACTIVE));
    $display("delay: %0d pixel clocks recorded, %0d with wrong syncs or lcd_de", panel_samples.size(), wrong_timing);
    for (int index = 0; index < RESET_CASES; index++)
      $display("delay: line %0d after engine reset %0d: %0d pixels compared with the model, %0d wrong, %0d of them CLEAR_COLOR",
               reset_line[index], index, line_compared[reset_line[index]], line_wrong[reset_line[index]],
               line_clear[reset_line[index]]);
    for (int row = 0; row < RESET_LINES; row++)
      if (line_wrong[row] != 0 && !(row inside {reset_line}))
        $display("delay: line %0d: %0d wrong, %0d of them CLEAR_COLOR", row, line_wrong[row], line_clear[row]);
    $display("delay: %0d pixels of lines 0 to %0d compared with the model, %0d wrong", compared,
             RESET_LINES - 1, wrong_pixels);
  endtask

  // ==========================================================================
  // Display disable
  // ==========================================================================

  // Two enables at the reset panel timing, each followed by a disable, then
  // an enable whose first lines are checked. The first write ends in the
  // middle of line 1, which is then the last line sent.
  //
  // The second write ends 3.5 pixel clocks before the end of line 0. The
  // request crosses into clk_pix through a two-flop synchronizer and the
  // pixel side decides at its line end, so it arrives too late for line 0
  // and line 1 must be sent in full as well.
  localparam int      DISABLES        = 2;
  localparam int      DISABLE_RUNS    = DISABLES + 1;
  localparam int      DISABLE_LINE[DISABLES] = '{1, 0};
  localparam real     DISABLE_H[DISABLES]    = '{400.5, 1052.5};
  localparam int      DISABLE_LAST[DISABLES] = '{1, 1};
  localparam int      DISABLE_NOTICE  = 24;
  localparam int      SHOWN_LINES     = 2;
  localparam int      FALL_CYCLES     = 3;
  localparam realtime WRITE_ERROR     = 1.0;
  localparam realtime LINE_TIME       = H_TOTAL * PIX_PERIOD;
  localparam realtime POLL_LIMIT      = 3.0 * LINE_TIME;
  localparam realtime BLANK_HOLD      = 1.25 * LINE_TIME;

  // Pins at every rising edge of lcd_pclk as {irq, de, hsync, vsync, r, g, b},
  // and the pixel clocks and lines since line 0 of the current enable
  bit          tracking     = 0;
  logic [21:0] track_pins[$];
  realtime     track_times[$];
  int          run_clocks   = -1;
  int          run_lines    = 0;
  logic        tracked_de   = 0;

  always @(posedge lcd_pclk)
    if (tracking) begin
      track_pins.push_back({irq, lcd_de, lcd_hsync, lcd_vsync, lcd_r, lcd_g, lcd_b});
      track_times.push_back($realtime);
      if (run_clocks >= 0)
        run_clocks++;
      else if (lcd_de === 1'b1)
        run_clocks = 0;
      if (lcd_de !== 1'b1 && tracked_de === 1'b1)
        run_lines++;
      tracked_de = lcd_de;
    end

  // STATUS reads after each disable
  realtime     poll_start[$];
  realtime     poll_end[$];
  logic [31:0] poll_status[$];
  int          poll_disable[$];

  task automatic run_disable();
    logic [31:0] status;
    int          enable_index[DISABLE_RUNS];
    int          run_start[DISABLE_RUNS];
    int          run_periods[DISABLE_RUNS];
    int          write_index[DISABLES];
    realtime     write_edge[DISABLES];
    realtime     write_h[DISABLES];
    realtime     last_clock[DISABLES];
    int          notice;
    int          first;
    int          run;
    int          position;
    int          h;
    int          v;
    int          compared;
    int          wrong_pixels;
    int          wrong_timing;
    int          irq_high;
    int          pixels_in_line;
    int          run_lines_seen;
    int          sent_lines;
    int          sent_hsyncs;
    int          blank_clocks;
    int          active_reads;
    realtime     zero_read;
    realtime     notice_time;
    realtime     intended;
    realtime     started;
    logic [2:0]  expected_pins;
    logic [21:0] pins;
    logic [21:0] previous;

    load_display();
    write_word(REG_IRQ_ENABLE, 32'h00000001);
    write_word(REG_STATUS, 32'h00000003);
    reset_panel_timing = 0;
    tracking = 1;

    for (int index = 0; index < DISABLE_RUNS; index++) begin
      run_clocks = -1;
      run_lines = 0;
      write_word(REG_CTRL, 32'h00000001);
      enable_index[index] = track_pins.size();
      started = $realtime;
      if (index == DISABLES)
        break;

      // The write starts from a pixel clock DISABLE_NOTICE clocks ahead, so
      // that its last SCLK edge falls at the intended position.
      notice = DISABLE_LINE[index] * H_TOTAL + $rtoi($floor(DISABLE_H[index])) - DISABLE_NOTICE;
      fork
        wait (run_clocks >= notice);
        #(DISPLAY_LIMIT);
      join_any
      disable fork;
      if (run_clocks < notice)
        $fatal(1, "delay: line %0d not shown %0.1f us after the enable", DISABLE_LINE[index],
               ($realtime - started) / 1000.0);
      notice_time = $realtime;
      intended = notice_time + (DISABLE_LINE[index] * H_TOTAL + DISABLE_H[index] - notice) * PIX_PERIOD;
      if (intended - notice_time < WRITE_LAST_EDGE)
        $fatal(1, "delay: disable %0d: a write of %0.1f ns does not fit into the notice of %0.1f ns", index,
               WRITE_LAST_EDGE, intended - notice_time);
      #(intended - notice_time - WRITE_LAST_EDGE);
      write_word(REG_CTRL, 32'h00000000);
      write_edge[index] = sclk_rise;
      write_index[index] = track_pins.size();
      if (write_edge[index] < intended - WRITE_ERROR || write_edge[index] > intended + WRITE_ERROR)
        fault($sformatf("disable %0d: last SCLK edge %0.3f ns from its intended time", index,
                        write_edge[index] - intended));

      // STATUS until DISPLAY_ACTIVE reads 0, then a blank stretch of more
      // than a line
      do begin
        poll_start.push_back($realtime);
        read_word(REG_STATUS, status);
        poll_end.push_back($realtime);
        poll_status.push_back(status);
        poll_disable.push_back(index);
      end while (status[STATUS_DISPLAY_ACTIVE] !== 1'b0 && $realtime - write_edge[index] < POLL_LIMIT);
      if (status[STATUS_DISPLAY_ACTIVE] !== 1'b0)
        fault($sformatf("disable %0d: DISPLAY_ACTIVE still %b %0.1f us after the write", index,
                        status[STATUS_DISPLAY_ACTIVE], ($realtime - write_edge[index]) / 1000.0));
      #(BLANK_HOLD);
      read_word(REG_STATUS, status);
      $display("delay: STATUS 0x%08h %0.1f us after disable %0d", status, ($realtime - write_edge[index]) / 1000.0,
               index);
      if (status[STATUS_DISPLAY_ACTIVE] !== 1'b0 || status[STATUS_UNDERRUN] !== 1'b0 ||
          status[STATUS_HOST_ERR] !== 1'b0)
        fault($sformatf("STATUS 0x%08h after disable %0d, expected DISPLAY_ACTIVE, UNDERRUN and HOST_ERR 0",
                        status, index));
    end

    // A frame after the last enable
    fork
      wait (run_lines >= SHOWN_LINES);
      #(DISPLAY_LIMIT);
    join_any
    disable fork;
    if (run_lines < SHOWN_LINES)
      $fatal(1, "delay: %0d active lines %0.1f us after the last enable", run_lines, ($realtime - started) / 1000.0);
    repeat (TRAILING_CLOCKS)
      @(posedge lcd_pclk);
    tracking = 0;
    read_word(REG_STATUS, status);
    $display("delay: STATUS 0x%08h after the last enable", status);
    if (status[STATUS_DISPLAY_ACTIVE] !== 1'b1 || status[STATUS_UNDERRUN] !== 1'b0 ||
        status[STATUS_HOST_ERR] !== 1'b0)
      fault($sformatf("STATUS 0x%08h with the display running again", status));

    // Each enable starts the pixel side at h = 0 of line V_TOTAL - 2, two
    // lines ahead of its first lcd_de. A run ends with the last line that
    // its disable lets out, and the last run with the record.
    for (int index = 0; index < DISABLE_RUNS; index++) begin
      first = -1;
      for (int sample = enable_index[index]; sample < track_pins.size(); sample++)
        if (track_pins[sample][20] === 1'b1) begin
          first = sample;
          break;
        end
      if (first < 0)
        $fatal(1, "delay: no lcd_de after enable %0d", index);
      run_start[index] = first - 2 * H_TOTAL;
      if (run_start[index] < enable_index[index])
        fault($sformatf("lcd_de rose %0d pixel clocks after enable %0d was written", first - enable_index[index],
                        index));
      run_periods[index] = index < DISABLES ? 2 + DISABLE_LAST[index] + 1 : -1;
    end

    // Sync, data enable, pixels and irq at every recorded clock
    compared = 0;
    wrong_pixels = 0;
    wrong_timing = 0;
    irq_high = 0;
    foreach (track_pins[sample]) begin
      pins = track_pins[sample];
      run = -1;
      for (int index = 0; index < DISABLE_RUNS; index++)
        if (sample >= run_start[index])
          run = index;
      position = run < 0 ? -1 : sample - run_start[run];
      if (run >= 0 && (run_periods[run] < 0 || position < run_periods[run] * H_TOTAL)) begin
        h = position % H_TOTAL;
        v = (V_TOTAL - 2 + position / H_TOTAL) % V_TOTAL;
        expected_pins = {h < H_ACTIVE && v < V_ACTIVE, !(h >= H_SYNC_START && h < H_SYNC_END),
                         !(v >= V_SYNC_START && v < V_SYNC_END)};
      end else begin
        h = -1;
        v = -1;
        expected_pins = 3'b011;
      end
      if (pins[21] !== 1'b0)
        irq_high++;
      if (pins[20:18] !== expected_pins) begin
        if (wrong_timing++ < PRINT_LIMIT)
          fault($sformatf("pixel clock %0d (run %0d, h %0d, v %0d): de, hsync, vsync %b, expected %b", sample, run,
                          h, v, pins[20:18], expected_pins));
      end else if (expected_pins[2]) begin
        compared++;
        if (pins[17:0] !== display_pixel(v, h) && wrong_pixels++ < PRINT_LIMIT)
          fault($sformatf("run %0d line %0d pixel %0d is 0x%05h, expected 0x%05h", run, v, h, pins[17:0],
                          display_pixel(v, h)));
      end else if (pins[17:0] !== 18'h00000) begin
        if (wrong_pixels++ < PRINT_LIMIT)
          fault($sformatf("pixel clock %0d: rgb 0x%05h outside the active area", sample, pins[17:0]));
      end
    end
    if (irq_high != 0)
      fault($sformatf("irq not low at %0d pixel clocks with the underrun interrupt enabled", irq_high));
    if (compared != DISABLE_RUNS * SHOWN_LINES * H_ACTIVE)
      fault($sformatf("%0d pixels compared, expected %0d", compared, DISABLE_RUNS * SHOWN_LINES * H_ACTIVE));

    // Lines at the pins after each write, and DISPLAY_ACTIVE against the
    // start of the last pixel clock, the edge at which the panel takes
    // pixel H_TOTAL - 2 of the last line
    for (int index = 0; index < DISABLES; index++) begin
      run_lines_seen = 0;
      sent_lines = 0;
      sent_hsyncs = 0;
      blank_clocks = 0;
      pixels_in_line = 0;
      previous = track_pins[run_start[index]];
      for (int sample = run_start[index]; sample < run_start[index + 1]; sample++) begin
        pins = track_pins[sample];
        if (pins[20] === 1'b1)
          pixels_in_line++;
        else if (previous[20] === 1'b1) begin
          if (pixels_in_line == H_ACTIVE) begin
            run_lines_seen++;
            if (sample >= write_index[index])
              sent_lines++;
          end
          pixels_in_line = 0;
        end
        if (sample >= write_index[index] && pins[19] === 1'b0 && previous[19] === 1'b1)
          sent_hsyncs++;
        if (sample >= run_start[index] + run_periods[index] * H_TOTAL)
          blank_clocks++;
        previous = pins;
      end
      if (run_lines_seen != DISABLE_LAST[index] + 1)
        fault($sformatf("disable %0d: %0d whole lines after the enable, expected lines 0 to %0d", index,
                        run_lines_seen, DISABLE_LAST[index]));

      last_clock[index] = track_times[run_start[index] + run_periods[index] * H_TOTAL - 2];
      active_reads = 0;
      zero_read = -1.0;
      foreach (poll_status[read])
        if (poll_disable[read] == index) begin
          if ($isunknown(poll_status[read]) || poll_status[read][STATUS_UNDERRUN] !== 1'b0 ||
              poll_status[read][STATUS_HOST_ERR] !== 1'b0)
            fault($sformatf("disable %0d: STATUS read 0x%08h", index, poll_status[read]));
          if (poll_end[read] <= last_clock[index]) begin
            active_reads++;
            if (poll_status[read][STATUS_DISPLAY_ACTIVE] !== 1'b1)
              fault($sformatf("disable %0d: DISPLAY_ACTIVE 0 in a read ended %0.1f ns before the last pixel clock",
                              index, last_clock[index] - poll_end[read]));
          end else if (poll_start[read] >= last_clock[index] + FALL_CYCLES * core_period) begin
            if (poll_status[read][STATUS_DISPLAY_ACTIVE] !== 1'b0)
              fault($sformatf("disable %0d: DISPLAY_ACTIVE 1 in a read started %0.1f ns after the last pixel clock",
                              index, poll_start[read] - last_clock[index]));
          end
          if (poll_status[read][STATUS_DISPLAY_ACTIVE] === 1'b0 && zero_read < 0.0)
            zero_read = poll_start[read] - last_clock[index];
        end
      if (active_reads == 0)
        fault($sformatf("disable %0d: no STATUS read ended before the last pixel clock started", index));

      write_h[index] = (write_edge[index] -
                        track_times[run_start[index] + (2 + DISABLE_LINE[index]) * H_TOTAL]) / PIX_PERIOD;
      $display("delay: disable %0d at h %0.2f of line %0d: last line %0d, %0d whole lines and %0d hsync pulses after the write",
               index, write_h[index], DISABLE_LINE[index], run_lines_seen - 1, sent_lines, sent_hsyncs);
      $display("delay: disable %0d: %0d blank pixel clocks, DISPLAY_ACTIVE 1 in %0d reads before the last pixel clock, read 0 %0.1f ns after it",
               index, blank_clocks, active_reads, zero_read);
    end
    $display("delay: %0d pixel clocks recorded, %0d with wrong syncs or lcd_de", track_pins.size(), wrong_timing);
    $display("delay: %0d pixels of lines 0 and 1 after %0d enables compared, %0d wrong", compared, DISABLE_RUNS,
             wrong_pixels);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string test;

    if (!$value$plusargs("test=%s", test))
      test = "bist";
    if (!$value$plusargs("spi_input_delay=%f", spi_input_delay))
      spi_input_delay = 13.0;
    if (spi_input_delay < 0.0 || spi_input_delay > 13.0)
      $fatal(1, "delay: SPI input delay %0.1f ns outside 0 to 13 ns", spi_input_delay);

    // Reset values at the pins, with the clocks still stopped
    #(SETTLE - 10.0);
    if (spi_io !== 4'bzzzz || irq !== 1'b0 || lcd_de !== 1'b0 || {lcd_r, lcd_g, lcd_b} !== '0 ||
        lcd_hsync !== 1'b1 || lcd_vsync !== 1'b1 || lcd_pclk !== 1'b0)
      fault($sformatf("in reset: spi_io %b irq %b de %b rgb 0x%05h hsync %b vsync %b pclk %b",
                      spi_io, irq, lcd_de, {lcd_r, lcd_g, lcd_b}, lcd_hsync, lcd_vsync, lcd_pclk));
    watching = 1;

    #(10.0 + RESET_AFTER);
    rst_n = 1;
    #(200.0);

    case (test)
      "bist":    run_bist();
      "display": run_display();
      "workload": run_workload();
      "engine_reset": run_engine_reset();
      "disable": run_disable();
      default:   $fatal(1, "delay: no test %s", test);
    endcase

    $display("delay: read data %0.3f to %0.3f ns after the launching SCLK edge", spi_delay_min, spi_delay_max);
    if (panel_changes > 0)
      $display("delay: %0d panel output changes %0.3f to %0.3f ns after the rising edge of lcd_pclk",
               panel_changes, panel_delay_min, panel_delay_max);
    if (faults != 0)
      $fatal(1, "delay: FAIL test=%s stuck=%s, %0d faults", test, stuck_case, faults);
    $display("delay: PASS test=%s stuck=%s", test, stuck_case);
    $finish;
  end

endmodule
