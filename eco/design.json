{
  "top": "adak_dle",
  "files": [
    "build/eco/src/rtl/dle_pkg.sv",
    "build/eco/src/rtl/adak_dle.sv",
    "build/eco/src/rtl/bitmap_unit.sv",
    "build/eco/src/rtl/blend_lane.sv",
    "build/eco/src/rtl/blend_share.sv",
    "build/eco/src/rtl/coverage_lane.sv",
    "build/eco/src/rtl/coverage_share.sv",
    "build/eco/src/rtl/dle_clock_gate.sv",
    "build/eco/src/rtl/dle_clock_mux.sv",
    "build/eco/src/rtl/dle_clock_reset.sv",
    "build/eco/src/rtl/dle_core.sv",
    "build/eco/src/rtl/dle_fifo_async.sv",
    "build/eco/src/rtl/dle_pad_in.sv",
    "build/eco/src/rtl/dle_pad_inout.sv",
    "build/eco/src/rtl/dle_pad_out.sv",
    "build/eco/src/rtl/dle_pad_supply.sv",
    "build/eco/src/rtl/dle_reset_sync.sv",
    "build/eco/src/rtl/dle_scan_mux.sv",
    "build/eco/src/rtl/dle_sram_bitmap.sv",
    "build/eco/src/rtl/dle_sram_linebuf.sv",
    "build/eco/src/rtl/dle_sram_list.sv",
    "build/eco/src/rtl/dle_sync.sv",
    "build/eco/src/rtl/fetch.sv",
    "build/eco/src/rtl/host_bridge.sv",
    "build/eco/src/rtl/issue.sv",
    "build/eco/src/rtl/line_buffer.sv",
    "build/eco/src/rtl/list_decode.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/mbist_collar_1p.sv",
    "build/eco/src/rtl/mbist_collar_2p.sv",
    "build/eco/src/rtl/mem_arbiter.sv",
    "build/eco/src/rtl/panel_timing.sv",
    "build/eco/src/rtl/point_scale.sv",
    "build/eco/src/rtl/prim_setup.sv",
    "build/eco/src/rtl/regs.sv",
    "build/eco/src/rtl/scanout.sv",
    "build/eco/src/rtl/scanout_read.sv",
    "build/eco/src/rtl/setup_divider.sv",
    "build/eco/src/rtl/span_queue.sv",
    "build/eco/src/rtl/spi_target.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "clk_pix",
      "period_ns": 30.03,
      "target_ns": 30.03
    },
    {
      "port": "spi_sclk",
      "period_ns": 33.33,
      "target_ns": 33.33
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "adak_dle_tb",
    "files": [
      "build/eco/src/model/dle_model_pkg.sv",
      "build/eco/src/tb/dle_check_pkg.sv",
      "build/eco/src/tb/dle_lists_pkg.sv",
      "build/eco/src/tb/dle_spi_host.sv",
      "build/eco/src/tb/dle_panel_monitor.sv",
      "build/eco/src/tb/adak_dle_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=render +seed=1",
      "+test=render +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=frames +seed=3",
      "+test=underrun +seed=4",
      "+test=spi_resets +seed=5",
      "+test=resets +seed=6",
      "+test=soft_resets +seed=7",
      "+test=reset_sweep +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_sweep +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=bist +seed=10",
      "+test=registers +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/dle_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/adak_dle.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
