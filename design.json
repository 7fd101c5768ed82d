{
  "top": "adak_dle",
  "files": [
    "rtl/dle_pkg.sv",
    "rtl/adak_dle.sv",
    "rtl/bitmap_unit.sv",
    "rtl/blend_lane.sv",
    "rtl/blend_share.sv",
    "rtl/coverage_lane.sv",
    "rtl/coverage_share.sv",
    "rtl/dle_clock_gate.sv",
    "rtl/dle_clock_mux.sv",
    "rtl/dle_clock_reset.sv",
    "rtl/dle_core.sv",
    "rtl/dle_fifo_async.sv",
    "rtl/dle_pad_in.sv",
    "rtl/dle_pad_inout.sv",
    "rtl/dle_pad_out.sv",
    "rtl/dle_pad_supply.sv",
    "rtl/dle_reset_sync.sv",
    "rtl/dle_scan_mux.sv",
    "rtl/dle_sram_bitmap.sv",
    "rtl/dle_sram_linebuf.sv",
    "rtl/dle_sram_list.sv",
    "rtl/dle_sync.sv",
    "rtl/fetch.sv",
    "rtl/host_bridge.sv",
    "rtl/issue.sv",
    "rtl/line_buffer.sv",
    "rtl/list_decode.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar_1p.sv",
    "rtl/mbist_collar_2p.sv",
    "rtl/mem_arbiter.sv",
    "rtl/panel_timing.sv",
    "rtl/point_scale.sv",
    "rtl/prim_setup.sv",
    "rtl/regs.sv",
    "rtl/scanout.sv",
    "rtl/scanout_read.sv",
    "rtl/setup_divider.sv",
    "rtl/span_queue.sv",
    "rtl/spi_target.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.696,
      "target_ns": 8.696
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
      "model/dle_model_pkg.sv",
      "tb/dle_check_pkg.sv",
      "tb/dle_lists_pkg.sv",
      "tb/dle_spi_host.sv",
      "tb/dle_panel_monitor.sv",
      "tb/adak_dle_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +period_ns=8.696",
      "+test=render +seed=1 +period_ns=8.696",
      "+test=render +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +period_ns=8.696",
      "+test=frames +seed=3 +period_ns=8.696",
      "+test=underrun +seed=4 +period_ns=8.696",
      "+test=spi_resets +seed=5 +period_ns=8.696",
      "+test=resets +seed=6 +period_ns=8.696",
      "+test=soft_resets +seed=7 +period_ns=8.696",
      "+test=reset_sweep +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +period_ns=8.696",
      "+test=reset_sweep +seed=9 +verilator+rand+reset+2 +verilator+seed+9 +period_ns=8.696",
      "+test=bist +seed=10 +period_ns=8.696",
      "+test=registers +seed=11 +period_ns=8.696"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dle_model_pkg.sv",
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