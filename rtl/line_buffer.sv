// ============================================================================
// line_buffer.sv  Line-buffer macros and their port muxes
// ============================================================================

module line_buffer
  import dle_pkg::*;
(
  input  logic                        clk,
  input  logic [LANES-1:0]            clk_lane,

  // engine, one read and one write port per lane
  input  logic [LANES-1:0]            eng_rd_en,
  input  logic [LANES-1:0][7:0]       eng_rd_addr,
  input  logic [LANES-1:0]            eng_rd_buf,
  input  logic [LANES-1:0]            eng_wr_en,
  input  logic [LANES-1:0][7:0]       eng_wr_addr,
  input  logic [LANES-1:0]            eng_wr_buf,
  input  logic [LANES-1:0][31:0]      eng_wr_data,

  // scanout, display-buffer read and clear writes
  input  logic                        scan_rd_en,
  input  logic [7:0]                  scan_rd_addr,
  input  logic                        scan_rd_buf,
  input  logic [1:0][LANES-1:0]       scan_wr_en,
  input  logic [7:0]                  scan_wr_addr,
  input  logic [31:0]                 scan_wr_data,

  // port A capture registers, by buffer and lane
  output logic [1:0][LANES-1:0][31:0] lb_q,

  // test pins, by buffer * 4 + lane
  input  logic [2*LANES-1:0]          lb_a_bist_clk,
  input  logic [2*LANES-1:0]          lb_a_bist_en,
  input  logic [2*LANES-1:0]          lb_a_bist_men,
  input  logic [2*LANES-1:0]          lb_a_bist_wen,
  input  logic [2*LANES-1:0]          lb_a_bist_ren,
  input  logic [2*LANES-1:0][7:0]     lb_a_bist_addr,
  input  logic [2*LANES-1:0][31:0]    lb_a_bist_din,
  input  logic [2*LANES-1:0][31:0]    lb_a_bist_bm,
  input  logic [2*LANES-1:0]          lb_b_bist_clk,
  input  logic [2*LANES-1:0]          lb_b_bist_en,
  input  logic [2*LANES-1:0]          lb_b_bist_men,
  input  logic [2*LANES-1:0]          lb_b_bist_wen,
  input  logic [2*LANES-1:0]          lb_b_bist_ren,
  input  logic [2*LANES-1:0][7:0]     lb_b_bist_addr,
  input  logic [2*LANES-1:0][31:0]    lb_b_bist_din,
  input  logic [2*LANES-1:0][31:0]    lb_b_bist_bm,
  output logic [2*LANES-1:0][31:0]    lb_b_dout
);

  // ==========================================================================
  // Port muxes
  // ==========================================================================

  logic [1:0][LANES-1:0]       a_men;
  logic [1:0][LANES-1:0][7:0]  a_addr;
  logic [1:0][LANES-1:0]       b_men;
  logic [1:0][LANES-1:0][7:0]  b_addr;
  logic [1:0][LANES-1:0][31:0] b_din;

  // Each requester names its own buffer, so a stage-6 write that is still
  // in flight at a swap lands in the buffer it was read from. The engine
  // and the scanout never share a macro in one cycle; if they did, the
  // engine would win.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic engine_read;
      logic engine_write;

      assign engine_read  = eng_rd_en[lane] & (eng_rd_buf[lane] == 1'(buffer));
      assign engine_write = eng_wr_en[lane] & (eng_wr_buf[lane] == 1'(buffer));

      assign a_men[buffer][lane]  = engine_read | (scan_rd_en & (scan_rd_buf == 1'(buffer)));
      assign a_addr[buffer][lane] = engine_read ? eng_rd_addr[lane] : scan_rd_addr;

      assign b_men[buffer][lane]  = engine_write | scan_wr_en[buffer][lane];
      assign b_addr[buffer][lane] = engine_write ? eng_wr_addr[lane] : scan_wr_addr;
      assign b_din[buffer][lane]  = engine_write ? eng_wr_data[lane] : scan_wr_data;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  dle_sram_linebuf u_lb_0_0 (
    .a_clk       (clk),
    .a_men       (a_men[0][0]),
    .a_ren       (a_men[0][0]),
    .a_addr      (a_addr[0][0]),
    .clk_capture (clk_lane[0]),
    .a_dout_q    (lb_q[0][0]),
    .b_clk       (clk),
    .b_men       (b_men[0][0]),
    .b_wen       (b_men[0][0]),
    .b_addr      (b_addr[0][0]),
    .b_din       (b_din[0][0]),
    .b_bm        ({32{1'b1}}),
    .b_dout      (lb_b_dout[0]),
    .a_bist_clk  (lb_a_bist_clk[0]),
    .a_bist_en   (lb_a_bist_en[0]),
    .a_bist_men  (lb_a_bist_men[0]),
    .a_bist_wen  (lb_a_bist_wen[0]),
    .a_bist_ren  (lb_a_bist_ren[0]),
    .a_bist_addr (lb_a_bist_addr[0]),
    .a_bist_din  (lb_a_bist_din[0]),
    .a_bist_bm   (lb_a_bist_bm[0]),
    .b_bist_clk  (lb_b_bist_clk[0]),
    .b_bist_en   (lb_b_bist_en[0]),
    .b_bist_men  (lb_b_bist_men[0]),
    .b_bist_wen  (lb_b_bist_wen[0]),
    .b_bist_ren  (lb_b_bist_ren[0]),
    .b_bist_addr (lb_b_bist_addr[0]),
    .b_bist_din  (lb_b_bist_din[0]),
    .b_bist_bm   (lb_b_bist_bm[0])
  );

  dle_sram_linebuf u_lb_0_1 (
    .a_clk       (clk),
    .a_men       (a_men[0][1]),
    .a_ren       (a_men[0][1]),
    .a_addr      (a_addr[0][1]),
    .clk_capture (clk_lane[1]),
    .a_dout_q    (lb_q[0][1]),
    .b_clk       (clk),
    .b_men       (b_men[0][1]),
    .b_wen       (b_men[0][1]),
    .b_addr      (b_addr[0][1]),
    .b_din       (b_din[0][1]),
    .b_bm        ({32{1'b1}}),
    .b_dout      (lb_b_dout[1]),
    .a_bist_clk  (lb_a_bist_clk[1]),
    .a_bist_en   (lb_a_bist_en[1]),
    .a_bist_men  (lb_a_bist_men[1]),
    .a_bist_wen  (lb_a_bist_wen[1]),
    .a_bist_ren  (lb_a_bist_ren[1]),
    .a_bist_addr (lb_a_bist_addr[1]),
    .a_bist_din  (lb_a_bist_din[1]),
    .a_bist_bm   (lb_a_bist_bm[1]),
    .b_bist_clk  (lb_b_bist_clk[1]),
    .b_bist_en   (lb_b_bist_en[1]),
    .b_bist_men  (lb_b_bist_men[1]),
    .b_bist_wen  (lb_b_bist_wen[1]),
    .b_bist_ren  (lb_b_bist_ren[1]),
    .b_bist_addr (lb_b_bist_addr[1]),
    .b_bist_din  (lb_b_bist_din[1]),
    .b_bist_bm   (lb_b_bist_bm[1])
  );

  dle_sram_linebuf u_lb_0_2 (
    .a_clk       (clk),
    .a_men       (a_men[0][2]),
    .a_ren       (a_men[0][2]),
    .a_addr      (a_addr[0][2]),
    .clk_capture (clk_lane[2]),
    .a_dout_q    (lb_q[0][2]),
    .b_clk       (clk),
    .b_men       (b_men[0][2]),
    .b_wen       (b_men[0][2]),
    .b_addr      (b_addr[0][2]),
    .b_din       (b_din[0][2]),
    .b_bm        ({32{1'b1}}),
    .b_dout      (lb_b_dout[2]),
    .a_bist_clk  (lb_a_bist_clk[2]),
    .a_bist_en   (lb_a_bist_en[2]),
    .a_bist_men  (lb_a_bist_men[2]),
    .a_bist_wen  (lb_a_bist_wen[2]),
    .a_bist_ren  (lb_a_bist_ren[2]),
    .a_bist_addr (lb_a_bist_addr[2]),
    .a_bist_din  (lb_a_bist_din[2]),
    .a_bist_bm   (lb_a_bist_bm[2]),
    .b_bist_clk  (lb_b_bist_clk[2]),
    .b_bist_en   (lb_b_bist_en[2]),
    .b_bist_men  (lb_b_bist_men[2]),
    .b_bist_wen  (lb_b_bist_wen[2]),
    .b_bist_ren  (lb_b_bist_ren[2]),
    .b_bist_addr (lb_b_bist_addr[2]),
    .b_bist_din  (lb_b_bist_din[2]),
    .b_bist_bm   (lb_b_bist_bm[2])
  );

  dle_sram_linebuf u_lb_0_3 (
    .a_clk       (clk),
    .a_men       (a_men[0][3]),
    .a_ren       (a_men[0][3]),
    .a_addr      (a_addr[0][3]),
    .clk_capture (clk_lane[3]),
    .a_dout_q    (lb_q[0][3]),
    .b_clk       (clk),
    .b_men       (b_men[0][3]),
    .b_wen       (b_men[0][3]),
    .b_addr      (b_addr[0][3]),
    .b_din       (b_din[0][3]),
    .b_bm        ({32{1'b1}}),
    .b_dout      (lb_b_dout[3]),
    .a_bist_clk  (lb_a_bist_clk[3]),
    .a_bist_en   (lb_a_bist_en[3]),
    .a_bist_men  (lb_a_bist_men[3]),
    .a_bist_wen  (lb_a_bist_wen[3]),
    .a_bist_ren  (lb_a_bist_ren[3]),
    .a_bist_addr (lb_a_bist_addr[3]),
    .a_bist_din  (lb_a_bist_din[3]),
    .a_bist_bm   (lb_a_bist_bm[3]),
    .b_bist_clk  (lb_b_bist_clk[3]),
    .b_bist_en   (lb_b_bist_en[3]),
    .b_bist_men  (lb_b_bist_men[3]),
    .b_bist_wen  (lb_b_bist_wen[3]),
    .b_bist_ren  (lb_b_bist_ren[3]),
    .b_bist_addr (lb_b_bist_addr[3]),
    .b_bist_din  (lb_b_bist_din[3]),
    .b_bist_bm   (lb_b_bist_bm[3])
  );

  dle_sram_linebuf u_lb_1_0 (
    .a_clk       (clk),
    .a_men       (a_men[1][0]),
    .a_ren       (a_men[1][0]),
    .a_addr      (a_addr[1][0]),
    .clk_capture (clk_lane[0]),
    .a_dout_q    (lb_q[1][0]),
    .b_clk       (clk),
    .b_men       (b_men[1][0]),
    .b_wen       (b_men[1][0]),
    .b_addr      (b_addr[1][0]),
    .b_din       (b_din[1][0]),
    .b_bm        ({32{1'b1}}),
    .b_dout      (lb_b_dout[4]),
    .a_bist_clk  (lb_a_bist_clk[4]),
    .a_bist_en   (lb_a_bist_en[4]),
    .a_bist_men  (lb_a_bist_men[4]),
    .a_bist_wen  (lb_a_bist_wen[4]),
    .a_bist_ren  (lb_a_bist_ren[4]),
    .a_bist_addr (lb_a_bist_addr[4]),
    .a_bist_din  (lb_a_bist_din[4]),
    .a_bist_bm   (lb_a_bist_bm[4]),
    .b_bist_clk  (lb_b_bist_clk[4]),
    .b_bist_en   (lb_b_bist_en[4]),
    .b_bist_men  (lb_b_bist_men[4]),
    .b_bist_wen  (lb_b_bist_wen[4]),
    .b_bist_ren  (lb_b_bist_ren[4]),
    .b_bist_addr (lb_b_bist_addr[4]),
    .b_bist_din  (lb_b_bist_din[4]),
    .b_bist_bm   (lb_b_bist_bm[4])
  );

  dle_sram_linebuf u_lb_1_1 (
    .a_clk       (clk),
    .a_men       (a_men[1][1]),
    .a_ren       (a_men[1][1]),
    .a_addr      (a_addr[1][1]),
    .clk_capture (clk_lane[1]),
    .a_dout_q    (lb_q[1][1]),
    .b_clk       (clk),
    .b_men       (b_men[1][1]),
    .b_wen       (b_men[1][1]),
    .b_addr      (b_addr[1][1]),
    .b_din       (b_din[1][1]),
    .b_bm        ({32{1'b1}}),
    .b_dout      (lb_b_dout[5]),
    .a_bist_clk  (lb_a_bist_clk[5]),
    .a_bist_en   (lb_a_bist_en[5]),
    .a_bist_men  (lb_a_bist_men[5]),
    .a_bist_wen  (lb_a_bist_wen[5]),
    .a_bist_ren  (lb_a_bist_ren[5]),
    .a_bist_addr (lb_a_bist_addr[5]),
    .a_bist_din  (lb_a_bist_din[5]),
    .a_bist_bm   (lb_a_bist_bm[5]),
    .b_bist_clk  (lb_b_bist_clk[5]),
    .b_bist_en   (lb_b_bist_en[5]),
    .b_bist_men  (lb_b_bist_men[5]),
    .b_bist_wen  (lb_b_bist_wen[5]),
    .b_bist_ren  (lb_b_bist_ren[5]),
    .b_bist_addr (lb_b_bist_addr[5]),
    .b_bist_din  (lb_b_bist_din[5]),
    .b_bist_bm   (lb_b_bist_bm[5])
  );

  dle_sram_linebuf u_lb_1_2 (
    .a_clk       (clk),
    .a_men       (a_men[1][2]),
    .a_ren       (a_men[1][2]),
    .a_addr      (a_addr[1][2]),
    .clk_capture (clk_lane[2]),
    .a_dout_q    (lb_q[1][2]),
    .b_clk       (clk),
    .b_men       (b_men[1][2]),
    .b_wen       (b_men[1][2]),
    .b_addr      (b_addr[1][2]),
    .b_din       (b_din[1][2]),
    .b_bm        ({32{1'b1}}),
    .b_dout      (lb_b_dout[6]),
    .a_bist_clk  (lb_a_bist_clk[6]),
    .a_bist_en   (lb_a_bist_en[6]),
    .a_bist_men  (lb_a_bist_men[6]),
    .a_bist_wen  (lb_a_bist_wen[6]),
    .a_bist_ren  (lb_a_bist_ren[6]),
    .a_bist_addr (lb_a_bist_addr[6]),
    .a_bist_din  (lb_a_bist_din[6]),
    .a_bist_bm   (lb_a_bist_bm[6]),
    .b_bist_clk  (lb_b_bist_clk[6]),
    .b_bist_en   (lb_b_bist_en[6]),
    .b_bist_men  (lb_b_bist_men[6]),
    .b_bist_wen  (lb_b_bist_wen[6]),
    .b_bist_ren  (lb_b_bist_ren[6]),
    .b_bist_addr (lb_b_bist_addr[6]),
    .b_bist_din  (lb_b_bist_din[6]),
    .b_bist_bm   (lb_b_bist_bm[6])
  );

  dle_sram_linebuf u_lb_1_3 (
    .a_clk       (clk),
    .a_men       (a_men[1][3]),
    .a_ren       (a_men[1][3]),
    .a_addr      (a_addr[1][3]),
    .clk_capture (clk_lane[3]),
    .a_dout_q    (lb_q[1][3]),
    .b_clk       (clk),
    .b_men       (b_men[1][3]),
    .b_wen       (b_men[1][3]),
    .b_addr      (b_addr[1][3]),
    .b_din       (b_din[1][3]),
    .b_bm        ({32{1'b1}}),
    .b_dout      (lb_b_dout[7]),
    .a_bist_clk  (lb_a_bist_clk[7]),
    .a_bist_en   (lb_a_bist_en[7]),
    .a_bist_men  (lb_a_bist_men[7]),
    .a_bist_wen  (lb_a_bist_wen[7]),
    .a_bist_ren  (lb_a_bist_ren[7]),
    .a_bist_addr (lb_a_bist_addr[7]),
    .a_bist_din  (lb_a_bist_din[7]),
    .a_bist_bm   (lb_a_bist_bm[7]),
    .b_bist_clk  (lb_b_bist_clk[7]),
    .b_bist_en   (lb_b_bist_en[7]),
    .b_bist_men  (lb_b_bist_men[7]),
    .b_bist_wen  (lb_b_bist_wen[7]),
    .b_bist_ren  (lb_b_bist_ren[7]),
    .b_bist_addr (lb_b_bist_addr[7]),
    .b_bist_din  (lb_b_bist_din[7]),
    .b_bist_bm   (lb_b_bist_bm[7])
  );

endmodule
