// ============================================================================
// list_decode.sv  Command decode, draw state and vertex pairing
// ============================================================================

module list_decode
  import dle_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          clear,
  input  logic          start,
  input  logic [8:0]    line,
  // words from the read buffer
  input  logic          word_valid,
  input  logic [31:0]   word,
  input  logic          word_last,
  output logic          word_take,
  output logic          list_end,
  // primitives to setup
  output logic          prim_valid,
  output prim_token_t   prim,
  input  logic          prim_take,
  // state
  output paint_state_t  paint,
  output logic          paint_load,
  output setup_state_t  setup
);

  // ---------------------------------------------------------------- opcodes
  localparam logic [5:0] OP_DISPLAY        = 6'h00;
  localparam logic [5:0] OP_COLOR_RGB      = 6'h01;
  localparam logic [5:0] OP_COLOR_A        = 6'h02;
  localparam logic [5:0] OP_POINT_SIZE     = 6'h03;
  localparam logic [5:0] OP_LINE_WIDTH     = 6'h04;
  localparam logic [5:0] OP_SCISSOR_XY     = 6'h05;
  localparam logic [5:0] OP_SCISSOR_SIZE   = 6'h06;
  localparam logic [5:0] OP_STENCIL_FUNC   = 6'h07;
  localparam logic [5:0] OP_STENCIL_OP     = 6'h08;
  localparam logic [5:0] OP_BLEND_FUNC     = 6'h09;
  localparam logic [5:0] OP_BITMAP_SOURCE  = 6'h0A;
  localparam logic [5:0] OP_BITMAP_LAYOUT  = 6'h0B;
  localparam logic [5:0] OP_BITMAP_SIZE    = 6'h0C;
  localparam logic [5:0] OP_BEGIN          = 6'h0D;
  localparam logic [5:0] OP_END            = 6'h0E;

  // ---------------------------------------------------------------- line start values
  localparam paint_state_t PAINT_RESET = '{
    color:         24'hFFFFFF,
    alpha:         8'd255,
    stencil_func:  3'd7,
    stencil_ref:   8'd0,
    stencil_mask:  8'd255,
    stencil_sfail: 3'd1,
    stencil_spass: 3'd1,
    blend_src:     3'd2,
    blend_dst:     3'd3
  };
  localparam logic [12:0] RADIUS_RESET = 13'd16;
  localparam logic [11:0] WIDTH_RESET  = 12'd16;
  localparam logic [11:0] SIZE_RESET   = 12'd2048;
  localparam logic [3:0]  FORMAT_RESET = 4'd3;

  // ---------------------------------------------------------------- command fields
  logic       is_vertex;
  logic       is_command;
  logic [5:0] opcode;
  logic       take;

  assign is_vertex  = word[31:30] == 2'b01;
  assign is_command = word[31:30] == 2'b00;
  assign opcode     = word[29:24];

  assign word_take  = word_valid && !list_end && (!prim_valid || prim_take);
  assign take       = word_take;

  // ---------------------------------------------------------------- draw state
  logic [12:0] radius;
  logic [11:0] half_width;
  logic [10:0] scissor_x;
  logic [10:0] scissor_y;
  logic [11:0] scissor_w;
  logic [11:0] scissor_h;
  logic [13:0] bitmap_source;
  logic [3:0]  bitmap_format;
  logic [11:0] bitmap_stride;
  logic [10:0] bitmap_width;
  logic [10:0] bitmap_height;
  prim_t       mode;
  logic        have_first;
  logic [14:0] first_x;
  logic [14:0] first_y;
  logic        radius_load;
  logic        radius_loaded;

  assign radius_load = take && is_command && opcode == OP_POINT_SIZE;
  assign paint_load  = take && is_command && (opcode == OP_COLOR_RGB || opcode == OP_COLOR_A
                    || opcode == OP_STENCIL_FUNC || opcode == OP_STENCIL_OP || opcode == OP_BLEND_FUNC);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_end      <= 1'b0;
      paint         <= PAINT_RESET;
      radius        <= RADIUS_RESET;
      half_width    <= WIDTH_RESET;
      scissor_x     <= '0;
      scissor_y     <= '0;
      scissor_w     <= SIZE_RESET;
      scissor_h     <= SIZE_RESET;
      bitmap_source <= '0;
      bitmap_format <= FORMAT_RESET;
      bitmap_stride <= '0;
      bitmap_width  <= '0;
      bitmap_height <= '0;
      mode          <= PRIM_NONE;
      have_first    <= 1'b0;
    end else if (start || clear) begin
      list_end      <= 1'b0;
      paint         <= PAINT_RESET;
      radius        <= RADIUS_RESET;
      half_width    <= WIDTH_RESET;
      scissor_x     <= '0;
      scissor_y     <= '0;
      scissor_w     <= SIZE_RESET;
      scissor_h     <= SIZE_RESET;
      bitmap_source <= '0;
      bitmap_format <= FORMAT_RESET;
      bitmap_stride <= '0;
      bitmap_width  <= '0;
      bitmap_height <= '0;
      mode          <= PRIM_NONE;
      have_first    <= 1'b0;
    end else if (take) begin
      if (word_last) begin
        list_end <= 1'b1;
      end

      if (is_vertex && (mode == PRIM_LINE || mode == PRIM_RECT)) begin
        have_first <= !have_first;
      end

      if (is_command) begin
        case (opcode)
          OP_DISPLAY: begin
            list_end <= 1'b1;
          end
          OP_COLOR_RGB: begin
            paint.color <= word[23:0];
          end
          OP_COLOR_A: begin
            paint.alpha <= word[7:0];
          end
          OP_POINT_SIZE: begin
            radius <= word[12:0];
          end
          OP_LINE_WIDTH: begin
            half_width <= word[11:0];
          end
          OP_SCISSOR_XY: begin
            scissor_x <= word[21:11];
            scissor_y <= word[10:0];
          end
          OP_SCISSOR_SIZE: begin
            scissor_w <= word[23:12];
            scissor_h <= word[11:0];
          end
          OP_STENCIL_FUNC: begin
            paint.stencil_func <= word[18:16];
            paint.stencil_ref  <= word[15:8];
            paint.stencil_mask <= word[7:0];
          end
          OP_STENCIL_OP: begin
            paint.stencil_sfail <= word[5:3];
            paint.stencil_spass <= word[2:0];
          end
          OP_BLEND_FUNC: begin
            paint.blend_src <= word[5:3];
            paint.blend_dst <= word[2:0];
          end
          OP_BITMAP_SOURCE: begin
            bitmap_source <= word[13:0];
          end
          OP_BITMAP_LAYOUT: begin
            bitmap_format <= word[23:20];
            bitmap_stride <= word[11:0];
          end
          OP_BITMAP_SIZE: begin
            bitmap_width  <= word[21:11];
            bitmap_height <= word[10:0];
          end
          OP_BEGIN: begin
            if (word[2:0] >= 3'd1 && word[2:0] <= 3'd4) begin
              mode <= prim_t'(word[2:0]);
            end else begin
              mode <= PRIM_NONE;
            end
            have_first <= 1'b0;
          end
          OP_END: begin
            mode       <= PRIM_NONE;
            have_first <= 1'b0;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------- vertex pairing
  logic emit;

  always_comb begin
    emit = 1'b0;
    if (take && is_vertex) begin
      case (mode)
        PRIM_BITMAP, PRIM_POINT: emit = 1'b1;
        PRIM_LINE, PRIM_RECT:    emit = have_first;
        default:                 emit = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take && is_vertex && !have_first) begin
      first_x <= word[29:15];
      first_y <= word[14:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prim_valid <= 1'b0;
    end else if (start || clear) begin
      prim_valid <= 1'b0;
    end else if (emit) begin
      prim_valid <= 1'b1;
    end else if (prim_take) begin
      prim_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      prim.prim <= mode;
      if (mode == PRIM_LINE || mode == PRIM_RECT) begin
        prim.xa <= first_x;
        prim.ya <= first_y;
      end else begin
        prim.xa <= word[29:15];
        prim.ya <= word[14:0];
      end
      prim.xb <= word[29:15];
      prim.yb <= word[14:0];
    end
  end

  // ---------------------------------------------------------------- radius terms
  logic        point_busy;
  logic [26:0] point_outer;
  logic [17:0] point_ramp;
  logic [17:0] point_scale;

  // The terms start from the radius register a cycle after the command, which
  // keeps the list handshake out of their load path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radius_loaded <= 1'b0;
    end else begin
      radius_loaded <= radius_load && !(start || clear);
    end
  end

  point_scale u_point (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_default (start || clear),
    .start        (radius_loaded),
    .radius       (radius),
    .busy         (point_busy),
    .outer        (point_outer),
    .ramp         (point_ramp),
    .scale        (point_scale)
  );

  // ---------------------------------------------------------------- derived setup state
  // Sums are registered one cycle behind the draw state. A primitive reaches
  // setup two cycles after the last command ahead of it, so it always sees its
  // own state. Plain fields are passed as they are.
  logic [11:0] scissor_x_end;
  logic [11:0] scissor_y_end;
  logic [11:0] window_last;
  logic [12:0] row_top;
  logic [12:0] row_centre;
  logic [13:0] point_reach;
  logic [12:0] line_band;
  logic [16:0] point_lo;
  logic [16:0] line_lo;
  logic [13:0] point_hi_sum;
  logic [13:1] point_lo_sum;
  logic [13:0] line_hi_sum;
  logic [13:1] line_lo_sum;
  setup_state_t setup_sums;

  assign scissor_x_end = 12'({1'b0, scissor_x} + scissor_w);
  assign scissor_y_end = 12'({1'b0, scissor_y} + scissor_h);
  assign window_last   = scissor_x_end - 12'd1;
  assign row_top       = {line, 4'd0};
  assign row_centre    = {line, 4'd8};
  assign point_reach   = {1'b0, radius} + 14'd8;
  assign line_band     = {1'b0, half_width} + 13'd8;
  assign point_lo      = 17'(signed'({4'd0, row_centre}) - signed'({3'd0, point_reach}));
  assign line_lo       = 17'(signed'({4'd0, row_centre}) - signed'({4'd0, line_band}) - 17'sd10);

  always_ff @(posedge clk) begin
    setup_sums.row_pass      <= ({1'b0, scissor_y} <= {3'd0, line}) && ({3'd0, line} < scissor_y_end);
    setup_sums.win_empty     <= scissor_x_end == 12'd0 || {1'b0, scissor_x} >= scissor_x_end || scissor_x > 11'd799;
    setup_sums.win_lo        <= scissor_x[9:0];
    setup_sums.win_hi        <= window_last > 12'd799 ? 10'd799 : window_last[9:0];
    setup_sums.point_busy    <= point_busy || radius_load || radius_loaded;
    setup_sums.line_band     <= line_band;
  end

  // Every bound lies within 14 bits, signed for the low ones, and each low
  // bound has the bit 0 of its high bound, so only those bits are registered.
  always_ff @(posedge clk) begin
    point_hi_sum <= 14'({4'd0, row_centre} + {3'd0, point_reach});
    point_lo_sum <= point_lo[13:1];
    line_hi_sum  <= 14'({4'd0, row_centre} + {4'd0, line_band} + 17'd10);
    line_lo_sum  <= line_lo[13:1];
  end

  always_comb begin
    setup               = setup_sums;
    setup.point_lo      = 17'(signed'({point_lo_sum, point_hi_sum[0]}));
    setup.point_hi      = {3'd0, point_hi_sum};
    setup.line_lo       = 17'(signed'({line_lo_sum, line_hi_sum[0]}));
    setup.line_hi       = {3'd0, line_hi_sum};
    setup.row_top       = row_top;
    setup.row_centre    = row_centre;
    setup.point_outer   = point_outer;
    setup.point_ramp    = point_ramp;
    setup.point_scale   = point_scale;
    setup.bitmap_source = bitmap_source;
    setup.bitmap_format = bitmap_format;
    setup.bitmap_stride = bitmap_stride;
    setup.bitmap_width  = bitmap_width;
    setup.bitmap_height = bitmap_height;
  end

endmodule
