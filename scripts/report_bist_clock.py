#!/usr/bin/env python3
# ==============================================================================
# report_bist_clock.py  BIST read slack from the macros' BIST clocks
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", type=Path, help="report of scripts/report_bist_clock.tcl, one a corner")
parser.add_argument("--period", type=float, required=True, help="core clock period in ns, as the constraints set it")
parser.add_argument("--margin", type=float, default=0.0, help="least slack asked, in ns")
parser.add_argument("--ports", type=int, default=19, help="macro ports with a BIST clock")
options = parser.parse_args()

LABELS = ("read_setup", "read_hold", "bist_early", "bist_late")
status = 0


def fail(text):
    global status
    print(f"FAIL  {text}")
    status = 1


# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

# A read launched by the BIST clock leaves the macro later or earlier than the
# timed one by the difference of the two clock pins' arrivals. Setup takes the
# late arrivals and hold the early ones. The capture edge of a setup check
# lies one period after the launch.
for report in options.reports:
    corner = report.stem.rsplit("_", 1)[-1]
    failed = status
    if not report.is_file():
        fail(f"{corner}: no report {report}")
        continue
    blocks = re.split(r"^=== ", report.read_text(), flags=re.M)[1:]
    found = {}
    for block in blocks:
        head, _, body = block.partition("\n")
        macro, port, label = head.split()
        clock_pin = f"{port}_BIST_CLK" if label.startswith("bist") else f"{port}_CLK"
        arrivals = re.findall(rf"^\s*\S+\s+(-?[\d.]+) [\^v] \S+/{clock_pin} \(", body, flags=re.M)
        slacks = re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", body, flags=re.M)
        if label.startswith("read") and (len(arrivals) != 1 or len(slacks) != 1):
            fail(f"{corner}: {macro} {port} {label}: no single path read from the report")
            continue
        if label.startswith("bist") and len(arrivals) != 1:
            fail(f"{corner}: {macro} {port} {label}: no single capture clock read from the report")
            continue
        # The setup reports' capture edge must be the period given, or every
        # figure below is off by the difference.
        if label in ("read_setup", "bist_early"):
            edges = [float(value) for value in re.findall(r"^\s*([\d.]+)\s+[\d.]+\s+clock \S+ \(rise edge\)", body, flags=re.M)]
            if len(edges) != 2 or abs(edges[1] - options.period) > 0.0005:
                fail(f"{corner}: {macro} {port} {label}: capture edge {edges[1:]} ns, not the period {options.period} ns")
                continue
        entry = found.setdefault((macro, port), {})
        entry[label] = float(arrivals[0])
        if label.startswith("read"):
            entry[label + "_slack"] = float(slacks[0])

    if len(found) != options.ports:
        fail(f"{corner}: {len(found)} macro ports in {report}, {options.ports} expected")

    print(f"{corner}: macro port, clock late/early ns, BIST clock late/early ns, setup and hold slack ns as timed and from the BIST clock")
    worst_setup = worst_hold = None
    for (macro, port), entry in sorted(found.items()):
        if any(label not in entry for label in LABELS):
            fail(f"{corner}: {macro} {port}: report incomplete")
            continue
        bist_early = entry["bist_early"] - options.period
        setup = entry["read_setup_slack"] - (entry["bist_late"] - entry["read_setup"])
        hold = entry["read_hold_slack"] + (bist_early - entry["read_hold"])
        worst_setup = setup if worst_setup is None else min(worst_setup, setup)
        worst_hold = hold if worst_hold is None else min(worst_hold, hold)
        print(f"  {macro:32s} {port}  {entry['read_setup']:6.3f}/{entry['read_hold']:6.3f}"
              f"  {entry['bist_late']:6.3f}/{bist_early:6.3f}"
              f"  setup {entry['read_setup_slack']:6.3f} -> {setup:6.3f}"
              f"  hold {entry['read_hold_slack']:6.3f} -> {hold:6.3f}")
    if worst_setup is None:
        continue
    print(f"{corner}: worst setup {worst_setup:.3f} ns, worst hold {worst_hold:.3f} ns, at least {options.margin:.3f} ns asked")
    if min(worst_setup, worst_hold) < options.margin:
        fail(f"{corner}: a BIST read misses the margin")
    elif status == failed:
        print(f"PASS  {corner}")

sys.exit(status)
