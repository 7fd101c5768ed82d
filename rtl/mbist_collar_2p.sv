// ============================================================================
// mbist_collar_2p.sv  March collar for one two-port line-buffer macro
// ============================================================================

module mbist_collar_2p #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 8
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
  logic [WIDTH-1:0]     b_dout_q;
  logic                 mismatch_a;
  logic                 mismatch_b;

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

  // Writes go through port B. Every read goes to both ports at the same
  // address, so each port's decoder and read path is checked.
  assign a_bist_clk  = clk;
  assign a_bist_en   = enable_q;
  assign a_bist_men  = read_q;
  assign a_bist_wen  = 1'b0;
  assign a_bist_ren  = read_q;
  assign a_bist_addr = addr_q;
  assign a_bist_din  = '0;
  assign a_bist_bm   = '0;

  assign b_bist_clk  = clk;
  assign b_bist_en   = enable_q;
  assign b_bist_men  = read_q || write_q;
  assign b_bist_wen  = write_q;
  assign b_bist_ren  = read_q;
  assign b_bist_addr = addr_q;
  assign b_bist_din  = {WIDTH{data_q}};
  assign b_bist_bm   = {WIDTH{1'b1}};

  // ------------------------------------------------------------------------
  // Read check
  // ------------------------------------------------------------------------

  // Port B has no functional reader, so its data is registered here, in
  // step with the port A capture register.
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
