// ============================================================================
// mbist_collar_1p.sv  March collar for one single-port macro
// ============================================================================

module mbist_collar_1p #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // sequencer bus
  input  logic                 ctl_enable,
  input  logic                 ctl_read,
  input  logic                 ctl_write,
  input  logic                 ctl_data,
  input  logic [9:0]           ctl_addr,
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

  logic                 in_range;
  logic                 enable_q;
  logic                 read_q;
  logic                 write_q;
  logic                 data_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic                 check_d1;
  logic                 check_d2;
  logic                 expect_d1;
  logic                 expect_d2;
  logic                 mismatch;

  // sequencer addresses above the macro's depth are skipped
  assign in_range = (ctl_addr >> ADDR_BITS) == '0;

  // ------------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      read_q   <= 1'b0;
      write_q  <= 1'b0;
      data_q   <= 1'b0;
      addr_q   <= '0;
    end else begin
      enable_q <= ctl_enable;
      read_q   <= ctl_read && in_range;
      write_q  <= ctl_write && in_range;
      data_q   <= ctl_data;
      addr_q   <= ctl_addr[ADDR_BITS-1:0];
    end
  end

  assign bist_clk  = clk;
  assign bist_en   = enable_q;
  assign bist_men  = read_q || write_q;
  assign bist_wen  = write_q;
  assign bist_ren  = read_q;
  assign bist_addr = addr_q;
  assign bist_din  = {WIDTH{data_q}};
  assign bist_bm   = {WIDTH{1'b1}};

  // ------------------------------------------------------------------------
  // Read check
  // ------------------------------------------------------------------------

  // A read on the pins in cycle t reaches the capture register in t+2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_d1  <= 1'b0;
      check_d2  <= 1'b0;
      expect_d1 <= 1'b0;
      expect_d2 <= 1'b0;
    end else begin
      check_d1  <= read_q;
      check_d2  <= check_d1;
      expect_d1 <= data_q;
      expect_d2 <= expect_d1;
    end
  end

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
