// ============================================================================
// host_bridge.sv  Host requests from the SPI clock into the core
// ============================================================================

module host_bridge (
  input  logic        clk_spi,
  input  logic        rst_spi_n,
  input  logic        clk_core,
  input  logic        rst_core_n,

  // SPI target
  input  logic        spi_write_en,
  input  logic [21:0] spi_write_addr,
  input  logic [31:0] spi_write_data,
  input  logic        spi_read_req,
  input  logic [21:0] spi_read_addr,
  output logic        spi_read_ready,
  output logic [31:0] spi_read_data,

  // register file
  output logic        reg_write,
  output logic        reg_read,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,

  // list and bitmap memories
  output logic        host_list_req,
  output logic        host_bmp_req,
  output logic        host_write,
  output logic [11:0] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_rvalid,
  input  logic [31:0] host_rdata,

  output logic        host_fifo_empty
);

  // ------------------------------------------------------------------------
  // Address regions
  // ------------------------------------------------------------------------

  localparam logic [1:0] REGION_NONE   = 2'd0;
  localparam logic [1:0] REGION_LIST   = 2'd1;
  localparam logic [1:0] REGION_BITMAP = 2'd2;
  localparam logic [1:0] REGION_REGS   = 2'd3;

  // byte ranges 0x000000, 0x010000 and 0x020000, by word address bits [21:6]
  function automatic logic [1:0] region_of(input logic [15:0] block);
    if (block[15:4] == 12'h000) begin
      return REGION_LIST;
    end else if (block[15:6] == 10'h004) begin
      return REGION_BITMAP;
    end else if (block == 16'h0200) begin
      return REGION_REGS;
    end
    return REGION_NONE;
  endfunction

  // ------------------------------------------------------------------------
  // Write FIFO
  // ------------------------------------------------------------------------

  // An address is carried as its region and the low twelve bits, which hold
  // the word offset in every region.
  logic [1:0]  write_region;
  logic [45:0] fifo_head;
  logic        fifo_empty;
  logic        fifo_pop;

  assign write_region = region_of(spi_write_addr[21:6]);

  // A write outside the three regions is dropped here. A full FIFO drops the
  // word too. The core takes a word every third cycle and the host sends one
  // every eight SCLK periods, so it cannot fill at the rated clocks.
  dle_fifo_async #(
    .WIDTH      (46),
    .DEPTH_LOG2 (2)
  ) u_write_fifo (
    .wr_clk   (clk_spi),
    .wr_rst_n (rst_spi_n),
    .wr_en    (spi_write_en & (write_region != REGION_NONE)),
    .wr_data  ({write_region, spi_write_addr[11:0], spi_write_data}),
    .wr_full  (),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_n),
    .rd_en    (fifo_pop),
    .rd_data  (fifo_head),
    .rd_empty (fifo_empty)
  );

  // ------------------------------------------------------------------------
  // Read request, SPI side
  // ------------------------------------------------------------------------

  logic        request_toggle;
  logic [1:0]  request_region;
  logic [11:0] request_offset;
  logic        answer_toggle;
  logic        answer_toggle_spi;

  // The toggle and the address stay put until the next request, so the core
  // may take the address once it has seen the toggle move.
  always_ff @(posedge clk_spi or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      request_toggle <= 1'b0;
      request_region <= REGION_NONE;
      request_offset <= 12'd0;
    end else if (spi_read_req) begin
      request_toggle <= ~request_toggle;
      request_region <= region_of(spi_read_addr[21:6]);
      request_offset <= spi_read_addr[11:0];
    end
  end

  dle_sync u_sync_answer (
    .clk   (clk_spi),
    .rst_n (rst_spi_n),
    .d     (answer_toggle),
    .q     (answer_toggle_spi)
  );

  assign spi_read_ready = (answer_toggle_spi == request_toggle);

  // ------------------------------------------------------------------------
  // Read request, core side
  // ------------------------------------------------------------------------

  logic request_toggle_core;
  logic request_toggle_late;
  logic request_seen;
  logic read_pending;

  dle_sync u_sync_request (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request_toggle),
    .q     (request_toggle_core)
  );

  // The request passes three flops, as many as the write pointer and the
  // registered empty flag, so a write pushed before it is seen first.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_toggle_late <= 1'b0;
    end else begin
      request_toggle_late <= request_toggle_core;
    end
  end

  assign read_pending = (request_toggle_late != request_seen);

  // ------------------------------------------------------------------------
  // Request stage
  // ------------------------------------------------------------------------

  logic        stage_valid;
  logic        stage_settle;
  logic        stage_write;
  logic [1:0]  stage_region;
  logic [11:0] stage_offset;
  logic [31:0] stage_data;
  logic        read_busy;
  logic        read_start;

  // The arbiter reads the address and data of a list or bitmap access from
  // this stage until its macro cycle, two cycles later, so the stage is not
  // loaded again before then. Writes drain ahead of a read.
  assign fifo_pop   = ~fifo_empty & ~read_busy & ~stage_valid & ~stage_settle;
  assign read_start = read_pending & fifo_empty & ~read_busy & ~stage_valid & ~stage_settle;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_valid  <= 1'b0;
      stage_settle <= 1'b0;
      stage_write  <= 1'b0;
      stage_region <= REGION_NONE;
      stage_offset <= 12'd0;
      stage_data   <= 32'd0;
      request_seen <= 1'b0;
    end else begin
      stage_valid  <= fifo_pop | read_start;
      stage_settle <= stage_valid;
      if (fifo_pop) begin
        stage_write  <= 1'b1;
        stage_region <= fifo_head[45:44];
        stage_offset <= fifo_head[43:32];
        stage_data   <= fifo_head[31:0];
      end else if (read_start) begin
        stage_write  <= 1'b0;
        stage_region <= request_region;
        stage_offset <= request_offset;
        request_seen <= request_toggle_late;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------

  logic in_list;
  logic in_bmp;
  logic in_regs;

  assign in_list = (stage_region == REGION_LIST);
  assign in_bmp  = (stage_region == REGION_BITMAP);
  assign in_regs = (stage_region == REGION_REGS);

  assign reg_write = stage_valid & stage_write & in_regs;
  assign reg_read  = stage_valid & ~stage_write & in_regs;
  assign reg_addr  = stage_offset[5:0];
  assign reg_wdata = stage_data;

  assign host_list_req = stage_valid & in_list;
  assign host_bmp_req  = stage_valid & in_bmp;
  assign host_write    = stage_write;
  assign host_addr     = stage_offset;
  assign host_wdata    = stage_data;

  // ------------------------------------------------------------------------
  // Read answer
  // ------------------------------------------------------------------------

  logic        reg_answer;
  logic        empty_answer;
  logic        answer;
  logic [31:0] answer_data;

  // a read of an unused address answers zero
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_answer   <= 1'b0;
      empty_answer <= 1'b0;
    end else begin
      reg_answer   <= reg_read;
      empty_answer <= stage_valid & ~stage_write & (stage_region == REGION_NONE);
    end
  end

  assign answer      = reg_answer | empty_answer | host_rvalid;
  assign answer_data = ({32{reg_answer}} & reg_rdata) | ({32{host_rvalid}} & host_rdata);

  // The SPI side loads the held word only after the answer toggle has passed
  // its synchronizer, and the word does not change before the next request.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_busy     <= 1'b0;
      answer_toggle <= 1'b0;
      spi_read_data <= 32'd0;
    end else begin
      if (read_start) begin
        read_busy <= 1'b1;
      end else if (answer) begin
        read_busy <= 1'b0;
      end
      if (answer) begin
        answer_toggle <= request_seen;
        spi_read_data <= answer_data;
      end
    end
  end

  // ------------------------------------------------------------------------
  // BIST entry
  // ------------------------------------------------------------------------

  assign host_fifo_empty = fifo_empty & ~stage_valid;

endmodule
