// ============================================================================
// setup_divider.sv  Pipelined restoring divider for line setup
// ============================================================================

module setup_divider #(
  parameter int META = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic            in_valid,
  input  logic [31:0]     in_num,
  input  logic [14:0]     in_den,
  input  logic [META-1:0] in_meta,
  output logic            out_valid,
  output logic [16:0]     out_quot,
  output logic            out_sat,      // quotient would not fit in 17 bits
  output logic [META-1:0] out_meta,
  output logic            active
);

  localparam int BITS   = 17;
  localparam int STAGES = (BITS + 1) / 2;

  typedef struct packed {
    logic        fits;
    logic [14:0] rem;
  } step_t;

  function automatic logic divide_fits(logic [14:0] rem, logic next_bit, logic [14:0] den);
    return {rem, next_bit} >= {1'b0, den};
  endfunction

  function automatic step_t divide_step(logic [14:0] rem, logic next_bit, logic [14:0] den);
    step_t       result;
    logic [15:0] trial;
    trial       = {rem, next_bit};
    result.fits = trial >= {1'b0, den};
    result.rem  = result.fits ? 15'(trial - {1'b0, den}) : trial[14:0];
    return result;
  endfunction

  // Two quotient bits per stage, most significant first. Stage s takes
  // numerator bits 16-2s and 15-2s and keeps only the bits still to come.
  for (genvar s = 0; s < STAGES; s++) begin : stage
    localparam int HIGH = BITS - 1 - 2 * s;
    localparam int PAIR = HIGH >= 1 ? 1 : 0;
    localparam int LEFT = HIGH - PAIR;
    localparam int DONE = BITS - LEFT;

    logic            valid;
    logic [DONE-1:0] quot;
    logic [META-1:0] meta;
    logic            sat;

    logic            valid_in;
    logic [14:0]     rem_in;
    logic [HIGH:0]   bits_in;
    logic [14:0]     den_in;
    logic [META-1:0] meta_in;
    logic            sat_in;
    logic [DONE-1:0] quot_next;

    if (s == 0) begin : from_input
      assign valid_in = in_valid;
      assign rem_in   = in_num[31:17];
      assign bits_in  = in_num[16:0];
      assign den_in   = in_den;
      assign meta_in  = in_meta;
      assign sat_in   = in_num[31:17] >= in_den;
    end else begin : from_stage
      assign valid_in = stage[s-1].valid;
      assign rem_in   = stage[s-1].carry.rem;
      assign bits_in  = stage[s-1].carry.bits;
      assign den_in   = stage[s-1].carry.den;
      assign meta_in  = stage[s-1].meta;
      assign sat_in   = stage[s-1].sat;
    end

    if (PAIR == 1) begin : two_bits
      step_t first_step;
      step_t last_step;

      assign first_step = divide_step(rem_in, bits_in[HIGH], den_in);
      assign last_step  = divide_step(first_step.rem, bits_in[HIGH-1], den_in);
      if (s == 0) begin : head
        assign quot_next = {first_step.fits, last_step.fits};
      end else begin : tail
        assign quot_next = {stage[s-1].quot, first_step.fits, last_step.fits};
      end
    end else begin : one_bit
      assign quot_next = {stage[s-1].quot, divide_fits(rem_in, bits_in[HIGH], den_in)};
    end

    if (LEFT > 0) begin : carry
      logic [LEFT-1:0] bits;
      logic [14:0]     rem;
      logic [14:0]     den;

      always_ff @(posedge clk) begin
        bits <= bits_in[LEFT-1:0];
        rem  <= two_bits.last_step.rem;
        den  <= den_in;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_in && !clear;
      end
    end

    always_ff @(posedge clk) begin
      quot <= quot_next;
      meta <= meta_in;
      sat  <= sat_in;
    end
  end

  logic [STAGES-1:0] stage_valid;

  for (genvar s = 0; s < STAGES; s++) begin : occupancy
    assign stage_valid[s] = stage[s].valid;
  end

  assign active    = |stage_valid;
  assign out_valid = stage[STAGES-1].valid;
  assign out_quot  = stage[STAGES-1].quot;
  assign out_sat   = stage[STAGES-1].sat;
  assign out_meta  = stage[STAGES-1].meta;

endmodule
