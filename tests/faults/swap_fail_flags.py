#!/usr/bin/env python3
# ==============================================================================
# swap_fail_flags.py  Netlist with two BIST fail flags swapped
# ==============================================================================

import argparse

from netlist import Netlist, fail

# Fail flags in the order of the status register
COLLARS = ["list", "bmp_0", "bmp_1"] + [f"lb_{buffer}_{lane}" for buffer in range(2) for lane in range(4)]
PASSING = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--flags", type=int, nargs=2, default=[9, 10])
options = parser.parse_args()

design = Netlist(options.netlist)


# The flag's nets through buffers and inverters, each with its polarity
def tree(root):
    found = {root: 0}
    waiting = [root]
    while waiting:
        net = waiting.pop()
        for reader, pin in design.readers.get(net, []):
            if reader.cell.startswith(PASSING):
                output = reader.pins.get("X", reader.pins.get("Y"))
                if output not in found:
                    found[output] = found[net] ^ reader.cell.startswith("sg13g2_inv")
                    waiting.append(output)
    return found


# The gates within three levels ahead of the flop's D pin hold the flag
def hold_gates(flop):
    gates = set()
    nets = [flop.pins["D"]]
    for _ in range(3):
        drivers = [design.driver[net] for net in nets if net in design.driver]
        gates |= {driver.name for driver in drivers}
        nets = [net for driver in drivers for pin, net in driver.pins.items() if pin not in ("X", "Y", "Q")]
    return gates


# Readers outside the collar's own hold loop and the scan path
flags = []
for flag in options.flags:
    net = f"\\u_core.u_mbist.u_collar_{COLLARS[flag]}.fail"
    flop = design.driver.get(net)
    if flop is None or "D" not in flop.pins:
        fail(f"no flop drives {net}")
    nets = tree(net)
    inside = hold_gates(flop)
    readers = [(reader, pin, nets[source]) for source in nets for reader, pin in design.readers.get(source, [])
               if not reader.cell.startswith(PASSING) and pin != "SCD" and reader.name not in inside]
    if not readers:
        fail(f"fail flag {flag}: no reader outside its collar")
    flags.append((flag, nets, readers))

for (flag, _, readers), (other, nets, _) in zip(flags, reversed(flags)):
    for reader, pin, polarity in readers:
        source = next((net for net, sign in nets.items() if sign == polarity), None)
        if source is None:
            fail(f"fail flag {other} has no net of polarity {polarity} to give to {reader.name}")
        design.connect(reader, pin, source)
        print(f"fail flag {flag}: {reader.name}/{pin} now reads {source} of flag {other}")

design.write(options.output)
