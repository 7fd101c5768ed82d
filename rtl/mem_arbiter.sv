// ============================================================================
// mem_arbiter.sv  Host and engine access to list and bitmap memories
// ============================================================================

module mem_arbiter (
  input  logic         clk_core,
  input  logic         rst_core_n,

  // host bridge
  input  logic         host_list_req,
  input  logic         host_bmp_req,
  input  logic         host_write,
  input  logic [11:0]  host_addr,
  input  logic [31:0]  host_wdata,
  output logic         host_rvalid,
  output logic [31:0]  host_rdata,
  output logic         host_err_set,

  // BIST sequencer
  input  logic         bist_hold,
  output logic         mem_idle,

  // fetch
  output logic         list_host_next,
  input  logic         list_req,
  input  logic [9:0]   list_addr,
  output logic [31:0]  list_rdata,

  // bitmap unit
  output logic         bmp_host_next,
  input  logic         bmp_req,
  input  logic [9:0]   bmp_addr0,
  input  logic [9:0]   bmp_addr1,
  output logic [127:0] bmp_rdata,

  // list macro
  output logic         list_ram_men,
  output logic         list_ram_wen,
  output logic         list_ram_ren,
  output logic [9:0]   list_ram_addr,
  output logic [31:0]  list_ram_din,
  output logic [31:0]  list_ram_bm,
  input  logic [31:0]  list_ram_dout_q,

  // bitmap macro, even 64-bit words
  output logic         bmp_ram_0_men,
  output logic         bmp_ram_0_wen,
  output logic         bmp_ram_0_ren,
  output logic [9:0]   bmp_ram_0_addr,
  output logic [63:0]  bmp_ram_0_din,
  output logic [63:0]  bmp_ram_0_bm,
  input  logic [63:0]  bmp_ram_0_dout_q,

  // bitmap macro, odd 64-bit words
  output logic         bmp_ram_1_men,
  output logic         bmp_ram_1_wen,
  output logic         bmp_ram_1_ren,
  output logic [9:0]   bmp_ram_1_addr,
  output logic [63:0]  bmp_ram_1_din,
  output logic [63:0]  bmp_ram_1_bm,
  input  logic [63:0]  bmp_ram_1_dout_q
);

  // ------------------------------------------------------------------------
  // Announce stage
  // ------------------------------------------------------------------------

  logic host_req;
  logic announce_list;
  logic announce_bmp;
  logic refused_read;

  assign host_req = host_list_req | host_bmp_req;

  // BIST owns the macros, so the host access is dropped and flagged here,
  // before it reaches any macro pin. A refused read still answers, with zero.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      announce_list <= 1'b0;
      announce_bmp  <= 1'b0;
      host_err_set  <= 1'b0;
      refused_read  <= 1'b0;
    end else begin
      announce_list <= host_list_req & ~bist_hold;
      announce_bmp  <= host_bmp_req & ~bist_hold;
      host_err_set  <= host_req & bist_hold;
      refused_read  <= host_req & bist_hold & ~host_write;
    end
  end

  // The engine sees these a cycle ahead and leaves the macros free next cycle.
  assign list_host_next = announce_list;
  assign bmp_host_next  = announce_bmp;

  // ------------------------------------------------------------------------
  // Access stage
  // ------------------------------------------------------------------------

  // The bridge holds the write flag, address and data of a request for two
  // cycles after it, so the macro cycle takes them from there.
  logic        access_list;
  logic        access_bmp;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_data;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_list <= 1'b0;
      access_bmp  <= 1'b0;
    end else begin
      access_list <= announce_list;
      access_bmp  <= announce_bmp;
    end
  end

  assign access_write = host_write;
  assign access_addr  = host_addr;
  assign access_data  = host_wdata;

  // ------------------------------------------------------------------------
  // List macro
  // ------------------------------------------------------------------------

  assign list_ram_men  = access_list | list_req;
  assign list_ram_wen  = access_list & access_write;
  assign list_ram_ren  = access_list ? ~access_write : list_req;
  assign list_ram_addr = access_list ? access_addr[9:0] : list_addr;
  assign list_ram_din  = access_data;
  assign list_ram_bm   = 32'hFFFF_FFFF;

  assign list_rdata = list_ram_dout_q;

  // ------------------------------------------------------------------------
  // Bitmap macros
  // ------------------------------------------------------------------------

  // host word address: [11:2] bank address, [1] bank, [0] half
  logic host_bank_0;
  logic host_bank_1;
  logic [63:0] host_mask;

  assign host_bank_0 = access_bmp & ~access_addr[1];
  assign host_bank_1 = access_bmp & access_addr[1];
  assign host_mask   = {{32{access_addr[0]}}, {32{~access_addr[0]}}};

  assign bmp_ram_0_men  = access_bmp ? host_bank_0 : bmp_req;
  assign bmp_ram_0_wen  = host_bank_0 & access_write;
  assign bmp_ram_0_ren  = access_bmp ? (host_bank_0 & ~access_write) : bmp_req;
  assign bmp_ram_0_addr = access_bmp ? access_addr[11:2] : bmp_addr0;
  assign bmp_ram_0_din  = {access_data, access_data};
  assign bmp_ram_0_bm   = host_mask;

  assign bmp_ram_1_men  = access_bmp ? host_bank_1 : bmp_req;
  assign bmp_ram_1_wen  = host_bank_1 & access_write;
  assign bmp_ram_1_ren  = access_bmp ? (host_bank_1 & ~access_write) : bmp_req;
  assign bmp_ram_1_addr = access_bmp ? access_addr[11:2] : bmp_addr1;
  assign bmp_ram_1_din  = {access_data, access_data};
  assign bmp_ram_1_bm   = host_mask;

  assign bmp_rdata = {bmp_ram_1_dout_q, bmp_ram_0_dout_q};

  // ------------------------------------------------------------------------
  // Host read return
  // ------------------------------------------------------------------------

  // macro cycle, capture cycle, then the word is in dout_q
  logic       capture_list;
  logic       capture_bmp;
  logic [1:0] capture_select;
  logic       return_list;
  logic       return_bmp;
  logic [1:0] return_select;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_list   <= 1'b0;
      capture_bmp    <= 1'b0;
      capture_select <= 2'd0;
      return_list    <= 1'b0;
      return_bmp     <= 1'b0;
      return_select  <= 2'd0;
    end else begin
      capture_list   <= access_list & ~access_write;
      capture_bmp    <= access_bmp & ~access_write;
      capture_select <= access_addr[1:0];
      return_list    <= capture_list;
      return_bmp     <= capture_bmp;
      return_select  <= capture_select;
    end
  end

  logic [31:0] bmp_word;

  always_comb begin
    case (return_select)
      2'd0: begin
        bmp_word = bmp_ram_0_dout_q[31:0];
      end
      2'd1: begin
        bmp_word = bmp_ram_0_dout_q[63:32];
      end
      2'd2: begin
        bmp_word = bmp_ram_1_dout_q[31:0];
      end
      default: begin
        bmp_word = bmp_ram_1_dout_q[63:32];
      end
    endcase
  end

  assign host_rvalid = return_list | return_bmp | refused_read;
  assign host_rdata  = ({32{return_list}} & list_ram_dout_q) | ({32{return_bmp}} & bmp_word);

  // ------------------------------------------------------------------------
  // BIST handshake
  // ------------------------------------------------------------------------

  assign mem_idle = ~(host_req | announce_list | announce_bmp | access_list | access_bmp | capture_list | capture_bmp | return_list | return_bmp);

endmodule
