// ============================================================================
// blend_share.sv  Buffer, word and stencil state of the four blend lanes
// ============================================================================

module blend_share
  import dle_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  pixel_op_t [LANES-1:0] op_in,
  output blend_share_t          share,
  output logic                  wr_buf,
  output logic [7:0]            wr_addr
);

  // Every lane loads the same group in the same cycle, so lane 0's word and
  // buffer stand for all four. The valid bits stay in the lanes.

  // ==========================================================================
  // Buffer and word, stages 2 to 6
  // ==========================================================================

  logic       stage2_buf;
  logic [7:0] stage2_word;
  logic       stage3_buf;
  logic [7:0] stage3_word;
  logic       stage4_buf;
  logic [7:0] stage4_word;
  logic       stage5_buf;
  logic [7:0] stage5_word;
  logic       last1_buf;
  logic [7:0] last1_addr;

  always_ff @(posedge clk) begin
    stage2_buf  <= op_in[0].buf_sel;
    stage2_word <= op_in[0].word;
    stage3_buf  <= stage2_buf;
    stage3_word <= stage2_word;
    stage4_buf  <= stage3_buf;
    stage4_word <= stage3_word;
    stage5_buf  <= stage4_buf;
    stage5_word <= stage4_word;
    wr_buf      <= stage5_buf;
    wr_addr     <= stage5_word;
    last1_buf   <= wr_buf;
    last1_addr  <= wr_addr;
  end

  // ==========================================================================
  // Forwarding compares
  // ==========================================================================

  // The compares of stage 3 are made a cycle early against the writes that
  // will be in stage 6 and the two cycles after it, so that the registered
  // result, and no comparator, sits between this module and the lanes.
  logic match_now;
  logic match_last1;
  logic match_last2;

  always_ff @(posedge clk) begin
    match_now   <= {stage5_buf, stage5_word} == {stage2_buf, stage2_word};
    match_last1 <= {wr_buf, wr_addr} == {stage2_buf, stage2_word};
    match_last2 <= {last1_buf, last1_addr} == {stage2_buf, stage2_word};
  end

  // ==========================================================================
  // Stencil state, stages 2 and 3
  // ==========================================================================

  stencil_t stage2_stencil;
  stencil_t stage3_stencil;

  always_ff @(posedge clk) begin
    stage2_stencil <= '{func:      op_in[0].state.stencil_func,
                        ref_value: op_in[0].state.stencil_ref,
                        mask:      op_in[0].state.stencil_mask,
                        sfail:     op_in[0].state.stencil_sfail,
                        spass:     op_in[0].state.stencil_spass};
    stage3_stencil <= stage2_stencil;
  end

  assign share = '{stage3_buf:  stage3_buf,
                   match_now:   match_now,
                   match_last1: match_last1,
                   match_last2: match_last2,
                   stencil:     stage3_stencil};

  // ==========================================================================
  // Checks
  // ==========================================================================

  for (genvar lane = 1; lane < LANES; lane++) begin : g_check
    lanes_share_group: assert property (@(posedge clk) disable iff (!rst_n)
      op_in[lane].valid |-> (op_in[lane].buf_sel == op_in[0].buf_sel)
                          && (op_in[lane].word == op_in[0].word)
                          && (op_in[lane].state == op_in[0].state));
  end

endmodule
