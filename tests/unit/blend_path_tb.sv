// ============================================================================
// blend_path_tb.sv  Unit testbench of the texel, blend and line-buffer path
// ============================================================================

`timescale 1ns / 1ps

module blend_path_tb;
  import dle_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int MIX_CYCLES   = 24000;
  localparam int SCAN_CYCLES  = 3000;
  localparam int RING         = 64;
  localparam int SHOW_ERRORS  = 20;

  // ==========================================================================
  // Clock, reset, random numbers
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[47:16];
  endfunction

  function automatic int pick(input int count);
    return int'(random_word() % count);
  endfunction

  function automatic bit chance(input int percent);
    return pick(100) < percent;
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                        cancel;

  logic                        group_valid;
  prim_t                       group_prim;
  logic [LANES-1:0]            group_lane_mask;
  bmp_terms_t                  group_bmp;
  logic [23:0]                 group_color;
  logic                        bmp_req;
  logic [9:0]                  bmp_addr0;
  logic [9:0]                  bmp_addr1;
  logic [127:0]                bmp_rdata;
  texel_t [LANES-1:0]          texels;

  pixel_op_t [LANES-1:0]       ops;
  logic [LANES-1:0]            rd_en;
  logic [LANES-1:0][7:0]       rd_addr;
  logic [LANES-1:0]            rd_buf;
  logic [LANES-1:0]            wr_en;
  logic [LANES-1:0][7:0]       wr_addr;
  logic [LANES-1:0]            wr_buf;
  logic [LANES-1:0][31:0]      wr_data;
  logic [LANES-1:0]            busy;
  blend_share_t                share;
  logic                        shared_wr_buf;
  logic [7:0]                  shared_wr_addr;

  logic                        scan_rd_en;
  logic [7:0]                  scan_rd_addr;
  logic                        scan_rd_buf;
  logic [1:0][LANES-1:0]       scan_wr_en;
  logic [7:0]                  scan_wr_addr;
  logic [31:0]                 scan_wr_data;
  logic [1:0][LANES-1:0][31:0] lb_q;

  bitmap_unit u_bitmap (
    .clk             (clk),
    .rst_n           (rst_n),
    .cancel          (cancel),
    .group_valid     (group_valid),
    .group_prim      (group_prim),
    .group_lane_mask (group_lane_mask),
    .group_bmp       (group_bmp),
    .group_color     (group_color),
    .bmp_req         (bmp_req),
    .bmp_addr0       (bmp_addr0),
    .bmp_addr1       (bmp_addr1),
    .bmp_rdata       (bmp_rdata),
    .texel           (texels)
  );

  blend_share u_share (
    .clk     (clk),
    .rst_n   (rst_n),
    .op_in   (ops),
    .share   (share),
    .wr_buf  (shared_wr_buf),
    .wr_addr (shared_wr_addr)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_blend
    blend_lane #(
      .LANE (lane)
    ) u_blend (
      .clk      (clk),
      .rst_n    (rst_n),
      .cancel   (cancel),
      .op_in    (ops[lane]),
      .texel_in (texels[lane]),
      .share    (share),
      .rd_en    (rd_en[lane]),
      .rd_addr  (rd_addr[lane]),
      .rd_buf   (rd_buf[lane]),
      .bank_q   ({lb_q[1][lane], lb_q[0][lane]}),
      .wr_en    (wr_en[lane]),
      .wr_data  (wr_data[lane]),
      .busy     (busy[lane])
    );

    assign wr_addr[lane] = shared_wr_addr;
    assign wr_buf[lane]  = shared_wr_buf;
  end

  line_buffer u_linebuf (
    .clk            (clk),
    .clk_lane       ({LANES{clk}}),
    .eng_rd_en      (rd_en),
    .eng_rd_addr    (rd_addr),
    .eng_rd_buf     (rd_buf),
    .eng_wr_en      (wr_en),
    .eng_wr_addr    (wr_addr),
    .eng_wr_buf     (wr_buf),
    .eng_wr_data    (wr_data),
    .scan_rd_en     (scan_rd_en),
    .scan_rd_addr   (scan_rd_addr),
    .scan_rd_buf    (scan_rd_buf),
    .scan_wr_en     (scan_wr_en),
    .scan_wr_addr   (scan_wr_addr),
    .scan_wr_data   (scan_wr_data),
    .lb_q           (lb_q),
    .lb_a_bist_clk  ('0),
    .lb_a_bist_en   ('0),
    .lb_a_bist_men  ('0),
    .lb_a_bist_wen  ('0),
    .lb_a_bist_ren  ('0),
    .lb_a_bist_addr ('0),
    .lb_a_bist_din  ('0),
    .lb_a_bist_bm   ('0),
    .lb_b_bist_clk  ('0),
    .lb_b_bist_en   ('0),
    .lb_b_bist_men  ('0),
    .lb_b_bist_wen  ('0),
    .lb_b_bist_ren  ('0),
    .lb_b_bist_addr ('0),
    .lb_b_bist_din  ('0),
    .lb_b_bist_bm   ('0),
    .lb_b_dout      ()
  );

  // ==========================================================================
  // Bitmap banks, read in cycle t and captured for cycle t+2
  // ==========================================================================

  logic [63:0] bank_even [1024];
  logic [63:0] bank_odd  [1024];
  logic [63:0] raw_even;
  logic [63:0] raw_odd;
  logic [63:0] captured_even;
  logic [63:0] captured_odd;

  always @(posedge clk) begin
    if (bmp_req) begin
      raw_even <= bank_even[bmp_addr0];
      raw_odd  <= bank_odd[bmp_addr1];
    end
    captured_even <= raw_even;
    captured_odd  <= raw_odd;
  end

  assign bmp_rdata = {captured_odd, captured_even};

  function automatic int memory_byte(input int index);
    int word;
    int lane_byte;
    word      = (index >> 3) & 2047;
    lane_byte = index & 7;
    if (word % 2 == 0) begin
      return int'(bank_even[word / 2][8 * lane_byte +: 8]);
    end
    return int'(bank_odd[word / 2][8 * lane_byte +: 8]);
  endfunction

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  function automatic int mul8(input int a, input int b);
    int t;
    t = a * b + 128;
    return (t + (t >> 8)) >> 8;
  endfunction

  function automatic int bits_per_texel(input int format);
    case (format)
      0:       return 1;
      1:       return 2;
      2:       return 4;
      3:       return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int widen5(input int v);
    return (v << 3) | (v >> 2);
  endfunction

  function automatic int widen6(input int v);
    return (v << 2) | (v >> 4);
  endfunction

  // texel at a bit address, as {A, R, G, B}
  function automatic bit [31:0] texel_at(input int format, input int address, input bit [23:0] color);
    int bpp;
    int first;
    int offset;
    int v;
    bpp    = bits_per_texel(format);
    first  = (address % 131072) >> 3;
    offset = address & 7;
    if (bpp < 8) begin
      v = (memory_byte(first) >> (8 - offset - bpp)) & ((1 << bpp) - 1);
    end else if (bpp == 8) begin
      v = memory_byte(first);
    end else begin
      v = memory_byte(first) | (memory_byte((first + 1) % 16384) << 8);
    end
    case (format)
      0:       return {(v != 0) ? 8'd255 : 8'd0, color};
      1:       return {8'(v * 85), color};
      2:       return {8'(v * 17), color};
      3:       return {8'(v), color};
      4:       return {8'd255, 8'(widen5(v >> 11)), 8'(widen6((v >> 5) & 63)), 8'(widen5(v & 31))};
      5:       return {(v >= 32768) ? 8'd255 : 8'd0, 8'(widen5((v >> 10) & 31)), 8'(widen5((v >> 5) & 31)), 8'(widen5(v & 31))};
      default: return {8'(((v >> 12) & 15) * 17), 8'(((v >> 8) & 15) * 17), 8'(((v >> 4) & 15) * 17), 8'((v & 15) * 17)};
    endcase
  endfunction

  function automatic bit compare(input int func, input int a, input int b);
    case (func)
      0:       return 0;
      1:       return a < b;
      2:       return a <= b;
      3:       return a > b;
      4:       return a >= b;
      5:       return a == b;
      6:       return a != b;
      default: return 1;
    endcase
  endfunction

  function automatic int apply_stencil_op(input int op, input int value, input int ref_value);
    case (op)
      0:       return 0;
      2:       return ref_value;
      3:       return (value < 255) ? value + 1 : 255;
      4:       return (value > 0) ? value - 1 : 0;
      5:       return 255 - value;
      default: return value;
    endcase
  endfunction

  function automatic int blend_factor(input int code, input int alpha);
    case (code)
      1:       return 255;
      2:       return alpha;
      3:       return 255 - alpha;
      default: return 0;
    endcase
  endfunction

  // ==========================================================================
  // Planned operations
  // ==========================================================================

  typedef struct {
    bit          valid;
    bit          killed;
    bit          dropped;
    bit          buf_sel;
    int          word;
    int          cov;
    bit          is_bitmap;
    int          scissor_x;
    int          scissor_w;
    draw_state_t state;
    bit [31:0]   texel;
    bit          texel_valid;
  } lane_op_t;

  typedef struct {
    bit          valid;
    bit          is_bitmap;
    bit          dropped;
    bit          buf_sel;
    int          word;
    draw_state_t state;
    int          scissor_x;
    int          scissor_w;
    int          format;
    int          lane0_bit;
    bit [23:0]   color;
    bit [LANES-1:0] mask;
    lane_op_t    lane [LANES];
  } group_plan_t;

  group_plan_t plan [RING];
  bit [31:0]   image [2][LANES][256];
  int          last_write [2][LANES][256];

  int errors;
  int cycle;

  int count_func_pass [8];
  int count_func_fail [8];
  int count_op [8];
  int count_src [8];
  int count_dst [8];
  int count_format [16];
  int count_distance [9];
  int count_scissor_out;
  int count_texel_drop;
  int count_cancel;
  int count_saturate;
  int count_scan_reads;
  int count_writes;
  int count_other_buffer;

  function automatic void report_error(input string text);
    errors++;
    if (errors <= SHOW_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // pixel column of a lane word
  function automatic int pixel_x(input int word, input int lane);
    return 4 * word + lane;
  endfunction

  // expected write of one operation
  function automatic bit model_write(input lane_op_t op, input int lane, input bit [31:0] old, output bit [31:0] result);
    int x;
    int stencil;
    int ref_masked;
    int value_masked;
    bit pass;
    int code;
    int source_alpha;
    int alpha;
    bit [23:0] source;
    int channel;
    int term;
    x = pixel_x(op.word, lane);
    if (op.is_bitmap && !op.texel_valid) begin
      count_texel_drop++;
      return 0;
    end
    if (!(op.state.scissor_row && x >= op.scissor_x && x < ((op.scissor_x + op.scissor_w) % 4096))) begin
      count_scissor_out++;
      return 0;
    end
    stencil      = int'(old[31:24]);
    ref_masked   = int'(op.state.stencil_ref) & int'(op.state.stencil_mask);
    value_masked = stencil & int'(op.state.stencil_mask);
    pass         = compare(int'(op.state.stencil_func), ref_masked, value_masked);
    if (pass) begin
      count_func_pass[op.state.stencil_func]++;
    end else begin
      count_func_fail[op.state.stencil_func]++;
    end
    code = pass ? int'(op.state.stencil_spass) : int'(op.state.stencil_sfail);
    count_op[code]++;
    result[31:24] = 8'(apply_stencil_op(code, stencil, int'(op.state.stencil_ref)));
    if ((code == 3 && stencil == 255) || (code == 4 && stencil == 0)) begin
      count_saturate++;
    end
    if (!pass) begin
      result[23:0] = old[23:0];
      return 1;
    end
    count_src[op.state.blend_src]++;
    count_dst[op.state.blend_dst]++;
    source_alpha = op.is_bitmap ? int'(op.texel[31:24]) : 255;
    alpha        = mul8(mul8(source_alpha, int'(op.state.alpha)), op.cov);
    source       = op.is_bitmap ? op.texel[23:0] : op.state.color;
    for (int c = 0; c < 3; c++) begin
      channel = 8 * c;
      term = mul8(int'(source[channel +: 8]), blend_factor(int'(op.state.blend_src), alpha))
           + mul8(int'(old[channel +: 8]), blend_factor(int'(op.state.blend_dst), alpha));
      result[channel +: 8] = 8'((term > 255) ? 255 : term);
    end
    return 1;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic draw_state_t random_state(output int scissor_x, output int scissor_w);
    draw_state_t state;
    state.color = chance(10) ? (chance(50) ? 24'h000000 : 24'hFFFFFF) : 24'(random_word());
    state.alpha = chance(25) ? 8'd255 : (chance(10) ? 8'd0 : 8'(random_word()));
    if (chance(60)) begin
      scissor_x = 0;
      scissor_w = 2048;
    end else begin
      scissor_x = pick(900);
      scissor_w = pick(4096);
    end
    state.scissor_x0    = 11'(scissor_x);
    state.scissor_x1    = 12'((scissor_x + scissor_w) % 4096);
    state.scissor_row   = chance(92);
    state.stencil_func  = 3'(pick(8));
    state.stencil_ref   = chance(20) ? 8'd0 : 8'(random_word());
    state.stencil_mask  = chance(40) ? 8'hFF : 8'(random_word());
    state.stencil_sfail = 3'(pick(8));
    state.stencil_spass = 3'(pick(8));
    if (chance(40)) begin
      state.blend_src = BLEND_SRC_ALPHA;
      state.blend_dst = BLEND_ONE_MINUS_SRC;
    end else begin
      state.blend_src = 3'(pick(8));
      state.blend_dst = 3'(pick(8));
    end
    return state;
  endfunction

  // Word and buffer of the next group. The four lanes of a group share them,
  // as they do in the engine.
  function automatic int choose_word(input int now, input bit only_zero, output bit buf_sel);
    int word;
    int distance;
    group_plan_t earlier;
    buf_sel = only_zero ? 1'b0 : bit'(pick(2));
    word    = chance(50) ? pick(8) : pick(LINE_WORDS);
    if (chance(55)) begin
      distance = 3 + pick(5);
      earlier  = plan[(now - distance) % RING];
      if (earlier.valid) begin
        word    = earlier.word;
        buf_sel = earlier.buf_sel;
      end
    end else if (!only_zero && chance(20)) begin
      distance = 1 + pick(5);
      earlier  = plan[(now - distance) % RING];
      if (earlier.valid) begin
        word    = earlier.word;
        buf_sel = !earlier.buf_sel;
      end
    end
    return word;
  endfunction

  // A lane may not touch a word that it touched less than three cycles before.
  function automatic bit lane_hazard(input int lane, input int now, input int word, input bit buf_sel);
    group_plan_t earlier;
    for (int d = 1; d <= 2; d++) begin
      earlier = plan[(now - d) % RING];
      if (earlier.valid && earlier.lane[lane].valid && earlier.word == word && earlier.buf_sel == buf_sel) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic group_plan_t random_group(input int now, input bit only_zero);
    group_plan_t g;
    int bpp;
    bit buf_sel;
    g.valid     = 1'b1;
    g.dropped   = 1'b0;
    g.is_bitmap = chance(40);
    g.format    = chance(6) ? 7 + pick(9) : pick(7);
    bpp         = bits_per_texel(g.format);
    g.lane0_bit = chance(10) ? (131072 - pick(4) * 64 - pick(64)) : pick(131072);
    g.lane0_bit = g.lane0_bit - (g.lane0_bit % ((bpp < 8) ? bpp : 8));
    g.color     = 24'(random_word());
    g.mask      = '0;
    g.state     = random_state(g.scissor_x, g.scissor_w);
    g.word      = choose_word(now, only_zero, buf_sel);
    g.buf_sel   = buf_sel;
    if (g.is_bitmap) begin
      g.state.color = g.color;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_op_t op;
      op.valid       = chance(g.is_bitmap ? 75 : 70) && !lane_hazard(lane, now, g.word, g.buf_sel);
      op.killed      = 1'b0;
      op.dropped     = 1'b0;
      op.is_bitmap   = g.is_bitmap;
      op.state       = g.state;
      op.scissor_x   = g.scissor_x;
      op.scissor_w   = g.scissor_w;
      op.cov         = g.is_bitmap ? 255 : (chance(30) ? 255 : (chance(30) ? 1 + pick(16) : 1 + pick(255)));
      op.texel_valid = 1'b0;
      op.texel       = '0;
      op.buf_sel     = g.buf_sel;
      op.word        = g.word;
      if (g.is_bitmap) begin
        g.mask[lane]   = op.valid;
        if (op.valid && g.format < 7) begin
          op.texel_valid = 1'b1;
          op.texel       = texel_at(g.format, g.lane0_bit + lane * bpp, g.color);
        end else if (g.format >= 7 && chance(50)) begin
          op.valid = 1'b0;
        end
      end
      g.lane[lane] = op;
    end
    return g;
  endfunction

  function automatic bmp_terms_t bitmap_terms(input group_plan_t g);
    bmp_terms_t terms;
    int bpp;
    int first;
    bpp   = bits_per_texel(g.format);
    first = g.lane0_bit;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (g.mask[lane]) begin
        first = g.lane0_bit + lane * bpp;
      end
    end
    terms.format    = 4'(g.format);
    terms.bpp_log2  = (bpp == 1) ? 3'd0 : (bpp == 2) ? 3'd1 : (bpp == 4) ? 3'd2 : (bpp == 8) ? 3'd3 : 3'd4;
    terms.lane0_bit = 17'(g.lane0_bit);
    terms.word      = 11'((first % 131072) >> 6);
    return terms;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic void check_texels(input int now);
    group_plan_t g;
    bit          expect_valid;
    g = plan[(now - LAT_PIX) % RING];
    for (int lane = 0; lane < LANES; lane++) begin
      expect_valid = g.valid && g.is_bitmap && !g.dropped && g.lane[lane].texel_valid;
      if (texels[lane].valid !== expect_valid) begin
        report_error($sformatf("lane %0d texel valid %b, expected %b", lane, texels[lane].valid, expect_valid));
      end else if (expect_valid) begin
        count_format[g.format]++;
        if ({texels[lane].a, texels[lane].r, texels[lane].g, texels[lane].b} !== g.lane[lane].texel) begin
          report_error($sformatf("lane %0d format %0d texel %h, expected %h", lane, g.format,
                                 {texels[lane].a, texels[lane].r, texels[lane].g, texels[lane].b},
                                 g.lane[lane].texel));
        end
      end
    end
  endfunction

  // stage 6 writes of this cycle
  function automatic void check_writes(input int now);
    group_plan_t g;
    lane_op_t    op;
    bit          expect_write;
    bit [31:0]   result;
    int          distance;
    g = plan[(now - LAT_PIX - 5) % RING];
    for (int lane = 0; lane < LANES; lane++) begin
      op           = g.lane[lane];
      expect_write = 1'b0;
      if (g.valid && op.valid && !op.killed && !op.dropped) begin
        expect_write = model_write(op, lane, image[op.buf_sel][lane][op.word], result);
      end
      if (wr_en[lane] !== expect_write) begin
        report_error($sformatf("lane %0d write enable %b, expected %b", lane, wr_en[lane], expect_write));
      end else if (expect_write) begin
        if (wr_buf[lane] !== op.buf_sel || wr_addr[lane] !== 8'(op.word) || wr_data[lane] !== result) begin
          report_error($sformatf("lane %0d write %0d:%0d = %h, expected %0d:%0d = %h", lane,
                                 wr_buf[lane], wr_addr[lane], wr_data[lane], op.buf_sel, op.word, result));
        end
        distance = now - last_write[!op.buf_sel][lane][op.word];
        if (distance >= 3 && distance <= 5) begin
          count_other_buffer++;
        end
        distance = now - last_write[op.buf_sel][lane][op.word];
        count_distance[(distance < 8) ? distance : 8]++;
        last_write[op.buf_sel][lane][op.word] = now;
        image[op.buf_sel][lane][op.word]      = result;
        count_writes++;
      end
    end
  endfunction

  // Cancel in this cycle: stages 1 to 5 die in the lanes, and the groups not
  // yet at a lane never arrive.
  function automatic void mark_cancel(input int now);
    for (int age = 0; age <= 8; age++) begin
      int slot;
      slot = (now - age) % RING;
      for (int lane = 0; lane < LANES; lane++) begin
        if (age >= LAT_PIX) begin
          plan[slot].lane[lane].killed = 1'b1;
        end else begin
          plan[slot].lane[lane].dropped = 1'b1;
        end
      end
      if (age < LAT_PIX) begin
        plan[slot].dropped = 1'b1;
      end
    end
  endfunction

  // A line-buffer macro's port A reads only in a cycle in which the engine
  // or the scanout names it, so its capture register holds its word from
  // one read to the next. Sampled at the falling edge: the names sampled two
  // falling edges ago belong to the rising edge whose read the register now
  // holds.
  bit                          hold_check_on;
  bit [1:0][LANES-1:0]         named_q1;
  bit [1:0][LANES-1:0]         named_q2;
  logic [1:0][LANES-1:0][31:0] lb_q_last;
  int                          count_hold;
  int                          count_hold_read;

  always @(negedge clk) begin
    bit [1:0][LANES-1:0] named;
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        named[buffer][lane] = (rd_en[lane] === 1'b1 && rd_buf[lane] === 1'(buffer))
                              || (scan_rd_en === 1'b1 && scan_rd_buf === 1'(buffer));
        if (hold_check_on && !named_q2[buffer][lane]) begin
          count_hold++;
          if (lb_q[buffer][lane] !== lb_q_last[buffer][lane]) begin
            report_error($sformatf("buffer %0d lane %0d port A word changed to %h from %h without a read",
                                   buffer, lane, lb_q[buffer][lane], lb_q_last[buffer][lane]));
          end
        end else if (hold_check_on) begin
          count_hold_read++;
        end
      end
    end
    named_q2  = named_q1;
    named_q1  = named;
    lb_q_last = lb_q;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  function automatic void drive_group(input group_plan_t g);
    group_valid     = g.valid && !g.dropped;
    group_prim      = g.is_bitmap ? PRIM_BITMAP : PRIM_RECT;
    group_lane_mask = g.mask;
    group_bmp       = bitmap_terms(g);
    group_color     = g.color;
  endfunction

  // Every lane carries the group's buffer, word and state, selected or not.
  function automatic void drive_ops(input group_plan_t g);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_op_t op;
      op              = g.lane[lane];
      ops[lane]       = '0;
      if (g.valid) begin
        ops[lane].buf_sel   = g.buf_sel;
        ops[lane].word      = 8'(g.word);
        ops[lane].x         = 10'(pixel_x(g.word, lane));
        ops[lane].state     = g.state;
      end
      if (g.valid && op.valid && !op.dropped) begin
        ops[lane].valid     = 1'b1;
        ops[lane].cov       = 8'(op.cov);
        ops[lane].is_bitmap = op.is_bitmap;
      end
    end
  endfunction

  task automatic idle_inputs();
    cancel          = 1'b0;
    group_valid     = 1'b0;
    group_prim      = PRIM_NONE;
    group_lane_mask = '0;
    group_bmp       = '0;
    group_color     = '0;
    ops             = '0;
    scan_rd_en      = 1'b0;
    scan_rd_addr    = '0;
    scan_rd_buf     = 1'b0;
    scan_wr_en      = '0;
    scan_wr_addr    = '0;
    scan_wr_data    = '0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int          seed;
  group_plan_t empty;
  bit [31:0]   clear_value;

  task automatic next_cycle();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  bit [LANES-1:0][31:0] scan_expect [2];

  // A scanout read is checked two cycles after it was issued, against the
  // words as they stood when it was issued.
  task automatic issue_scan_read(input int word, input int buffer, input int now);
    scan_rd_en   = 1'b1;
    scan_rd_addr = 8'(word);
    scan_rd_buf  = 1'(buffer);
    for (int lane = 0; lane < LANES; lane++) begin
      scan_expect[now % 2][lane] = image[buffer][lane][word];
    end
  endtask

  task automatic check_scan_read(input int word, input int buffer, input int now);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lb_q[buffer][lane] !== scan_expect[now % 2][lane]) begin
        report_error($sformatf("scanout read buffer %0d lane %0d word %0d = %h, expected %h",
                               buffer, lane, word, lb_q[buffer][lane], scan_expect[now % 2][lane]));
      end
    end
    count_scan_reads++;
  endtask

  task automatic read_back_all();
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int word = 0; word < LINE_WORDS + 2; word++) begin
        next_cycle();
        idle_inputs();
        if (word >= 2) begin
          check_scan_read(word - 2, buffer, cycle);
        end
        if (word < LINE_WORDS) begin
          issue_scan_read(word, buffer, cycle);
        end
      end
    end
  endtask

  // one engine cycle
  task automatic engine_cycle(input bit allow_cancel, input bit only_zero, input bit issue);
    int slot;
    check_texels(cycle);
    check_writes(cycle);
    slot = cycle % RING;
    idle_inputs();
    if (allow_cancel && chance(1) && chance(40)) begin
      cancel = 1'b1;
      count_cancel++;
      mark_cancel(cycle);
      plan[slot] = empty;
    end else if (issue && chance(85)) begin
      plan[slot] = random_group(cycle, only_zero);
      drive_group(plan[slot]);
    end else begin
      plan[slot] = empty;
    end
    drive_ops(plan[(cycle - LAT_PIX) % RING]);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      rng = rng ^ longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    end
    errors = 0;
    cycle  = 0;
    empty  = '{default: 0};
    for (int i = 0; i < RING; i++) begin
      plan[i] = empty;
    end
    for (int word = 0; word < 1024; word++) begin
      bank_even[word] = {random_word(), random_word()};
      bank_odd[word]  = {random_word(), random_word()};
    end
    idle_inputs();
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // fill both buffers through the scanout write port, one macro a cycle
    for (int word = 0; word < 256; word++) begin
      for (int bank = 0; bank < 2 * LANES; bank++) begin
        bit [31:0] value;
        next_cycle();
        idle_inputs();
        value = random_word();
        if (chance(10)) begin
          value[31:24] = 8'd0;
        end else if (chance(10)) begin
          value[31:24] = 8'd255;
        end
        scan_wr_en[bank / LANES][bank % LANES] = 1'b1;
        scan_wr_addr = 8'(word);
        scan_wr_data = value;
        image[bank / LANES][bank % LANES][word] = value;
        last_write[bank / LANES][bank % LANES][word] = -100;
      end
    end
    next_cycle();
    idle_inputs();
    hold_check_on = 1'b1;
    read_back_all();

    // both buffers, with cancels
    for (int i = 0; i < MIX_CYCLES; i++) begin
      next_cycle();
      engine_cycle(1'b1, 1'b0, 1'b1);
    end
    for (int i = 0; i < 12; i++) begin
      next_cycle();
      engine_cycle(1'b0, 1'b0, 1'b0);
    end

    // engine on buffer 0 while the scanout reads and clears buffer 1
    clear_value = {8'd0, 24'(random_word())};
    for (int i = 0; i < SCAN_CYCLES; i++) begin
      next_cycle();
      if (i >= 2 && (i - 2) % 3 == 0 && (i - 2) / 3 < LINE_WORDS) begin
        check_scan_read((i - 2) / 3, 1, cycle);
      end
      engine_cycle(1'b0, 1'b1, 1'b1);
      if (i % 3 == 0 && i / 3 < LINE_WORDS) begin
        issue_scan_read(i / 3, 1, cycle);
      end
      if (i % 3 == 1 && i / 3 < LINE_WORDS) begin
        scan_wr_en[1] = '1;
        scan_wr_addr  = 8'(i / 3);
        scan_wr_data  = clear_value;
        for (int lane = 0; lane < LANES; lane++) begin
          image[1][lane][i / 3] = clear_value;
        end
      end
    end
    for (int i = 0; i < 12; i++) begin
      next_cycle();
      engine_cycle(1'b0, 1'b0, 1'b0);
    end
    if (busy !== '0) begin
      report_error("lanes still busy after the drain");
    end
    read_back_all();

    // exercised cases
    for (int code = 0; code < 8; code++) begin
      if (count_func_pass[code] + count_func_fail[code] == 0 || count_op[code] == 0
          || count_src[code] == 0 || count_dst[code] == 0) begin
        report_error($sformatf("stencil or blend code %0d never exercised", code));
      end
    end
    for (int code = 1; code < 7; code++) begin
      if (count_func_pass[code] == 0 || count_func_fail[code] == 0) begin
        report_error($sformatf("stencil function %0d did not both pass and fail", code));
      end
    end
    for (int format = 0; format < 7; format++) begin
      if (count_format[format] == 0) begin
        report_error($sformatf("bitmap format %0d never delivered", format));
      end
    end
    for (int distance = 3; distance <= 8; distance++) begin
      if (count_distance[distance] == 0) begin
        report_error($sformatf("no write pair at distance %0d", distance));
      end
    end
    if (count_hold == 0 || count_hold_read == 0) begin
      report_error("port A hold between reads never checked");
    end
    if (count_scissor_out == 0 || count_texel_drop == 0 || count_cancel == 0 || count_saturate == 0
        || count_other_buffer == 0) begin
      report_error("scissor, texel drop, cancel, saturation or buffer compare never exercised");
    end

    $display("writes %0d, scanout reads %0d, cancels %0d, scissored %0d, texel drops %0d, other buffer %0d",
             count_writes, count_scan_reads, count_cancel, count_scissor_out, count_texel_drop,
             count_other_buffer);
    $display("port A words checked for hold %0d, after a read %0d", count_hold, count_hold_read);
    $display("write pairs at distance 3..8+: %0d %0d %0d %0d %0d %0d",
             count_distance[3], count_distance[4], count_distance[5], count_distance[6],
             count_distance[7], count_distance[8]);
    $display("texels per format 0..6: %0d %0d %0d %0d %0d %0d %0d",
             count_format[0], count_format[1], count_format[2], count_format[3],
             count_format[4], count_format[5], count_format[6]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("blend path mismatches");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $error("watchdog expired");
    $finish;
  end

endmodule
