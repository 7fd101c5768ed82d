# ============================================================================
# adak_dle.toml  Sign-off configuration of the chip
# ============================================================================

include  = "signoff/adak_dle.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/adak_dle.v"
def   = "build/flow/final/adak_dle.def"
gds   = "build/flow/final/adak_dle.gds"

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

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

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
reason = "the 10 pF board load is past the pads' 2.1 pF max_capacitance, within their tables' 15 pF"

# ---------------------------------------------------------------- outline
# Fixed at RTL freeze: a 2,268.00 um core and a 2,969.54 um die
[[goal]]
figure = "die_area_um2"
max    = 8818168
