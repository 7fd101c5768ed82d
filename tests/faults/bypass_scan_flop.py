#!/usr/bin/env python3
# ==============================================================================
# bypass_scan_flop.py  Netlist with one flop left out of a chain
# ==============================================================================

import argparse

from netlist import Netlist, fail

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=1)
parser.add_argument("--depth", type=int, default=10, help="flops back from the scan output")
options = parser.parse_args()

design = Netlist(options.netlist)
mux = design.instance(f"\\u_core.g_scan_out[{options.chain}].u_scan_mux.u_cell")

# Walk the chain back from its output through buffers, hold gates, inverter
# pairs and lockup latches
flops = []
net = mux.pins["A1"]
while len(flops) <= options.depth:
    driver = design.driver.get(net)
    if driver is None:
        fail(f"chain {options.chain}: no driver of {net}")
    if driver.cell.startswith("sg13g2_sdf"):
        flops.append(driver)
        net = driver.pins["SCD"]
    elif "A" in driver.pins:
        net = driver.pins["A"]
    elif "D" in driver.pins:
        net = driver.pins["D"]
    else:
        fail(f"chain {options.chain}: cannot pass {driver.cell} {driver.name}")

# The next flop takes the skipped flop's own scan input, so that the chain
# keeps its polarity and is one flop short
direct = [(later, skipped) for later, skipped in zip(flops, flops[1:]) if later.pins["SCD"] == skipped.pins["Q"]]
if not direct:
    fail(f"chain {options.chain}: no flop within {options.depth} of the output feeds the next one directly")
later, skipped = direct[-1]

design.connect(later, "SCD", skipped.pins["SCD"])
design.write(options.output)
print(f"chain {options.chain}: {skipped.name} left out, {later.name} SCD now {skipped.pins['SCD']}")
