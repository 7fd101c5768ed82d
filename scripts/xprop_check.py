#!/usr/bin/env python3
# ==============================================================================
# xprop_check.py  Four-state check of control outputs after reset
# ==============================================================================

import argparse
from pathlib import Path

from simulation import ROOT, bench_period, design_files, fail, period_label, period_plusargs, simulate

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="gate netlist of adak_dle; the RTL when left out")
parser.add_argument("--period", type=float, help="core clock period in ns; the bench's 8.696 when left out")
parser.add_argument("--timeout", type=int, default=1800)
options = parser.parse_args()

name   = f"xprop_{Path(options.netlist).stem}" if options.netlist else "xprop_rtl"
name  += period_label(options.period)
files  = design_files(options.netlist) + [ROOT / "tests/quad_spi_host.sv", ROOT / "tests/xprop_tb.sv"]

log = simulate(name, "xprop_tb", files, plusargs=period_plusargs(options.period), netlist=bool(options.netlist),
               timeout=options.timeout, expect=r"^xprop: PASS")
period, fault = bench_period(log, "xprop", options.period)
if fault:
    fail(f"{name}: {fault}")
print(f"PASS  {name}: no unknown control output after reset, clk_core period {period:.3f} ns")
