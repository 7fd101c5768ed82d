// ============================================================================
// scanout_tb.f  Sources of the scanout unit testbench
// ============================================================================
rtl/dle_pkg.sv
rtl/dle_sync.sv
rtl/dle_scan_mux.sv
rtl/dle_reset_sync.sv
rtl/dle_fifo_async.sv
rtl/scanout_read.sv
rtl/panel_timing.sv
rtl/scanout.sv
tests/unit/scanout_tb.sv
+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
