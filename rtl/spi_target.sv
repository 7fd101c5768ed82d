// ============================================================================
// spi_target.sv  Quad-SPI command, address and data shifter
// ============================================================================

module spi_target (
  input  logic        clk_spi,
  input  logic        rst_spi_n,
  input  logic        test_mode,

  input  logic        spi_cs_n,
  input  logic [3:0]  spi_io_in,
  output logic [3:0]  spi_io_out,
  output logic [3:0]  spi_io_oe,

  input  logic        core_ready,

  output logic        write_en,
  output logic [21:0] write_addr,
  output logic [31:0] write_data,

  output logic        read_req,
  output logic [21:0] read_addr,
  input  logic        read_ready,
  input  logic [31:0] read_data
);

  // ------------------------------------------------------------------------
  // Commands and transfer resets
  // ------------------------------------------------------------------------

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h0B;

  logic cs_clear;
  logic transfer_rst_n;

  // Chip select clears the transfer state without a clock edge, because SCLK
  // stops once it rises. The layout keeps this reset slower than the last
  // clock edge into the FIFO. Scan needs these flops to shift, so test mode
  // leaves only the pin reset.
  assign cs_clear       = spi_cs_n & ~test_mode;
  assign transfer_rst_n = rst_spi_n & ~cs_clear;

  // ------------------------------------------------------------------------
  // Edge count
  // ------------------------------------------------------------------------

  // 0-1 command, 2-7 address, 8-15 per word
  logic [3:0] count;
  logic       header_done;
  logic       word_done;

  always_ff @(posedge clk_spi or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      count <= 4'd0;
    end else begin
      count[2:0] <= count[2:0] + 3'd1;
      count[3]   <= count[3] | (count[2:0] == 3'd7);
    end
  end

  assign header_done = (count == 4'd7);
  assign word_done   = (count == 4'd15);

  // ------------------------------------------------------------------------
  // Command decode
  // ------------------------------------------------------------------------

  logic [3:0] command_high;
  logic       is_write;
  logic       is_read;

  // SCLK runs only inside a transfer, so the core-ready synchronizer still
  // holds the previous transfer's level on the first edge. Its output on the
  // third edge is the level sampled on the first, and the command is dropped
  // there if the core was not ready when the transfer started. Core ready
  // also waits for chip select high after rst_n, so a burst that was running
  // at the release is ignored to its end.
  always_ff @(posedge clk_spi or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      command_high <= 4'd0;
      is_write     <= 1'b0;
      is_read      <= 1'b0;
    end else begin
      if (count == 4'd0) begin
        command_high <= spi_io_in;
      end
      if (count == 4'd1) begin
        is_write <= ({command_high, spi_io_in} == CMD_WRITE);
        is_read  <= ({command_high, spi_io_in} == CMD_READ);
      end
      if ((count == 4'd2) & ~core_ready) begin
        is_write <= 1'b0;
        is_read  <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Shift register and word address
  // ------------------------------------------------------------------------

  logic [31:0] shift;
  logic [21:0] word_addr;
  logic [21:0] header_addr;
  logic        read_load;
  logic        read_fault;

  // last address nibble from the pins
  assign header_addr = {shift[19:0], spi_io_in[3:2]};

  // address, write data and read data
  assign read_load = is_read & word_done;

  always_ff @(posedge clk_spi or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      shift <= 32'd0;
    end else if (read_load) begin
      shift <= (read_ready & ~read_fault) ? read_data : 32'd0;
    end else begin
      shift <= {shift[27:0], spi_io_in};
    end
  end

  always_ff @(posedge clk_spi or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      word_addr <= 22'd0;
    end else if (header_done) begin
      word_addr <= header_addr;
    end else if (word_done) begin
      word_addr <= word_addr + 22'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Host write words
  // ------------------------------------------------------------------------

  // The word goes to the FIFO on the edge that samples its last nibble, so a
  // chip select rising right after that edge cannot lose it.
  assign write_en   = is_write & word_done;
  assign write_addr = word_addr;
  assign write_data = {shift[27:0], spi_io_in};

  // ------------------------------------------------------------------------
  // Host read words
  // ------------------------------------------------------------------------

  // Each word is requested one word ahead of the pins. A word that is not
  // back in time reads as zero, and so does the rest of the transfer.
  assign read_req  = is_read & ~read_fault & read_ready & (header_done | word_done);
  assign read_addr = header_done ? header_addr : word_addr + 22'd1;

  always_ff @(posedge clk_spi or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      read_fault <= 1'b0;
    end else if (is_read & (header_done | word_done) & ~read_ready) begin
      read_fault <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Pin drivers
  // ------------------------------------------------------------------------

  logic drive;

  // on from edge 16
  always_ff @(posedge clk_spi or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      drive <= 1'b0;
    end else if (read_load) begin
      drive <= 1'b1;
    end
  end

  assign spi_io_out = shift[31:28];
  assign spi_io_oe  = {4{drive & ~test_mode}};

endmodule
