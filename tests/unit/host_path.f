+define+FUNCTIONAL
rtl/dle_sync.sv
rtl/dle_scan_mux.sv
rtl/dle_reset_sync.sv
rtl/dle_clock_mux.sv
rtl/dle_clock_reset.sv
rtl/dle_fifo_async.sv
rtl/dle_sram_list.sv
rtl/dle_sram_bitmap.sv
rtl/spi_target.sv
rtl/host_bridge.sv
rtl/regs.sv
rtl/mem_arbiter.sv
tests/unit/host_path_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
