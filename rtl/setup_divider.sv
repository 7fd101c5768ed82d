// ============================================================================
// setup_divider.sv  Iterative restoring dividers for line setup
// ============================================================================

module setup_divider #(
  parameter int META  = 6,
  parameter int UNITS = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic                     in_valid,
  input  logic [$clog2(UNITS)-1:0] in_unit,
  input  logic [31:0]              in_num,
  input  logic [14:0]              in_den,
  input  logic [META-1:0]          in_meta,
  output logic                     out_valid,
  output logic [16:0]              out_quot,
  output logic                     out_sat,      // quotient would not fit in 17 bits
  output logic [META-1:0]          out_meta,
  output logic                     active
);

  localparam int BITS = 17;

  // Each unit takes one quotient bit per cycle, most significant first, and
  // shifts it into the low end of its work register as the numerator bits
  // leave. A unit is free again in the cycle its result is read.
  logic [UNITS-1:0] unit_done;
  logic [UNITS-1:0] unit_busy;
  logic [16:0]      unit_quot [UNITS];
  logic             unit_sat  [UNITS];
  logic [META-1:0]  unit_meta [UNITS];

  for (genvar u = 0; u < UNITS; u++) begin : unit
    logic [31:0]     work;
    logic [14:0]     den;
    logic [META-1:0] meta;
    logic            sat;
    logic [4:0]      left;
    logic            done;

    logic            load;
    logic [15:0]     trial;
    logic [15:0]     difference;
    logic            fits;

    assign load       = in_valid && in_unit == u;
    assign trial      = work[31:16];
    assign difference = trial - {1'b0, den};
    assign fits       = trial >= {1'b0, den};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        left <= '0;
        done <= 1'b0;
      end else if (clear) begin
        left <= '0;
        done <= 1'b0;
      end else begin
        done <= left == 5'd1;
        if (load) begin
          left <= 5'(BITS);
        end else if (left != 5'd0) begin
          left <= left - 5'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        work <= in_num;
        den  <= in_den;
        meta <= in_meta;
        sat  <= in_num[31:17] >= in_den;
      end else if (left != 5'd0) begin
        work <= {fits ? difference[14:0] : trial[14:0], work[15:0], fits};
      end
    end

    assign unit_done[u] = done;
    assign unit_busy[u] = left != 5'd0 || done;
    assign unit_quot[u] = work[16:0];
    assign unit_sat[u]  = sat;
    assign unit_meta[u] = meta;
  end

  // ---------------------------------------------------------------- result
  // Jobs enter at most one per cycle and every unit takes the same time, so
  // at most one unit finishes in a cycle.
  always_comb begin
    out_quot = unit_quot[0];
    out_sat  = unit_sat[0];
    out_meta = unit_meta[0];
    for (int u = 1; u < UNITS; u++) begin
      if (unit_done[u]) begin
        out_quot = unit_quot[u];
        out_sat  = unit_sat[u];
        out_meta = unit_meta[u];
      end
    end
  end

  assign out_valid = |unit_done;
  assign active    = |unit_busy;

endmodule
