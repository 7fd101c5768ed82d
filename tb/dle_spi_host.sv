// ============================================================================
// dle_spi_host.sv  Quad-SPI host model, mode 0
// ============================================================================

`timescale 1ns/1ps

module dle_spi_host (
  output logic       spi_sclk,
  output logic       spi_cs_n,
  inout  wire  [3:0] spi_io
);

  import dle_check_pkg::*;

  localparam bit [7:0] COMMAND_WRITE = 8'h02;
  localparam bit [7:0] COMMAND_READ  = 8'h0B;
  localparam bit [3:0] BUS_FLOATING  = 4'hF;

  realtime period       = 33.33;
  realtime select_setup = 21.0;
  realtime select_high  = 40.0;
  bit      random_gaps  = 1;

  logic [3:0] drive        = 4'h0;
  logic       drive_enable = 0;

  int transfers = 0;

  // The spi_io pads carry weak pull-ups in the testbench, so a nibble of all
  // ones on an idle bus means that nothing drives it.
  assign spi_io = drive_enable ? drive : 4'bzzzz;

  initial begin
    spi_sclk = 0;
    spi_cs_n = 1;
  end

  // ==========================================================================
  // Transfer engine
  // ==========================================================================

  class transfer_request;
    bit [7:0]  command;
    int        address;
    bit [31:0] data[$];
    int        read_words;
    bit [31:0] result[$];
    int        stop_after;
    realtime   cs_after_edge;
    bit        check_float;
    bit        done;
  endclass

  transfer_request pending[$];
  event            finished;

  // Transfers run one at a time in this process, in the order requested
  initial
    forever begin
      transfer_request next;
      wait (pending.size() > 0);
      next = pending[0];
      transfer(next.command, next.address, next.data, next.read_words, next.result, next.stop_after,
               next.cs_after_edge, next.check_float);
      void'(pending.pop_front());
      next.done = 1;
      -> finished;
    end

  // One transfer with chip select low. stop_after cuts it after that many
  // nibbles. cs_after_edge raises chip select that long after the final
  // rising edge instead of after the final falling edge.
  task automatic transfer(input bit [7:0] command,
                          input int address,
                          input bit [31:0] data[$],
                          input int read_words,
                          output bit [31:0] result[$],
                          input int stop_after,
                          input realtime cs_after_edge,
                          input bit check_float);
    bit [3:0] nibbles[$];
    bit [31:0] word;
    int total;
    int data_nibble;
    bit [3:0] sample;
    realtime half;

    half = period / 2.0;
    result = {};
    nibbles.push_back(command[7:4]);
    nibbles.push_back(command[3:0]);
    for (int i = 5; i >= 0; i--)
      nibbles.push_back(4'(address >> (4 * i)));
    if (command == COMMAND_READ)
      total = 16 + 8 * read_words;
    else begin
      foreach (data[w])
        for (int i = 7; i >= 0; i--)
          nibbles.push_back(data[w][4 * i +: 4]);
      total = nibbles.size();
    end
    if (stop_after >= 0 && stop_after < total)
      total = stop_after;

    if (random_gaps)
      #(real'($urandom_range(0, 33000)) / 1000.0);
    spi_cs_n = 0;
    transfers++;
    word = 0;
    if (select_setup > half)
      #(select_setup - half);

    for (int i = 0; i < total; i++) begin
      if (i < nibbles.size() && !(command == COMMAND_READ && i >= 8)) begin
        drive_enable = 1;
        drive = nibbles[i];
      end else begin
        drive_enable = 0;
      end
      #(half);

      // read phase
      if (command == COMMAND_READ && i >= 8) begin
        sample = spi_io;
        if (i < 16) begin
          if (check_float && sample !== BUS_FLOATING)
            fail($sformatf("spi_io driven during dummy cycle %0d of a read of 0x%06h: %b", i - 7, address, sample));
        end else begin
          data_nibble = i - 16;
          word = {word[27:0], sample};
          if ($isunknown(spi_io))
            fail($sformatf("unknown level on spi_io in word %0d of a read of 0x%06h", data_nibble / 8, address));
          if (data_nibble % 8 == 7)
            result.push_back(word);
        end
      end

      spi_sclk = 1;
      if (i == total - 1 && cs_after_edge >= 0.0) begin
        #(cs_after_edge);
        spi_cs_n = 1;
        drive_enable = 0;
        #(half - cs_after_edge);
        spi_sclk = 0;
      end else begin
        #(half);
        spi_sclk = 0;
      end
    end

    if (!spi_cs_n) begin
      #(half);
      spi_cs_n = 1;
      drive_enable = 0;
    end

    // output enables fall with chip select
    #(select_high);
    if (check_float && spi_io !== BUS_FLOATING)
      fail($sformatf("spi_io still driven %0.1f ns after chip select rose: %b", select_high, spi_io));
  endtask

  // ==========================================================================
  // Host operations
  // ==========================================================================

  task automatic select_pulse(input realtime low_time);
    spi_cs_n = 0;
    #(low_time);
    spi_cs_n = 1;
  endtask

  task automatic request(input bit [7:0] command, input int address, input bit [31:0] data[$],
                         input int read_words, output bit [31:0] result[$], input int stop_after = -1,
                         input realtime cs_after_edge = -1.0, input bit check_float = 1);
    transfer_request item;
    item = new();
    item.command = command;
    item.address = address;
    item.data = data;
    item.read_words = read_words;
    item.stop_after = stop_after;
    item.cs_after_edge = cs_after_edge;
    item.check_float = check_float;
    item.done = 0;
    pending.push_back(item);
    while (!item.done)
      @(finished);
    result = item.result;
  endtask

  task automatic write(input int address, input bit [31:0] data[$]);
    bit [31:0] unused[$];
    request(COMMAND_WRITE, address, data, 0, unused);
  endtask

  task automatic write_word(input int address, input bit [31:0] value);
    bit [31:0] data[$];
    bit [31:0] unused[$];
    data.push_back(value);
    request(COMMAND_WRITE, address, data, 0, unused);
  endtask

  task automatic read(input int address, input int count, output bit [31:0] data[$]);
    bit [31:0] none[$];
    request(COMMAND_READ, address, none, count, data);
  endtask

  task automatic read_word(input int address, output bit [31:0] value);
    bit [31:0] none[$];
    bit [31:0] data[$];
    request(COMMAND_READ, address, none, 1, data);
    value = data[0];
  endtask

  // Chip select rises the given time after the final rising edge
  task automatic write_cs_early(input int address, input bit [31:0] data[$], input realtime after_edge);
    bit [31:0] unused[$];
    request(COMMAND_WRITE, address, data, 0, unused, -1, after_edge);
  endtask

  task automatic read_cs_early(input int address, input int count, input realtime after_edge,
                               output bit [31:0] data[$]);
    bit [31:0] none[$];
    request(COMMAND_READ, address, none, count, data, -1, after_edge);
  endtask

  // Chip select rises after the given number of nibbles
  task automatic write_cut(input int address, input bit [31:0] data[$], input int nibbles);
    bit [31:0] unused[$];
    request(COMMAND_WRITE, address, data, 0, unused, nibbles);
  endtask

  task automatic read_cut(input int address, input int count, input int nibbles, output bit [31:0] data[$]);
    bit [31:0] none[$];
    request(COMMAND_READ, address, none, count, data, nibbles);
  endtask

  task automatic command_only(input bit [7:0] command, input int address, input bit [31:0] data[$]);
    bit [31:0] unused[$];
    request(command, address, data, 0, unused);
  endtask

  // Read with no check of the idle bus, for transfers that the chip may ignore
  task automatic read_quiet(input int address, input int count, output bit [31:0] data[$]);
    bit [31:0] none[$];
    request(COMMAND_READ, address, none, count, data, -1, -1.0, 0);
  endtask

endmodule
