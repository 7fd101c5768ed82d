-DFUNCTIONAL
-Wno-TIMESCALEMOD
tests/unit/blend_path.vlt
rtl/dle_pkg.sv
rtl/dle_sram_linebuf.sv
rtl/bitmap_unit.sv
rtl/blend_lane.sv
rtl/blend_share.sv
rtl/line_buffer.sv
tests/unit/blend_path_tb.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
