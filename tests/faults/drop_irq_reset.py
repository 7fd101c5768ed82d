#!/usr/bin/env python3
# ==============================================================================
# drop_irq_reset.py  Netlist with an unreset irq register
# ==============================================================================

import argparse

from netlist import Netlist, fail

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
options = parser.parse_args()

design = Netlist(options.netlist)
register = [instance for name, instance in design.instances.items()
            if name.startswith("\\u_core.u_regs.irq$")]
if len(register) != 1 or "RESET_B" not in register[0].pins:
    fail("no single flop with a reset for the irq register")

design.connect(register[0], "RESET_B", "1'b1")
design.write(options.output)
print(f"{register[0].name}: RESET_B {register[0].pins['RESET_B']} tied high")
