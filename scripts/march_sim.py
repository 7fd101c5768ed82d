#!/usr/bin/env python3
# ==============================================================================
# march_sim.py  March test over SPI, clean and with stuck bits
# ==============================================================================

import argparse
import re
from pathlib import Path

from simulation import ROOT, design_files, simulate

# Stuck bits sit in line buffer 1, lane 2, whose fail flag is bit 9
CASES = (
    ("clean",   "none", 0x000),
    ("stuck_a", "a",    0x200),
    ("stuck_b", "b",    0x200),
)

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="gate netlist of adak_dle; the RTL when left out")
parser.add_argument("--timeout", type=int, default=3600)
options = parser.parse_args()

design  = Path(options.netlist).stem if options.netlist else "rtl"
files   = design_files(options.netlist) + [ROOT / "tests/quad_spi_host.sv", ROOT / "tests/march_tb.sv"]
defines = ("NETLIST",) if options.netlist else ()

summary = []
for case, stuck, expected in CASES:
    log = simulate(f"march_{design}_{case}", "march_tb", files, defines=defines,
                   plusargs=(f"stuck={stuck}", f"expect_fail={expected:x}"),
                   netlist=bool(options.netlist), timeout=options.timeout, expect=r"^march: PASS")
    failing = [int(match.group(1)) for line in log if (match := re.match(r"march: macro\s+(\d+) .* fail$", line))]
    summary.append(f"{case:8s} failing macros {failing or 'none'}")

for line in summary:
    print(f"  {line}")
print(f"PASS  march_{design}: every macro passes, and a stuck bit fails line buffer 1 lane 2 alone")
