#!/usr/bin/env python3
# ==============================================================================
# xprop_check.py  Four-state check of control outputs after reset
# ==============================================================================

import argparse
from pathlib import Path

from simulation import ROOT, design_files, simulate

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="gate netlist of adak_dle; the RTL when left out")
parser.add_argument("--timeout", type=int, default=1800)
options = parser.parse_args()

name   = f"xprop_{Path(options.netlist).stem}" if options.netlist else "xprop_rtl"
files  = design_files(options.netlist) + [ROOT / "tests/quad_spi_host.sv", ROOT / "tests/xprop_tb.sv"]

simulate(name, "xprop_tb", files, netlist=bool(options.netlist), timeout=options.timeout, expect=r"^xprop: PASS")
print(f"PASS  {name}: no unknown control output after reset")
