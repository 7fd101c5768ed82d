// ============================================================================
// mbist_collar_1p.sv  March collar for one single-port macro
// ============================================================================

module mbist_collar_1p #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // shared pin and check registers
  input  logic                 pin_enable,
  input  logic                 pin_read,
  input  logic                 pin_write,
  input  logic                 pin_data,
  input  logic [ADDR_BITS-1:0] pin_addr,
  input  logic                 check_d2,
  input  logic                 expect_d2,
  input  logic                 ctl_clear,

  // macro test pins
  output logic                 bist_clk,
  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [WIDTH-1:0]     bist_din,
  output logic [WIDTH-1:0]     bist_bm,

  // functional capture register of the wrapper
  input  logic [WIDTH-1:0]     dout_q,

  output logic                 fail
);

  logic mismatch;

  // ------------------------------------------------------------------------
  // Macro pins
  // ------------------------------------------------------------------------

  assign bist_clk  = clk;
  assign bist_en   = pin_enable;
  assign bist_men  = pin_read || pin_write;
  assign bist_wen  = pin_write;
  assign bist_ren  = pin_read;
  assign bist_addr = pin_addr;
  assign bist_din  = {WIDTH{pin_data}};
  assign bist_bm   = {WIDTH{1'b1}};

  // ------------------------------------------------------------------------
  // Read check
  // ------------------------------------------------------------------------

  assign mismatch = |(dout_q ^ {WIDTH{expect_d2}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (ctl_clear) begin
      fail <= 1'b0;
    end else if (check_d2 && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
