// ============================================================================
// dle_fifo_async.sv  Dual-clock FIFO with Gray-coded pointers
// ============================================================================

module dle_fifo_async #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;

  localparam logic [PTR_W-1:0] FULL_FLIP = PTR_W'(3) << (PTR_W - 2);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PTR_W-1:0] rd_gray;

  // ------------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------------

  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_gray_next;
  logic [PTR_W-1:0] rd_gray_at_wr;
  logic [PTR_W-1:0] full_pattern;
  logic             wr_push;

  assign wr_push      = wr_en && !wr_full;
  assign wr_bin_next  = wr_bin + PTR_W'(wr_push);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  // full when the pointers differ in the two top Gray bits only
  assign full_pattern = rd_gray_at_wr ^ FULL_FLIP;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_gray_next;
      wr_full <= (wr_gray_next == full_pattern);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  dle_sync #(
    .WIDTH (PTR_W)
  ) u_sync_rd_ptr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------

  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_gray_next;
  logic [PTR_W-1:0] wr_gray_at_rd;
  logic             rd_pop;

  assign rd_pop       = rd_en && !rd_empty;
  assign rd_bin_next  = rd_bin + PTR_W'(rd_pop);
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  // The head word is loaded every cycle from the next read address. It is
  // only used once the synchronized write pointer has moved past it, so the
  // slot is stable by then.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_bin   <= rd_bin_next;
      rd_gray  <= rd_gray_next;
      rd_empty <= (rd_gray_next == wr_gray_at_rd);
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_data <= storage[rd_bin_next[DEPTH_LOG2-1:0]];
  end

  dle_sync #(
    .WIDTH (PTR_W)
  ) u_sync_wr_ptr (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

endmodule
