// ============================================================================
// macro_models.sv  Kit cells restated for the formal proofs
// ============================================================================

// The kit's functional SRAM models keep a real-valued time stamp, which the
// formal front end refuses. These restate their read, write, bit mask and
// BIST multiplexers without it. Every clock of a proof is one clock.

// ----------------------------------------------------------------------------
// Line-buffer macro
// ----------------------------------------------------------------------------

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] words [0:255];

  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;

  // BIST multiplexers
  assign a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;
  assign b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  assign b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  assign b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  assign b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  // Port A
  always_ff @(posedge A_CLK) begin
    if (a_men && a_wen) begin
      words[a_addr] <= (words[a_addr] & ~a_bm) | (a_din & a_bm);
      if (a_ren) begin
        A_DOUT <= (words[a_addr] & ~a_bm) | (a_din & a_bm);
      end
    end else if (a_men && a_ren) begin
      A_DOUT <= words[a_addr];
    end
  end

  // Port B
  always_ff @(posedge B_CLK) begin
    if (b_men && b_wen) begin
      words[b_addr] <= (words[b_addr] & ~b_bm) | (b_din & b_bm);
      if (b_ren) begin
        B_DOUT <= (words[b_addr] & ~b_bm) | (b_din & b_bm);
      end
    end else if (b_men && b_ren) begin
      B_DOUT <= words[b_addr];
    end
  end

endmodule

// ----------------------------------------------------------------------------
// List and bitmap macros
// ----------------------------------------------------------------------------

module single_port_model #(
  parameter int WORDS = 1024,
  parameter int BITS  = 32
) (
  input  logic                     A_CLK,
  input  logic                     A_MEN,
  input  logic                     A_WEN,
  input  logic                     A_REN,
  input  logic [$clog2(WORDS)-1:0] A_ADDR,
  input  logic [BITS-1:0]          A_DIN,
  output logic [BITS-1:0]          A_DOUT,
  input  logic [BITS-1:0]          A_BM,
  input  logic                     A_BIST_CLK,
  input  logic                     A_BIST_EN,
  input  logic                     A_BIST_MEN,
  input  logic                     A_BIST_WEN,
  input  logic                     A_BIST_REN,
  input  logic [$clog2(WORDS)-1:0] A_BIST_ADDR,
  input  logic [BITS-1:0]          A_BIST_DIN,
  input  logic [BITS-1:0]          A_BIST_BM
);

  logic [BITS-1:0] words [0:WORDS-1];

  logic                     clock;
  logic                     men;
  logic                     wen;
  logic                     ren;
  logic [$clog2(WORDS)-1:0] addr;
  logic [BITS-1:0]          din;
  logic [BITS-1:0]          bm;

  assign clock = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign men   = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign wen   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign ren   = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign addr  = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din   = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign bm    = A_BIST_EN ? A_BIST_BM   : A_BM;

  always_ff @(posedge clock) begin
    if (men && wen) begin
      words[addr] <= (words[addr] & ~bm) | (din & bm);
      if (ren) begin
        A_DOUT <= (words[addr] & ~bm) | (din & bm);
      end
    end else if (men && ren) begin
      A_DOUT <= words[addr];
    end
  end

endmodule

module RM_IHPSG13_1P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  single_port_model #(.WORDS(1024), .BITS(32)) u_model (.*);

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  single_port_model #(.WORDS(1024), .BITS(64)) u_model (.*);

endmodule

// ----------------------------------------------------------------------------
// Standard cells behind the clock wrappers
// ----------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule
