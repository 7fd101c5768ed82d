// ============================================================================
// bitmap_unit.sv  Bitmap read and texel unpack for four lanes
// ============================================================================

module bitmap_unit
  import dle_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cancel,

  // group bus, cycle t
  input  logic                    group_valid,
  input  prim_t                   group_prim,
  input  logic [LANES-1:0]        group_lane_mask,
  input  bmp_terms_t              group_bmp,
  input  logic [23:0]             group_color,

  // bitmap banks through the arbiter
  output logic                    bmp_req,
  output logic [9:0]              bmp_addr0,
  output logic [9:0]              bmp_addr1,
  input  logic [127:0]            bmp_rdata,

  // texels, cycle t+4
  output texel_t [LANES-1:0]      texel
);

  // ==========================================================================
  // Texel unpack
  // ==========================================================================

  function automatic logic [31:0] unpack(input logic [2:0]  format,
                                         input logic [7:0]  packed_bits,
                                         input logic [15:0] value,
                                         input logic [23:0] color);
    case (format)
      FORMAT_L1[2:0]:       return {{8{packed_bits[7]}}, color};
      FORMAT_L2[2:0]:       return {{4{packed_bits[7:6]}}, color};
      FORMAT_L4[2:0]:       return {{2{packed_bits[7:4]}}, color};
      FORMAT_L8[2:0]:       return {packed_bits, color};
      FORMAT_RGB565[2:0]:   return {8'd255,
                                    value[15:11], value[15:13],
                                    value[10:5],  value[10:9],
                                    value[4:0],   value[4:2]};
      FORMAT_ARGB1555[2:0]: return {{8{value[15]}},
                                    value[14:10], value[14:12],
                                    value[9:5],   value[9:7],
                                    value[4:0],   value[4:2]};
      FORMAT_ARGB4[2:0]:    return {{2{value[15:12]}}, {2{value[11:8]}}, {2{value[7:4]}}, {2{value[3:0]}}};
      default:              return 32'd0;
    endcase
  endfunction

  // ==========================================================================
  // Cycle t: bank read
  // ==========================================================================

  logic             bitmap_group;
  logic             drawable;
  logic [LANES-1:0] lane_valid;

  assign bitmap_group = group_valid & (group_prim == PRIM_BITMAP);
  assign drawable     = group_bmp.format <= FORMAT_ARGB4;

  assign bmp_req   = bitmap_group;
  assign bmp_addr0 = 10'((group_bmp.word + 11'd1) >> 1);
  assign bmp_addr1 = group_bmp.word[10:1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_valid
    assign lane_valid[lane] = bitmap_group & drawable & group_lane_mask[lane];
  end

  // ==========================================================================
  // Cycles t+1 to t+3: wait for the banks
  // ==========================================================================

  // Only lane 0's bit address travels. The other lanes follow it at one
  // texel each, and the texel size is a function of the format.
  logic [2:0][LANES-1:0] job_valid;
  logic [2:0][6:0]       job_position;
  logic [2:0][2:0]       job_format;
  logic [2:0][23:0]      job_color;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= '0;
    end else if (cancel) begin
      job_valid <= '0;
    end else begin
      job_valid <= {job_valid[1:0], lane_valid};
    end
  end

  always_ff @(posedge clk) begin
    job_position <= {job_position[1:0], group_bmp.lane0_bit[6:0]};
    job_format   <= {job_format[1:0], group_bmp.format[2:0]};
    job_color    <= {job_color[1:0], group_color};
  end

  // The read data crosses the core from the bank capture registers, so it
  // is registered here before any select.
  logic [15:0][7:0] window;

  always_ff @(posedge clk) begin
    if (|job_valid[1]) begin
      window <= bmp_rdata;
    end
  end

  // ==========================================================================
  // Cycle t+3: texel select
  // ==========================================================================

  logic [2:0] texel_size_log2;

  assign texel_size_log2 = job_format[2][2] ? 3'd4 : {1'b0, job_format[2][1:0]};

  // Only the low seven bits of a texel address are kept. The read holds the
  // even word in its low half, so byte (address / 8) mod 16 of it starts the
  // texel whether the window begins on an even or an odd word. A 16-bit
  // texel starts on a byte, so its low byte passes the shift unchanged.
  logic [LANES-1:0]       texel_valid;
  logic [LANES-1:0][15:0] texel_bits;
  logic [2:0]             texel_format;
  logic [23:0]            texel_color;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_texel
    logic [6:0] position;
    logic [3:0] byte_index;
    logic [3:0] byte_next;
    logic [7:0] low_byte;
    logic [7:0] high_byte;

    assign position   = job_position[2] + 7'(lane << texel_size_log2);
    assign byte_index = position[6:3];
    assign byte_next  = byte_index + 4'd1;
    assign low_byte   = window[byte_index];
    assign high_byte  = window[byte_next];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        texel_valid[lane] <= 1'b0;
      end else begin
        texel_valid[lane] <= job_valid[2][lane] & ~cancel;
      end
    end

    always_ff @(posedge clk) begin
      texel_bits[lane] <= {high_byte, low_byte << position[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    texel_format <= job_format[2];
    texel_color  <= job_color[2];
  end

  // ==========================================================================
  // Cycle t+4: unpack
  // ==========================================================================

  // The colour is held once for the four lanes, and each lane keeps only its
  // texel bits, so the unpack follows the register.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_unpack
    assign texel[lane] = {texel_valid[lane],
                          unpack(texel_format, texel_bits[lane][7:0], texel_bits[lane], texel_color)};
  end

endmodule
