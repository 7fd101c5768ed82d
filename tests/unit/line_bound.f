// ============================================================================
// line_bound.f  Sources of the line bound testbench
// ============================================================================
--assert
-Wno-TIMESCALEMOD
rtl/dle_pkg.sv
rtl/point_scale.sv
rtl/list_decode.sv
rtl/setup_divider.sv
rtl/prim_setup.sv
rtl/span_queue.sv
rtl/issue.sv
rtl/fetch.sv
rtl/coverage_share.sv
rtl/coverage_lane.sv
tests/unit/line_bound_tb.sv
