#!/usr/bin/env python3
# ==============================================================================
# drop_counter_reset.py  Netlist with an unreset horizontal counter bit
# ==============================================================================

import argparse

from netlist import Netlist, fail

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
options = parser.parse_args()

design = Netlist(options.netlist)
counter = [instance for name, instance in design.instances.items()
           if name.startswith("\\u_core.u_scanout.u_timing.h[0]$")]
if len(counter) != 1 or "RESET_B" not in counter[0].pins:
    fail("no single flop with a reset for bit 0 of the horizontal counter")

design.connect(counter[0], "RESET_B", "1'b1")
design.write(options.output)
print(f"{counter[0].name}: RESET_B {counter[0].pins['RESET_B']} tied high")
