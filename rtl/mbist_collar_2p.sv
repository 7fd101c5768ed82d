// ============================================================================
// mbist_collar_2p.sv  March collar for one two-port line-buffer macro
// ============================================================================

module mbist_collar_2p #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // shared pin and check registers
  input  logic                 pin_enable,
  input  logic                 pin_read,
  input  logic                 pin_write,
  input  logic                 pin_data,
  input  logic [ADDR_BITS-1:0] pin_addr,
  input  logic                 check_d1,
  input  logic                 check_d2,
  input  logic                 expect_d2,
  input  logic                 ctl_clear,

  // port A test pins
  output logic                 a_bist_clk,
  output logic                 a_bist_en,
  output logic                 a_bist_men,
  output logic                 a_bist_wen,
  output logic                 a_bist_ren,
  output logic [ADDR_BITS-1:0] a_bist_addr,
  output logic [WIDTH-1:0]     a_bist_din,
  output logic [WIDTH-1:0]     a_bist_bm,

  // port B test pins
  output logic                 b_bist_clk,
  output logic                 b_bist_en,
  output logic                 b_bist_men,
  output logic                 b_bist_wen,
  output logic                 b_bist_ren,
  output logic [ADDR_BITS-1:0] b_bist_addr,
  output logic [WIDTH-1:0]     b_bist_din,
  output logic [WIDTH-1:0]     b_bist_bm,

  // port A capture register of the wrapper, raw port B data
  input  logic [WIDTH-1:0]     a_dout_q,
  input  logic [WIDTH-1:0]     b_dout,

  output logic                 fail
);

  logic [WIDTH-1:0] b_dout_q;
  logic             mismatch_a;
  logic             mismatch_b;

  // ------------------------------------------------------------------------
  // Macro pins
  // ------------------------------------------------------------------------

  // Writes go through port B. Every read goes to both ports at the same
  // address, so each port's decoder and read path is checked.
  assign a_bist_clk  = clk;
  assign a_bist_en   = pin_enable;
  assign a_bist_men  = pin_read;
  assign a_bist_wen  = 1'b0;
  assign a_bist_ren  = pin_read;
  assign a_bist_addr = pin_addr;
  assign a_bist_din  = '0;
  assign a_bist_bm   = '0;

  assign b_bist_clk  = clk;
  assign b_bist_en   = pin_enable;
  assign b_bist_men  = pin_read || pin_write;
  assign b_bist_wen  = pin_write;
  assign b_bist_ren  = pin_read;
  assign b_bist_addr = pin_addr;
  assign b_bist_din  = {WIDTH{pin_data}};
  assign b_bist_bm   = {WIDTH{1'b1}};

  // ------------------------------------------------------------------------
  // Read check
  // ------------------------------------------------------------------------

  // Port B has no functional reader, so its data is registered here, in
  // step with the port A capture register.
  always_ff @(posedge clk) begin
    if (check_d1) begin
      b_dout_q <= b_dout;
    end
  end

  assign mismatch_a = |(a_dout_q ^ {WIDTH{expect_d2}});
  assign mismatch_b = |(b_dout_q ^ {WIDTH{expect_d2}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (ctl_clear) begin
      fail <= 1'b0;
    end else if (check_d2 && (mismatch_a || mismatch_b)) begin
      fail <= 1'b1;
    end
  end

endmodule
