# ============================================================================
# adak_dle.toml  Sign-off configuration of the chip
# ============================================================================

include  = ["signoff/adak_dle.limits.toml", "signoff/adak_dle.drc_$drc_rules.toml"]
design   = "design.json"
patience = 3

# The whole run takes the release deck. The kit's extra rules run alone,
# with -D drc_rules=extra --only drc and an output folder of their own.
[vars]
layout    = "build/flow/final"
drc_rules = "release"

[files]
synth = "build/flow/synth/adak_dle.v"
def   = "$layout/adak_dle.def"
gds   = "$layout/adak_dle.gds"

# ---------------------------------------------------------------- goals
# Release 2.0, the 115 MHz grade: the core clock at 8.696 ns, read from the
# design file and from the constraints.
[[goal]]
figure = "period_ns"
max    = 8.696

[[goal]]
figure = "period_clk_core_ns"
max    = 8.696

# The size of the 2.0 plan (specification, section 2.5), the 1.1 goal of 15%
# fewer cells than the 52,507 of release 1.0, and the busiest line of the
# reference workload 10% under the line deadline.
[[goal]]
figure = "synth_cells"
max    = 44600

[[goal]]
figure = "bench_line_cycles"
max    = 2934

# The 1.1 outline, 2,878.82 um square, inside the locked bound of 1.0
[[goal]]
figure = "die_area_um2"
max    = 8287606

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/constraints/adak_dle.sdc"]

[[mode]]
name = "bist"
sdc  = ["flow/constraints/adak_dle.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/adak_dle.sdc"]

# ---------------------------------------------------------------- pad views
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------- pad ring
# The bond pad is a metal cover cell; its timing view and model are the
# project's own, with one pin and nothing else.
[[macro]]
name  = "bondpad_70x70"
lef   = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds   = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib   = "flow/views/bondpad_70x70.lib"
model = ["flow/views/bondpad_70x70.v"]

[[macro]]
name = "sg13g2_Corner"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler10000"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

# ---------------------------------------------------------------- power
[power]
workload = "test=workload,period_ns=8.696"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ---------------------------------------------------------------- benches
# Sign-off adds the design file's period to each run, after the run's own
# plusargs, and the benches take the first one given. The runs at 9.708 ns,
# the 103 MHz grade of release 1.3, therefore name their period.

# The locked testbench at 9.708 ns, beside the design bench's runs at 8.696
[[extra_bench]]
top       = "adak_dle_tb"
files     = ["model/dle_model_pkg.sv", "tb/dle_check_pkg.sv", "tb/dle_lists_pkg.sv", "tb/dle_spi_host.sv", "tb/dle_panel_monitor.sv", "tb/adak_dle_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload +period_ns=9.708",
             "+test=render +seed=1 +period_ns=9.708",
             "+test=render +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +period_ns=9.708",
             "+test=frames +seed=3 +period_ns=9.708",
             "+test=underrun +seed=4 +period_ns=9.708",
             "+test=spi_resets +seed=5 +period_ns=9.708",
             "+test=resets +seed=6 +period_ns=9.708",
             "+test=soft_resets +seed=7 +period_ns=9.708",
             "+test=reset_sweep +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +period_ns=9.708",
             "+test=reset_sweep +seed=9 +verilator+rand+reset+2 +verilator+seed+9 +period_ns=9.708",
             "+test=bist +seed=10 +period_ns=9.708",
             "+test=registers +seed=11 +period_ns=9.708"]

# Memory read-back over SPI, also below the rated core clock, LINE_CYCLES
# against exact relations between lists and the line bound, BIST with stuck
# macro bits, reads with the core clock stopped, engine resets near tokens,
# and timing writes right after a disable, at both periods
[[extra_bench]]
top       = "adak_dle_access_tb"
files     = ["model/dle_model_pkg.sv", "tb/dle_check_pkg.sv", "tb/dle_spi_host.sv", "tests/top/adak_dle_access_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=memories +seed=21 +verilator+rand+reset+2 +verilator+seed+21 +period_ns=8.696",
             "+test=line_cycles +seed=22 +period_ns=8.696", "+test=bist_fault +seed=23 +period_ns=8.696",
             "+test=clock_stop +seed=24 +period_ns=8.696", "+test=engine_reset +seed=25 +period_ns=8.696",
             "+test=reset_token +seed=26 +period_ns=8.696", "+test=timing_lock +seed=27 +period_ns=8.696",
             "+test=memories +seed=21 +verilator+rand+reset+2 +verilator+seed+21 +period_ns=9.708",
             "+test=line_cycles +seed=22 +period_ns=9.708", "+test=bist_fault +seed=23 +period_ns=9.708",
             "+test=clock_stop +seed=24 +period_ns=9.708", "+test=engine_reset +seed=25 +period_ns=9.708",
             "+test=reset_token +seed=26 +period_ns=9.708", "+test=timing_lock +seed=27 +period_ns=9.708"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = []
stage  = "layout"
reason = "scan flops, chains, lockup latches and the scan enable tree are added in layout"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# ---------------------------------------------------------------- pads
[[timing.macro_pin]]
name   = ["u_pad_lcd_*.u_cell/pad", "u_pad_irq.u_cell/pad", "u_pad_spi_io_*.u_cell/pad"]
reason = "the 10 pF board load is past the pads' 2.1 pF max_capacitance, and their tables reach 10 pF (inout) and 15 pF (output)"

# ---------------------------------------------------------------- clocks
# The irq register is clocked about 0.5 ns ahead of the core registers by an
# early branch of the tree, since its 20% output budget at 8.696 ns leaves
# too little for the insertion of the full tree across the core.
[[timing.offset]]
name   = ["u_core.u_regs.irq$_DFF_PN0_"]
reason = "irq output budget at 8.696 ns: early clock branch to the irq register (specification, section 2.5)"

# ---------------------------------------------------------------- crossings
# In test mode the reset synchronizers pass rst_n straight through and every
# flop runs on the core clock pad, so the tester owns the reset there.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n"]
reason = "test mode bypasses the reset synchronizers, and the tester holds rst_n steady around shift and capture clocks"

# The SPI-side reset is the pin itself, with no synchronizer, and the
# interface (sections 3.3 and 10.2) lets a transfer run while rst_n rises, so
# these SCLK flops can be released inside an SCLK period. On the first SCLK
# edge after the release only count[0], command_high and shift of the SPI
# target can take a value other than their reset value: no word is complete,
# so nothing is written or requested, and drive stays 0. The three SCLK
# synchronizers sample core-domain levels that are still at their reset
# value then (the core domain leaves reset two to three clk_core cycles after
# rst_n, and a request or a FIFO word needs the SPI side first). The
# core-ready level seen on SCLK stays 0 while chip select stays low, so the
# target drops the command at count 2. The argument covers these flops only;
# an SCLK flop added outside these names is unlisted.
[[crossing]]
scheme = "other"
modes  = ["func", "bist"]
from   = ["rst_n"]
to     = ["u_core.u_spi.*", "u_core.u_bridge.request_*", "u_core.u_bridge.u_write_fifo.wr_*",
          "u_core.u_bridge.u_sync_answer.*", "u_core.u_bridge.u_write_fifo.u_sync_rd_ptr.*",
          "u_core.u_clkrst.u_sync_core_ready.*"]
reason = "SPI-side reset, the pin itself, may rise inside an SCLK period during a transfer (interface, sections 3.3 and 10.2); on the first SCLK edge after it only count[0], command_high and shift of the SPI target can leave their reset values, the synchronizers u_bridge.u_sync_answer, u_bridge.u_write_fifo.u_sync_rd_ptr and u_clkrst.u_sync_core_ready sample levels still at their reset value, core ready on SCLK stays 0 while chip select stays low and the target drops the command at count 2, so nothing is written, requested or driven"

# The chip-select synchronizer takes the pin reset so that it samples while
# the core reset is released. Its second stage samples the first stage's
# reset value at the first clk_core edge after the release, so only the
# first stage can be caught by the release, and its output is taken only by
# cs_seen, which the core reset holds until after that edge.
[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_n"]
to     = ["u_core.u_clkrst.u_sync_cs.*"]
reason = "chip-select synchronizer on the pin reset: a release inside a clk_core period can catch only its first stage, whose level the second stage resolves as for any change of spi_cs_n, and cs_seen, which it feeds, is held by the synchronized core reset until after that edge"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_n"]
to     = ["u_core.u_clkrst.u_sync_rst_core.*", "u_core.u_clkrst.u_sync_rst_pix.*"]
reason = "chip reset into the core and pixel domains, asserted at once and released through their two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["u_core.u_scanout.u_read.pix_hold_n"]
reason = "scanout reset from clk_core, released into clk_pix through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_core.u_clkrst.u_sync_cs.sync_q1"]
reason = "chip select pin, watched from the core clock because SCLK stops while it is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_bridge.u_write_fifo.wr_gray", "u_core.u_bridge.u_write_fifo.rd_gray",
          "u_core.u_scanout.u_fifo.wr_gray", "u_core.u_scanout.u_fifo.rd_gray"]
reason = "Gray pointers of the host write FIFO and the pixel FIFO"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_bridge.request_toggle", "u_core.u_bridge.answer_toggle",
          "u_core.u_scanout.u_timing.line_toggle"]
reason = "read request, read answer and line token toggles"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_scanout.u_timing.running", "u_core.u_regs.hsync_pol", "u_core.u_regs.vsync_pol",
          "u_core.u_clkrst.u_sync_rst_core.sync_q2", "u_core.u_clkrst.cs_seen"]
reason = "display active, sync polarity bits and core ready, each a level with its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_scanout.u_read.pix_finish"]
to     = ["u_core.u_scanout.u_timing.u_sync_finish.sync_q1"]
reason = "request to finish the line after a display disable, a level held until the scanout stops, with its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_bridge.u_write_fifo.storage", "u_core.u_scanout.u_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_bridge.request_region", "u_core.u_bridge.request_offset", "u_core.u_bridge.spi_read_data",
          "u_core.u_scanout.u_timing.line_next"]
reason = "read address, read data and line number, each held until its toggle has crossed"

[[crossing]]
scheme = "static"
from   = ["u_core.u_regs.h_total", "u_core.u_regs.hsync_start", "u_core.u_regs.hsync_end",
          "u_core.u_regs.v_total", "u_core.u_regs.vsync_start", "u_core.u_regs.vsync_end"]
reason = "panel timing registers refuse writes while DISPLAY_EN or the synchronized display-active flag is set, so they only change while clk_pix counters are held in reset"

# ---------------------------------------------------------------- faults
# Each build writes its damaged file over the built one in the fault's copy,
# because the command runs on an undamaged copy too and must pass there. The
# inputs are named relative to the checkout, so make remakes nothing of the
# layout.
[[fault]]
name    = "unreset_counter"
build   = "python3 tests/faults/drop_counter_reset.py build/flow/final/adak_dle.v build/flow/final/adak_dle.v"
command = "make xprop-netlist CHECK_NETLIST=build/flow/final/adak_dle.v"
says    = "xprop: lcd_hsync is x at"
needs   = ["build/flow/final/adak_dle.v"]

[[fault]]
name    = "unreset_irq"
build   = "python3 tests/faults/drop_irq_reset.py build/flow/final/adak_dle.v build/flow/final/adak_dle.v"
command = "make xprop-netlist CHECK_NETLIST=build/flow/final/adak_dle.v"
says    = "xprop: irq with the clocks stopped is x at"
needs   = ["build/flow/final/adak_dle.v"]

[[fault]]
name    = "short_scan_chain"
build   = "python3 tests/faults/bypass_scan_flop.py build/flow/final/adak_dle.v build/flow/final/adak_dle.v --chain 1"
command = "make scan-shift CHECK_NETLIST=build/flow/final/adak_dle.v"
says    = "scan: chain 1 behaves as"
needs   = ["build/flow/final/adak_dle.v"]

# One case of the march test shows the swap: the stuck bit of macro 9.
[[fault]]
name    = "swapped_fail_flags"
build   = "python3 tests/faults/swap_fail_flags.py build/flow/final/adak_dle.v build/flow/final/adak_dle.v --flags 9 10"
command = "make march-netlist CHECK_NETLIST=build/flow/final/adak_dle.v MARCH_CASES=stuck_9a"
says    = "march: fail flags 0x400, expected 0x200"
needs   = ["build/flow/final/adak_dle.v"]

[[fault]]
name    = "tm2_gap"
build   = "python3 tests/faults/tm2_gap.py build/flow/final/adak_dle.gds build/flow/final/adak_dle.gds --gap 4"
command = "make tm2-spacing CHECK_GDS=build/flow/final/adak_dle.gds"
says    = "4.000 um apart"
needs   = ["build/flow/final/adak_dle.gds"]

[[fault]]
name    = "swapped_pads"
build   = "python3 tests/faults/swap_pads.py build/flow/final/adak_dle.def build/flow/final/adak_dle.def --pads lcd_r_2 lcd_r_3"
command = "python3 scripts/check_pad_order.py build/flow/final/adak_dle.def"
says    = "south side, pad 5 from the west: the specification has lcd_r[2], the layout lcd_r[3]"
needs   = ["build/flow/final/adak_dle.def"]

[[fault]]
name    = "open_array_supply"
build   = "python3 tests/faults/drop_array_supply.py build/flow/final/adak_dle.def build/flow/final/adak_dle.def"
command = "make check-floorplan-final CHECK_DEF=build/flow/final/adak_dle.def"
says    = "FAIL  every supply pin is on a supply net"
needs   = ["build/flow/final/adak_dle.def"]

[[fault]]
name    = "gated_sram_read"
build   = "python3 tests/faults/gate_sram_read.py build/flow/final/adak_dle.def build/flow/final/adak_dle.def"
command = "make sram-capture CHECK_DEF=build/flow/final/adak_dle.def"
says    = "u_core.u_list_ram.u_macro/A_DOUT[0]: no flop D reached through buffers alone"
needs   = ["build/flow/final/adak_dle.def"]

# The hand-off parasitics are held as built (make -o), since their rule would
# rebuild the layout in the copy. The fast corner gives the smallest margin
# (1.245 ns), so 2.0 ns asked there must fail.
[[fault]]
name    = "cs_race_margin"
build   = "python3 tests/faults/ask_cs_margin.py flow/flow.mk 2.0"
command = "make cs-race VIEW_CORNERS=fast -o \"$PWD/build/handoff/adak_dle_fast.spef\""
says    = "FAIL  fast: chip select resets the transfer before the last SPI edge is taken"
needs   = ["build/handoff/adak_dle_fast.spef", "build/flow/results/ihp-sg13g2/adak_dle/eco/6_final.odb"]

# The worst BIST read, taken from the BIST clock, has 0.703 ns at the slow
# corner, so 1.0 ns asked must fail there. The parasitics are held as built.
[[fault]]
name    = "bist_clock_margin"
build   = "python3 tests/faults/ask_bist_clock_margin.py flow/flow.mk 1.0"
command = "make bist-clock -o \"$PWD/build/handoff/adak_dle_slow.spef\" -o \"$PWD/build/handoff/adak_dle_fast.spef\""
says    = "FAIL  slow: a BIST read misses the margin"
needs   = ["build/handoff/adak_dle_slow.spef", "build/handoff/adak_dle_fast.spef", "build/flow/results/ihp-sg13g2/adak_dle/eco/6_final.odb"]
