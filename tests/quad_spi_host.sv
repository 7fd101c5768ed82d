// ============================================================================
// quad_spi_host.sv  Quad-SPI host for the check benches
// ============================================================================

`timescale 1ns/1ps

module quad_spi_host (
  output logic       spi_sclk,
  output logic       spi_cs_n,
  inout  wire  [3:0] spi_io
);

  localparam bit [7:0] COMMAND_WRITE = 8'h02;
  localparam bit [7:0] COMMAND_READ  = 8'h0B;

  realtime period       = 33.34;
  realtime select_setup = 21.0;
  realtime select_high  = 40.0;

  logic [3:0] drive        = 4'h0;
  logic       drive_enable = 0;
  int         unknown_nibbles = 0;

  assign spi_io = drive_enable ? drive : 4'bzzzz;

  initial begin
    spi_sclk = 0;
    spi_cs_n = 1;
  end

  // ==========================================================================
  // One transfer
  // ==========================================================================

  // The chip launches read data on the rising edge, so each nibble is sampled
  // just before the next rising edge to stay clear of the launch.
  task automatic transfer(input bit [7:0] command, input bit [23:0] address,
                          input bit [31:0] write_data, output logic [31:0] read_data);
    bit   [3:0] nibbles[$];
    int         edges;
    logic [3:0] sample;

    nibbles.push_back(command[7:4]);
    nibbles.push_back(command[3:0]);
    for (int i = 5; i >= 0; i--)
      nibbles.push_back(address[4 * i +: 4]);
    if (command == COMMAND_WRITE)
      for (int i = 7; i >= 0; i--)
        nibbles.push_back(write_data[4 * i +: 4]);
    edges = (command == COMMAND_READ) ? 24 : nibbles.size();

    read_data = 'x;
    spi_cs_n  = 0;
    #(select_setup);
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      drive_enable = (edge_index <= nibbles.size());
      if (drive_enable)
        drive = nibbles[edge_index - 1];
      #(period / 2.0);
      if (command == COMMAND_READ && edge_index > 16) begin
        sample = spi_io;
        if ($isunknown(sample))
          unknown_nibbles++;
        read_data = {read_data[27:0], sample};
      end
      spi_sclk = 1;
      #(period / 2.0);
      spi_sclk = 0;
    end

    drive_enable = 0;
    #(period / 2.0);
    spi_cs_n = 1;
    #(select_high);
  endtask

  // ==========================================================================
  // Word access
  // ==========================================================================

  task automatic write_word(input bit [23:0] address, input bit [31:0] value);
    logic [31:0] unused;
    transfer(COMMAND_WRITE, address, value, unused);
  endtask

  task automatic read_word(input bit [23:0] address, output logic [31:0] value);
    transfer(COMMAND_READ, address, 32'd0, value);
  endtask

endmodule
