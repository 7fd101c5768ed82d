// ============================================================================
// setup_divider.sv  Restoring divider for line setup
// ============================================================================

module setup_divider #(
  parameter int META      = 6,
  parameter int STEP_BITS = 2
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

  // STEP_BITS quotient bits per cycle, most significant first, shifted into
  // the low end of the work register as the numerator bits leave. A leading
  // zero pads the 17 quotient bits to 18, whose first bit is zero whenever the
  // result is used. The unit is free again in the cycle its result is read.
  localparam int STEPS     = 18 / STEP_BITS;
  localparam int LEFT_BITS = $clog2(STEPS + 1);

  function automatic logic [32:0] divide_step(logic [32:0] work, logic [14:0] den);
    logic [15:0] trial;
    logic        fits;
    trial = work[32:17];
    fits  = trial >= {1'b0, den};
    return {fits ? 15'(trial - {1'b0, den}) : trial[14:0], work[16:0], fits};
  endfunction

  logic [32:0]          work;
  logic [32:0]          work_next;
  logic [14:0]          den;
  logic                 sat;
  logic [LEFT_BITS-1:0] left;
  logic                 done;

  always_comb begin
    work_next = work;
    for (int b = 0; b < STEP_BITS; b++) begin
      work_next = divide_step(work_next, den);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left <= '0;
      done <= 1'b0;
    end else if (clear) begin
      left <= '0;
      done <= 1'b0;
    end else begin
      done <= left == LEFT_BITS'(1);
      if (in_valid) begin
        left <= LEFT_BITS'(STEPS);
      end else if (left != '0) begin
        left <= left - LEFT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      work     <= {1'b0, in_num};
      den      <= in_den;
      out_meta <= in_meta;
      sat      <= in_num[31:17] >= in_den;
    end else if (left != '0) begin
      work <= work_next;
    end
  end

  // The setup stages space the jobs so that a job never meets one in progress.
  one_job : assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> left == '0);

  assign out_valid = done;
  assign out_quot  = work[16:0];
  assign out_sat   = sat;
  assign active    = left != '0 || done;

endmodule
