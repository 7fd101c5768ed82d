// ============================================================================
// regs.sv  Control, status, timing and BIST registers
// ============================================================================

module regs (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // host access
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // status sources
  input  logic        underrun_set,
  input  logic        host_err_set,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [10:0] bist_fail,
  input  logic        clear_busy,
  input  logic        display_active,
  input  logic        eng_start,
  input  logic [8:0]  eng_line,
  input  logic [11:0] line_cycles,
  input  logic        line_cycles_valid,

  // control
  output logic        display_en,
  output logic        engine_reset,
  output logic        scanout_reset,
  output logic        hsync_pol,
  output logic        vsync_pol,
  output logic [23:0] clear_color,
  output logic [10:0] h_total,
  output logic [10:0] hsync_start,
  output logic [10:0] hsync_end,
  output logic [9:0]  v_total,
  output logic [9:0]  vsync_start,
  output logic [9:0]  vsync_end,
  output logic        bist_start,
  output logic        irq
);

  // ------------------------------------------------------------------------
  // Offsets and reset values
  // ------------------------------------------------------------------------

  localparam logic [5:0]  REG_ID            = 6'h00;
  localparam logic [5:0]  REG_CTRL          = 6'h01;
  localparam logic [5:0]  REG_STATUS        = 6'h02;
  localparam logic [5:0]  REG_IRQ_ENABLE    = 6'h03;
  localparam logic [5:0]  REG_CLEAR_COLOR   = 6'h04;
  localparam logic [5:0]  REG_BIST_CTRL     = 6'h05;
  localparam logic [5:0]  REG_BIST_RESULT   = 6'h06;
  localparam logic [5:0]  REG_LINE_CYCLES   = 6'h07;
  localparam logic [5:0]  REG_H_TOTAL       = 6'h08;
  localparam logic [5:0]  REG_H_SYNC        = 6'h09;
  localparam logic [5:0]  REG_V_TOTAL       = 6'h0A;
  localparam logic [5:0]  REG_V_SYNC        = 6'h0B;

  localparam logic [31:0] CHIP_ID           = 32'hADA4_D1E0;
  localparam logic [10:0] H_TOTAL_RESET     = 11'd1056;
  localparam logic [10:0] HSYNC_START_RESET = 11'd840;
  localparam logic [10:0] HSYNC_END_RESET   = 11'd968;
  localparam logic [9:0]  V_TOTAL_RESET     = 10'd525;
  localparam logic [9:0]  VSYNC_START_RESET = 10'd493;
  localparam logic [9:0]  VSYNC_END_RESET   = 10'd496;

  // ------------------------------------------------------------------------
  // Write decode
  // ------------------------------------------------------------------------

  logic write_ctrl;
  logic write_status;
  logic write_irq_enable;
  logic write_clear_color;
  logic write_bist_ctrl;
  logic write_line_cycles;
  logic write_timing;
  logic timing_locked;
  logic timing_refused;

  assign write_ctrl        = reg_write & (reg_addr == REG_CTRL);
  assign write_status      = reg_write & (reg_addr == REG_STATUS);
  assign write_irq_enable  = reg_write & (reg_addr == REG_IRQ_ENABLE);
  assign write_clear_color = reg_write & (reg_addr == REG_CLEAR_COLOR);
  assign write_bist_ctrl   = reg_write & (reg_addr == REG_BIST_CTRL);
  assign write_line_cycles = reg_write & (reg_addr == REG_LINE_CYCLES);
  assign write_timing      = reg_write & (reg_addr[5:2] == 4'h2);

  // The pixel clock reads the timing registers without a synchronizer, so
  // they change only while scanout is off and has acknowledged it.
  assign timing_locked  = display_en | display_active;
  assign timing_refused = write_timing & timing_locked;

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------

  logic [2:0] irq_enable;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      display_en    <= 1'b0;
      engine_reset  <= 1'b0;
      scanout_reset <= 1'b0;
      hsync_pol     <= 1'b0;
      vsync_pol     <= 1'b0;
      irq_enable    <= 3'd0;
      clear_color   <= 24'd0;
      bist_start    <= 1'b0;
    end else begin
      if (write_ctrl) begin
        display_en    <= reg_wdata[0];
        engine_reset  <= reg_wdata[1];
        scanout_reset <= reg_wdata[2];
        hsync_pol     <= reg_wdata[3];
        vsync_pol     <= reg_wdata[4];
      end
      if (write_irq_enable) begin
        irq_enable <= reg_wdata[2:0];
      end
      if (write_clear_color) begin
        clear_color <= reg_wdata[23:0];
      end
      bist_start <= write_bist_ctrl & reg_wdata[0] & ~bist_busy;
    end
  end

  // ------------------------------------------------------------------------
  // Panel timing
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      h_total     <= H_TOTAL_RESET;
      hsync_start <= HSYNC_START_RESET;
      hsync_end   <= HSYNC_END_RESET;
      v_total     <= V_TOTAL_RESET;
      vsync_start <= VSYNC_START_RESET;
      vsync_end   <= VSYNC_END_RESET;
    end else if (write_timing & ~timing_locked) begin
      case (reg_addr[1:0])
        2'd0: begin
          h_total <= reg_wdata[10:0];
        end
        2'd1: begin
          hsync_start <= reg_wdata[10:0];
          hsync_end   <= reg_wdata[26:16];
        end
        2'd2: begin
          v_total <= reg_wdata[9:0];
        end
        default: begin
          vsync_start <= reg_wdata[9:0];
          vsync_end   <= reg_wdata[25:16];
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Sticky status
  // ------------------------------------------------------------------------

  logic underrun;
  logic host_err;

  // a new event wins over a write-one-to-clear in the same cycle
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      underrun <= 1'b0;
      host_err <= 1'b0;
    end else begin
      underrun <= underrun_set | (underrun & ~(write_status & reg_wdata[0]));
      host_err <= host_err_set | timing_refused | (host_err & ~(write_status & reg_wdata[1]));
    end
  end

  // ------------------------------------------------------------------------
  // Line figures
  // ------------------------------------------------------------------------

  logic [8:0]  line_started;
  logic [11:0] line_cycles_last;
  logic [11:0] line_cycles_max;
  logic [11:0] line_cycles_new_max;

  assign line_cycles_new_max = (line_cycles > line_cycles_max) ? line_cycles : line_cycles_max;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      line_started     <= 9'd0;
      line_cycles_last <= 12'd0;
      line_cycles_max  <= 12'd0;
    end else begin
      if (eng_start) begin
        line_started <= eng_line;
      end
      if (line_cycles_valid) begin
        line_cycles_last <= line_cycles;
      end
      if (write_line_cycles) begin
        line_cycles_max <= line_cycles_valid ? line_cycles : 12'd0;
      end else if (line_cycles_valid) begin
        line_cycles_max <= line_cycles_new_max;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Interrupt
  // ------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_enable & {bist_done, host_err, underrun});
    end
  end

  // ------------------------------------------------------------------------
  // Read mux
  // ------------------------------------------------------------------------

  // The bridge holds the address until it takes the word a cycle after
  // reg_read, so the mux needs no register of its own.
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_addr)
      REG_ID: begin
        reg_rdata = CHIP_ID;
      end
      REG_CTRL: begin
        reg_rdata[4:0] = {vsync_pol, hsync_pol, scanout_reset, engine_reset, display_en};
      end
      REG_STATUS: begin
        reg_rdata[6:0]   = {display_active, clear_busy, |bist_fail, bist_done, bist_busy, host_err, underrun};
        reg_rdata[24:16] = line_started;
      end
      REG_IRQ_ENABLE: begin
        reg_rdata[2:0] = irq_enable;
      end
      REG_CLEAR_COLOR: begin
        reg_rdata[23:0] = clear_color;
      end
      REG_BIST_RESULT: begin
        reg_rdata[10:0] = bist_fail;
        reg_rdata[16]   = bist_done;
      end
      REG_LINE_CYCLES: begin
        reg_rdata[11:0]  = line_cycles_last;
        reg_rdata[27:16] = line_cycles_max;
      end
      REG_H_TOTAL: begin
        reg_rdata[10:0] = h_total;
      end
      REG_H_SYNC: begin
        reg_rdata[10:0]  = hsync_start;
        reg_rdata[26:16] = hsync_end;
      end
      REG_V_TOTAL: begin
        reg_rdata[9:0] = v_total;
      end
      REG_V_SYNC: begin
        reg_rdata[9:0]   = vsync_start;
        reg_rdata[25:16] = vsync_end;
      end
      default: begin
        reg_rdata = 32'd0;
      end
    endcase
  end

endmodule
