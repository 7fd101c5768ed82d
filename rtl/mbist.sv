// ============================================================================
// mbist.sv  March C- sequencer and the collars of all eleven macros
// ============================================================================

module mbist (
  input  logic              clk,
  input  logic              clk_bist,
  input  logic              rst_n,

  // start and results
  input  logic              bist_start,
  output logic              bist_busy,
  output logic              bist_done,
  output logic [10:0]       bist_fail,

  // stop handshake with the functional units
  output logic              bist_stop_req,
  output logic              bist_hold,
  input  logic              scanout_idle,
  input  logic              eng_busy,
  input  logic              host_fifo_empty,
  input  logic              mem_idle,
  output logic              bist_active,
  output logic              bist_clock_en,

  // display list macro
  output logic              list_bist_clk,
  output logic              list_bist_en,
  output logic              list_bist_men,
  output logic              list_bist_wen,
  output logic              list_bist_ren,
  output logic [9:0]        list_bist_addr,
  output logic [31:0]       list_bist_din,
  output logic [31:0]       list_bist_bm,
  input  logic [31:0]       list_dout_q,

  // bitmap macros, even and odd
  output logic [1:0]        bmp_bist_clk,
  output logic [1:0]        bmp_bist_en,
  output logic [1:0]        bmp_bist_men,
  output logic [1:0]        bmp_bist_wen,
  output logic [1:0]        bmp_bist_ren,
  output logic [1:0][9:0]   bmp_bist_addr,
  output logic [1:0][63:0]  bmp_bist_din,
  output logic [1:0][63:0]  bmp_bist_bm,
  input  logic [1:0][63:0]  bmp_dout_q,

  // line-buffer macros, index buffer * 4 + lane
  output logic [7:0]        lb_a_bist_clk,
  output logic [7:0]        lb_a_bist_en,
  output logic [7:0]        lb_a_bist_men,
  output logic [7:0]        lb_a_bist_wen,
  output logic [7:0]        lb_a_bist_ren,
  output logic [7:0][7:0]   lb_a_bist_addr,
  output logic [7:0][31:0]  lb_a_bist_din,
  output logic [7:0][31:0]  lb_a_bist_bm,
  output logic [7:0]        lb_b_bist_clk,
  output logic [7:0]        lb_b_bist_en,
  output logic [7:0]        lb_b_bist_men,
  output logic [7:0]        lb_b_bist_wen,
  output logic [7:0]        lb_b_bist_ren,
  output logic [7:0][7:0]   lb_b_bist_addr,
  output logic [7:0][31:0]  lb_b_bist_din,
  output logic [7:0][31:0]  lb_b_bist_bm,
  input  logic [7:0][31:0]  lb_a_dout_q,
  input  logic [7:0][31:0]  lb_b_dout
);

  typedef enum logic [2:0] {
    ST_IDLE   = 3'd0,
    ST_DRAIN  = 3'd1,
    ST_SETTLE = 3'd2,
    ST_ENTRY  = 3'd3,
    ST_MARCH  = 3'd4,
    ST_FLUSH  = 3'd5,
    ST_EXIT   = 3'd6
  } state_t;

  // The macros allow no access in the cycle before or after a BIST_EN edge.
  // Entry and exit therefore keep every port idle for two cycles on each
  // side of the edge, and the stop request outlasts the falling edge by two.
  localparam logic [1:0] ENTRY_CYCLES = 2'd1;
  localparam logic [1:0] FLUSH_CYCLES = 2'd1;
  localparam logic [1:0] EXIT_CYCLES  = 2'd3;

  localparam logic [9:0] ADDR_LAST = 10'd1023;

  state_t     state;
  logic [1:0] wait_count;
  logic       units_idle;
  logic       wait_over;

  logic [2:0] element;
  logic       phase;
  logic [9:0] addr;
  logic       descending;
  logic       single_op;
  logic       op_read;
  logic       op_write;
  logic       op_data;
  logic       write_one;
  logic       expect_one;
  logic       addr_done;
  logic       element_done;
  logic       march_done;
  logic       next_descending;

  logic       ctl_enable;
  logic       ctl_read;
  logic       ctl_write;
  logic       ctl_data;
  logic [9:0] ctl_addr;
  logic       ctl_clear;

  logic       pin_enable;
  logic       pin_data;
  logic [9:0] pin_addr;
  logic       pin_read_1p;
  logic       pin_write_1p;
  logic       pin_read_2p;
  logic       pin_write_2p;
  logic       in_range_2p;
  logic       check_1p_d1;
  logic       check_1p_d2;
  logic       check_2p_d1;
  logic       check_2p_d2;
  logic       expect_d1;
  logic       expect_d2;

  // ------------------------------------------------------------------------
  // Entry and exit
  // ------------------------------------------------------------------------

  assign units_idle = scanout_idle && !eng_busy && host_fifo_empty && mem_idle;
  assign wait_over  = wait_count == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= ST_IDLE;
      wait_count <= 2'd0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (bist_start) begin
            state <= ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          if (units_idle) begin
            state <= ST_SETTLE;
          end
        end
        ST_SETTLE: begin
          state      <= ST_ENTRY;
          wait_count <= ENTRY_CYCLES;
        end
        ST_ENTRY: begin
          if (wait_over) begin
            state <= ST_MARCH;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end
        ST_MARCH: begin
          if (march_done) begin
            state      <= ST_FLUSH;
            wait_count <= FLUSH_CYCLES;
          end
        end
        ST_FLUSH: begin
          if (wait_over) begin
            state      <= ST_EXIT;
            wait_count <= EXIT_CYCLES;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end
        ST_EXIT: begin
          if (wait_over) begin
            state <= ST_IDLE;
          end else begin
            wait_count <= wait_count - 2'd1;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // status and stop request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_busy   <= 1'b0;
      bist_done   <= 1'b0;
      bist_active <= 1'b0;
    end else begin
      if (state == ST_IDLE && bist_start) begin
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
      end else if (state == ST_EXIT && wait_over) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
      end
      if (state == ST_DRAIN && units_idle) begin
        bist_active <= 1'b1;
      end else if (state == ST_EXIT && wait_over) begin
        bist_active <= 1'b0;
      end
    end
  end

  assign bist_stop_req = bist_busy;
  assign bist_hold     = bist_busy;
  assign bist_clock_en = bist_busy;

  // ------------------------------------------------------------------------
  // March C- address and element counters
  // ------------------------------------------------------------------------

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0). Phase 0 is the read, phase 1 the write.
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign single_op       = (element == 3'd0) || (element == 3'd5);
  assign op_write        = (element == 3'd0) || phase;
  assign op_read         = !op_write;
  assign write_one       = (element == 3'd1) || (element == 3'd3);
  assign expect_one      = (element == 3'd2) || (element == 3'd4);
  assign op_data         = op_write ? write_one : expect_one;
  assign addr_done       = descending ? (addr == 10'd0) : (addr == ADDR_LAST);
  assign element_done    = addr_done && (single_op || phase);
  assign march_done      = element_done && (element == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      phase   <= 1'b0;
      addr    <= 10'd0;
    end else if (state != ST_MARCH) begin
      element <= 3'd0;
      phase   <= 1'b0;
      addr    <= 10'd0;
    end else if (!single_op && !phase) begin
      phase <= 1'b1;
    end else if (element_done) begin
      element <= element + 3'd1;
      phase   <= 1'b0;
      addr    <= next_descending ? ADDR_LAST : 10'd0;
    end else begin
      phase <= 1'b0;
      addr  <= descending ? addr - 10'd1 : addr + 10'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Collar bus
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_enable <= 1'b0;
      ctl_read   <= 1'b0;
      ctl_write  <= 1'b0;
      ctl_data   <= 1'b0;
      ctl_addr   <= 10'd0;
      ctl_clear  <= 1'b0;
    end else begin
      ctl_enable <= (state == ST_ENTRY) || (state == ST_MARCH) || (state == ST_FLUSH);
      ctl_read   <= (state == ST_MARCH) && op_read;
      ctl_write  <= (state == ST_MARCH) && op_write;
      ctl_data   <= op_data;
      ctl_addr   <= addr;
      ctl_clear  <= state == ST_DRAIN;
    end
  end

  // ------------------------------------------------------------------------
  // Collar pin and check registers
  // ------------------------------------------------------------------------

  // One set on the gated BIST clock drives every collar. Addresses above the
  // line-buffer depth are skipped by the two-port collars only.
  assign in_range_2p = ctl_addr[9:8] == 2'd0;

  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable   <= 1'b0;
      pin_data     <= 1'b0;
      pin_addr     <= 10'd0;
      pin_read_1p  <= 1'b0;
      pin_write_1p <= 1'b0;
      pin_read_2p  <= 1'b0;
      pin_write_2p <= 1'b0;
    end else begin
      pin_enable   <= ctl_enable;
      pin_data     <= ctl_data;
      pin_addr     <= ctl_addr;
      pin_read_1p  <= ctl_read;
      pin_write_1p <= ctl_write;
      pin_read_2p  <= ctl_read && in_range_2p;
      pin_write_2p <= ctl_write && in_range_2p;
    end
  end

  // A read on the pins in cycle t reaches the capture register in t+2.
  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      check_1p_d1 <= 1'b0;
      check_1p_d2 <= 1'b0;
      check_2p_d1 <= 1'b0;
      check_2p_d2 <= 1'b0;
      expect_d1   <= 1'b0;
      expect_d2   <= 1'b0;
    end else begin
      check_1p_d1 <= pin_read_1p;
      check_1p_d2 <= check_1p_d1;
      check_2p_d1 <= pin_read_2p;
      check_2p_d2 <= check_2p_d1;
      expect_d1   <= pin_data;
      expect_d2   <= expect_d1;
    end
  end

  // ------------------------------------------------------------------------
  // Collars
  // ------------------------------------------------------------------------

  mbist_collar_1p #(
    .WIDTH     (32),
    .ADDR_BITS (10)
  ) u_collar_list (
    .clk         (clk_bist),
    .rst_n       (rst_n),
    .pin_enable  (pin_enable),
    .pin_read    (pin_read_1p),
    .pin_write   (pin_write_1p),
    .pin_data    (pin_data),
    .pin_addr    (pin_addr),
    .check_d2    (check_1p_d2),
    .expect_d2   (expect_d2),
    .ctl_clear   (ctl_clear),
    .bist_clk    (list_bist_clk),
    .bist_en     (list_bist_en),
    .bist_men    (list_bist_men),
    .bist_wen    (list_bist_wen),
    .bist_ren    (list_bist_ren),
    .bist_addr   (list_bist_addr),
    .bist_din    (list_bist_din),
    .bist_bm     (list_bist_bm),
    .dout_q      (list_dout_q),
    .fail        (bist_fail[0])
  );

  mbist_collar_1p #(
    .WIDTH     (64),
    .ADDR_BITS (10)
  ) u_collar_bmp_0 (
    .clk         (clk_bist),
    .rst_n       (rst_n),
    .pin_enable  (pin_enable),
    .pin_read    (pin_read_1p),
    .pin_write   (pin_write_1p),
    .pin_data    (pin_data),
    .pin_addr    (pin_addr),
    .check_d2    (check_1p_d2),
    .expect_d2   (expect_d2),
    .ctl_clear   (ctl_clear),
    .bist_clk    (bmp_bist_clk[0]),
    .bist_en     (bmp_bist_en[0]),
    .bist_men    (bmp_bist_men[0]),
    .bist_wen    (bmp_bist_wen[0]),
    .bist_ren    (bmp_bist_ren[0]),
    .bist_addr   (bmp_bist_addr[0]),
    .bist_din    (bmp_bist_din[0]),
    .bist_bm     (bmp_bist_bm[0]),
    .dout_q      (bmp_dout_q[0]),
    .fail        (bist_fail[1])
  );

  mbist_collar_1p #(
    .WIDTH     (64),
    .ADDR_BITS (10)
  ) u_collar_bmp_1 (
    .clk         (clk_bist),
    .rst_n       (rst_n),
    .pin_enable  (pin_enable),
    .pin_read    (pin_read_1p),
    .pin_write   (pin_write_1p),
    .pin_data    (pin_data),
    .pin_addr    (pin_addr),
    .check_d2    (check_1p_d2),
    .expect_d2   (expect_d2),
    .ctl_clear   (ctl_clear),
    .bist_clk    (bmp_bist_clk[1]),
    .bist_en     (bmp_bist_en[1]),
    .bist_men    (bmp_bist_men[1]),
    .bist_wen    (bmp_bist_wen[1]),
    .bist_ren    (bmp_bist_ren[1]),
    .bist_addr   (bmp_bist_addr[1]),
    .bist_din    (bmp_bist_din[1]),
    .bist_bm     (bmp_bist_bm[1]),
    .dout_q      (bmp_dout_q[1]),
    .fail        (bist_fail[2])
  );

  mbist_collar_2p #(
    .WIDTH     (32),
    .ADDR_BITS (8)
  ) u_collar_lb_0_0 (
    .clk         (clk_bist),
    .rst_n       (rst_n),
    .pin_enable  (pin_enable),
    .pin_read    (pin_read_2p),
    .pin_write   (pin_write_2p),
    .pin_data    (pin_data),
    .pin_addr    (pin_addr[7:0]),
    .check_d1    (check_2p_d1),
    .check_d2    (check_2p_d2),
    .expect_d2   (expect_d2),
    .ctl_clear   (ctl_clear),
    .a_bist_clk  (lb_a_bist_clk[0]),
    .a_bist_en   (lb_a_bist_en[0]),
    .a_bist_men  (lb_a_bist_men[0]),
    .a_bist_wen  (lb_a_bist_wen[0]),
    .a_bist_ren  (lb_a_bist_ren[0]),
    .a_bist_addr (lb_a_bist_addr[0]),
    .a_bist_din  (lb_a_bist_din[0]),
    .a_bist_bm   (lb_a_bist_bm[0]),
    .b_bist_clk  (lb_b_bist_clk[0]),
    .b_bist_en   (lb_b_bist_en[0]),
    .b_bist_men  (lb_b_bist_men[0]),
    .b_bist_wen  (lb_b_bist_wen[0]),
    .b_bist_ren  (lb_b_bist_ren[0]),
    .b_bist_addr (lb_b_bist_addr[0]),
    .b_bist_din  (lb_b_bist_din[0]),
    .b_bist_bm   (lb_b_bist_bm[0]),
    .a_dout_q    (lb_a_dout_q[0]),
    .b_dout      (lb_b_dout[0]),
    .fail        (bist_fail[3])
  );

  mbist_collar_2p #(
    .WIDTH     (32),
    .ADDR_BITS (8)
  ) u_collar_lb_0_1 (
    .clk         (clk_bist),
    .rst_n       (rst_n),
    .pin_enable  (pin_enable),
    .pin_read    (pin_read_2p),
    .pin_write   (pin_write_2p),
    .pin_data    (pin_data),
    .pin_addr    (pin_addr[7:0]),
    .check_d1    (check_2p_d1),
    .check_d2    (check_2p_d2),
    .expect_d2   (expect_d2),
    .ctl_clear   (ctl_clear),
    .a_bist_clk  (lb_a_bist_clk[1]),
    .a_bist_en   (lb_a_bist_en[1]),
    .a_bist_men  (lb_a_bist_men[1]),
    .a_bist_wen  (lb_a_bist_wen[1]),
    .a_bist_ren  (lb_a_bist_ren[1]),
    .a_bist_addr (lb_a_bist_addr[1]),
    .a_bist_din  (lb_a_bist_din[1]),
    .a_bist_bm   (lb_a_bist_bm[1]),
    .b_bist_clk  (lb_b_bist_clk[1]),
    .b_bist_en   (lb_b_bist_en[1]),
    .b_bist_men  (lb_b_bist_men[1]),
    .b_bist_wen  (lb_b_bist_wen[1]),
    .b_bist_ren  (lb_b_bist_ren[1]),
    .b_bist_addr (lb_b_bist_addr[1]),
    .b_bist_din  (lb_b_bist_din[1]),
    .b_bist_bm   (lb_b_bist_bm[1]),
    .a_dout_q    (lb_a_dout_q[1]),
    .b_dout      (lb_b_dout[1]),
    .fail        (bist_fail[4])
  );

  mbist_collar_2p #(
    .WIDTH     (32),
    .ADDR_BITS (8)
  ) u_collar_lb_0_2 (
    .clk         (clk_bist),
    .rst_n       (rst_n),
    .pin_enable  (pin_enable),
    .pin_read    (pin_read_2p),
    .pin_write   (pin_write_2p),
    .pin_data    (pin_data),
    .pin_addr    (pin_addr[7:0]),
    .check_d1    (check_2p_d1),
    .check_d2    (check_2p_d2),
    .expect_d2   (expect_d2),
    .ctl_clear   (ctl_clear),
    .a_bist_clk  (lb_a_bist_clk[2]),
    .a_bist_en   (lb_a_bist_en[2]),
    .a_bist_men  (lb_a_bist_men[2]),
    .a_bist_wen  (lb_a_bist_wen[2]),
    .a_bist_ren  (lb_a_bist_ren[2]),
    .a_bist_addr (lb_a_bist_addr[2]),
    .a_bist_din  (lb_a_bist_din[2]),
    .a_bist_bm   (lb_a_bist_bm[2]),
    .b_bist_clk  (lb_b_bist_clk[2]),
    .b_bist_en   (lb_b_bist_en[2]),
    .b_bist_men  (lb_b_bist_men[2]),
    .b_bist_wen  (lb_b_bist_wen[2]),
    .b_bist_ren  (lb_b_bist_ren[2]),
    .b_bist_addr (lb_b_bist_addr[2]),
    .b_bist_din  (lb_b_bist_din[2]),
    .b_bist_bm   (lb_b_bist_bm[2]),
    .a_dout_q    (lb_a_dout_q[2]),
    .b_dout      (lb_b_dout[2]),
    .fail        (bist_fail[5])
  );

  mbist_collar_2p #(
    .WIDTH     (32),
    .ADDR_BITS (8)
  ) u_collar_lb_0_3 (
    .clk         (clk_bist),
    .rst_n       (rst_n),
    .pin_enable  (pin_enable),
    .pin_read    (pin_read_2p),
    .pin_write   (pin_write_2p),
    .pin_data    (pin_data),
    .pin_addr    (pin_addr[7:0]),
    .check_d1    (check_2p_d1),
    .check_d2    (check_2p_d2),
    .expect_d2   (expect_d2),
    .ctl_clear   (ctl_clear),
    .a_bist_clk  (lb_a_bist_clk[3]),
    .a_bist_en   (lb_a_bist_en[3]),
    .a_bist_men  (lb_a_bist_men[3]),
    .a_bist_wen  (lb_a_bist_wen[3]),
    .a_bist_ren  (lb_a_bist_ren[3]),
    .a_bist_addr (lb_a_bist_addr[3]),
    .a_bist_din  (lb_a_bist_din[3]),
    .a_bist_bm   (lb_a_bist_bm[3]),
    .b_bist_clk  (lb_b_bist_clk[3]),
    .b_bist_en   (lb_b_bist_en[3]),
    .b_bist_men  (lb_b_bist_men[3]),
    .b_bist_wen  (lb_b_bist_wen[3]),
    .b_bist_ren  (lb_b_bist_ren[3]),
    .b_bist_addr (lb_b_bist_addr[3]),
    .b_bist_din  (lb_b_bist_din[3]),
    .b_bist_bm   (lb_b_bist_bm[3]),
    .a_dout_q    (lb_a_dout_q[3]),
    .b_dout      (lb_b_dout[3]),
    .fail        (bist_fail[6])
  );

  mbist_collar_2p #(
    .WIDTH     (32),
    .ADDR_BITS (8)
  ) u_collar_lb_1_0 (
    .clk         (clk_bist),
    .rst_n       (rst_n),
    .pin_enable  (pin_enable),
    .pin_read    (pin_read_2p),
    .pin_write   (pin_write_2p),
    .pin_data    (pin_data),
    .pin_addr    (pin_addr[7:0]),
    .check_d1    (check_2p_d1),
    .check_d2    (check_2p_d2),
    .expect_d2   (expect_d2),
    .ctl_clear   (ctl_clear),
    .a_bist_clk  (lb_a_bist_clk[4]),
    .a_bist_en   (lb_a_bist_en[4]),
    .a_bist_men  (lb_a_bist_men[4]),
    .a_bist_wen  (lb_a_bist_wen[4]),
    .a_bist_ren  (lb_a_bist_ren[4]),
    .a_bist_addr (lb_a_bist_addr[4]),
    .a_bist_din  (lb_a_bist_din[4]),
    .a_bist_bm   (lb_a_bist_bm[4]),
    .b_bist_clk  (lb_b_bist_clk[4]),
    .b_bist_en   (lb_b_bist_en[4]),
    .b_bist_men  (lb_b_bist_men[4]),
    .b_bist_wen  (lb_b_bist_wen[4]),
    .b_bist_ren  (lb_b_bist_ren[4]),
    .b_bist_addr (lb_b_bist_addr[4]),
    .b_bist_din  (lb_b_bist_din[4]),
    .b_bist_bm   (lb_b_bist_bm[4]),
    .a_dout_q    (lb_a_dout_q[4]),
    .b_dout      (lb_b_dout[4]),
    .fail        (bist_fail[7])
  );

  mbist_collar_2p #(
    .WIDTH     (32),
    .ADDR_BITS (8)
  ) u_collar_lb_1_1 (
    .clk         (clk_bist),
    .rst_n       (rst_n),
    .pin_enable  (pin_enable),
    .pin_read    (pin_read_2p),
    .pin_write   (pin_write_2p),
    .pin_data    (pin_data),
    .pin_addr    (pin_addr[7:0]),
    .check_d1    (check_2p_d1),
    .check_d2    (check_2p_d2),
    .expect_d2   (expect_d2),
    .ctl_clear   (ctl_clear),
    .a_bist_clk  (lb_a_bist_clk[5]),
    .a_bist_en   (lb_a_bist_en[5]),
    .a_bist_men  (lb_a_bist_men[5]),
    .a_bist_wen  (lb_a_bist_wen[5]),
    .a_bist_ren  (lb_a_bist_ren[5]),
    .a_bist_addr (lb_a_bist_addr[5]),
    .a_bist_din  (lb_a_bist_din[5]),
    .a_bist_bm   (lb_a_bist_bm[5]),
    .b_bist_clk  (lb_b_bist_clk[5]),
    .b_bist_en   (lb_b_bist_en[5]),
    .b_bist_men  (lb_b_bist_men[5]),
    .b_bist_wen  (lb_b_bist_wen[5]),
    .b_bist_ren  (lb_b_bist_ren[5]),
    .b_bist_addr (lb_b_bist_addr[5]),
    .b_bist_din  (lb_b_bist_din[5]),
    .b_bist_bm   (lb_b_bist_bm[5]),
    .a_dout_q    (lb_a_dout_q[5]),
    .b_dout      (lb_b_dout[5]),
    .fail        (bist_fail[8])
  );

  mbist_collar_2p #(
    .WIDTH     (32),
    .ADDR_BITS (8)
  ) u_collar_lb_1_2 (
    .clk         (clk_bist),
    .rst_n       (rst_n),
    .pin_enable  (pin_enable),
    .pin_read    (pin_read_2p),
    .pin_write   (pin_write_2p),
    .pin_data    (pin_data),
    .pin_addr    (pin_addr[7:0]),
    .check_d1    (check_2p_d1),
    .check_d2    (check_2p_d2),
    .expect_d2   (expect_d2),
    .ctl_clear   (ctl_clear),
    .a_bist_clk  (lb_a_bist_clk[6]),
    .a_bist_en   (lb_a_bist_en[6]),
    .a_bist_men  (lb_a_bist_men[6]),
    .a_bist_wen  (lb_a_bist_wen[6]),
    .a_bist_ren  (lb_a_bist_ren[6]),
    .a_bist_addr (lb_a_bist_addr[6]),
    .a_bist_din  (lb_a_bist_din[6]),
    .a_bist_bm   (lb_a_bist_bm[6]),
    .b_bist_clk  (lb_b_bist_clk[6]),
    .b_bist_en   (lb_b_bist_en[6]),
    .b_bist_men  (lb_b_bist_men[6]),
    .b_bist_wen  (lb_b_bist_wen[6]),
    .b_bist_ren  (lb_b_bist_ren[6]),
    .b_bist_addr (lb_b_bist_addr[6]),
    .b_bist_din  (lb_b_bist_din[6]),
    .b_bist_bm   (lb_b_bist_bm[6]),
    .a_dout_q    (lb_a_dout_q[6]),
    .b_dout      (lb_b_dout[6]),
    .fail        (bist_fail[9])
  );

  mbist_collar_2p #(
    .WIDTH     (32),
    .ADDR_BITS (8)
  ) u_collar_lb_1_3 (
    .clk         (clk_bist),
    .rst_n       (rst_n),
    .pin_enable  (pin_enable),
    .pin_read    (pin_read_2p),
    .pin_write   (pin_write_2p),
    .pin_data    (pin_data),
    .pin_addr    (pin_addr[7:0]),
    .check_d1    (check_2p_d1),
    .check_d2    (check_2p_d2),
    .expect_d2   (expect_d2),
    .ctl_clear   (ctl_clear),
    .a_bist_clk  (lb_a_bist_clk[7]),
    .a_bist_en   (lb_a_bist_en[7]),
    .a_bist_men  (lb_a_bist_men[7]),
    .a_bist_wen  (lb_a_bist_wen[7]),
    .a_bist_ren  (lb_a_bist_ren[7]),
    .a_bist_addr (lb_a_bist_addr[7]),
    .a_bist_din  (lb_a_bist_din[7]),
    .a_bist_bm   (lb_a_bist_bm[7]),
    .b_bist_clk  (lb_b_bist_clk[7]),
    .b_bist_en   (lb_b_bist_en[7]),
    .b_bist_men  (lb_b_bist_men[7]),
    .b_bist_wen  (lb_b_bist_wen[7]),
    .b_bist_ren  (lb_b_bist_ren[7]),
    .b_bist_addr (lb_b_bist_addr[7]),
    .b_bist_din  (lb_b_bist_din[7]),
    .b_bist_bm   (lb_b_bist_bm[7]),
    .a_dout_q    (lb_a_dout_q[7]),
    .b_dout      (lb_b_dout[7]),
    .fail        (bist_fail[10])
  );

endmodule
