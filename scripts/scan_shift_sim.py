#!/usr/bin/env python3
# ==============================================================================
# scan_shift_sim.py  Flush of every scan chain on the scanned netlist
# ==============================================================================

import argparse
import os
import shlex
import subprocess
from pathlib import Path

from simulation import CHECKS, ROOT, SCAN_CHAINS, design_files, fail, scan_chain_lengths, simulate

STAGES = ("3_place", "4_cts", "5_route", "6_final")

parser = argparse.ArgumentParser()
parser.add_argument("--results", default=ROOT / "build/flow/results/ihp-sg13g2/adak_dle/base",
                    help="the flow's results folder, searched for the newest placed database")
parser.add_argument("--report", default=ROOT / "build/flow/reports/ihp-sg13g2/adak_dle/base/scan_chains.rpt")
parser.add_argument("--netlist", help="a scanned netlist to use instead of the layout's")
parser.add_argument("--timeout", type=int, default=3600)
options = parser.parse_args()

work = CHECKS / "scan_shift_layout"
work.mkdir(parents=True, exist_ok=True)

# ------------------------------------------------------------------------------
# Scanned netlist
# ------------------------------------------------------------------------------

def layout_netlist():
    results = Path(options.results)
    found = [results / f"{stage}.odb" for stage in STAGES if (results / f"{stage}.odb").is_file()]
    if not found:
        fail(f"no placed layout ({', '.join(STAGES)}) in {results}")
    newest = max(found, key=lambda path: path.stat().st_mtime)

    # The layout tool writes the netlist from its own database
    command = os.environ.get("PNR_CMD")
    if not command:
        fail("PNR_CMD is not set; run through make, which takes it from tools/tools.mk")
    netlist = work / f"{newest.stem}.v"
    netlist.unlink(missing_ok=True)
    environment = dict(os.environ, LAYOUT_DB=str(newest), NETLIST_OUT=str(netlist))
    with open(work / "write_netlist.log", "w") as log:
        try:
            status = subprocess.run(shlex.split(command) + [str(ROOT / "scripts/write_netlist.tcl")], cwd=work,
                                    env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            fail(f"no netlist written from {newest} in 600 s")
    if status != 0 or not netlist.is_file():
        fail(f"no netlist written from {newest}, see {work / 'write_netlist.log'}")
    return netlist

netlist = Path(options.netlist) if options.netlist else layout_netlist()
print(f"scan_shift: netlist {netlist}")

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------

# The report must belong to this netlist, so its scan flops are counted.
lengths = scan_chain_lengths(options.report, netlist)
print(f"scan_shift: chain lengths {lengths} from {Path(options.report).name}")

# ------------------------------------------------------------------------------
# Flush
# ------------------------------------------------------------------------------

files = design_files(netlist) + [ROOT / "tests/scan_shift_tb.sv"]
plusargs = [f"chain_length_{chain}={lengths[chain]}" for chain in range(SCAN_CHAINS)]
simulate(f"scan_shift_{netlist.stem}", "scan_shift_tb", files, plusargs=plusargs, netlist=True, timeout=options.timeout,
         expect=r"^scan: PASS", prefix="scan")
print(f"PASS  scan_shift: {SCAN_CHAINS} chains flushed with spi_cs_n high and low")
