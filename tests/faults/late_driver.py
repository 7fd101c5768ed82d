#!/usr/bin/env python3
# ==============================================================================
# late_driver.py  SDF with the driver of one pin made late
# ==============================================================================

import argparse
import re
from pathlib import Path

from netlist import Netlist, fail

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("sdf")
parser.add_argument("output")
parser.add_argument("--pin", default="u_core.u_linebuf.u_lb_1_2.u_macro/A_BIST_CLK",
                    help="instance/pin whose driving cell is made late")
parser.add_argument("--delay", type=float, default=1.0, help="ns on every arc of the driving cell")
options = parser.parse_args()

def plain(name):
    return name.lstrip("\\")


design = Netlist(options.netlist)
name, _, pin = options.pin.rpartition("/")
target = design.instance(f"\\{name}" if f"\\{name}" in design.instances else name)
if pin not in target.pins:
    fail(f"{name} has no pin {pin}")
net = target.pins[pin]
driver = design.driver.get(net)
if driver is None:
    fail(f"no cell drives {options.pin}")

# The SDF escapes every character of a name but letters, digits and '_'
escaped = re.sub(r"([^A-Za-z0-9_])", r"\\\1", plain(driver.name))
text = Path(options.sdf).read_text()
start = text.find(f"(INSTANCE {escaped})")
if start < 0:
    fail(f"{options.sdf} has no cell {driver.name}")
end = text.find(" (CELL", start)
block = text[start:end]
value = f"({options.delay:.3f}::{options.delay:.3f})"
late, count = re.subn(r"(\(IOPATH \S+ \S+) \([^)]*\) \([^)]*\)\)", rf"\1 {value} {value})", block)
if count == 0:
    fail(f"{driver.name} has no delay arc in {options.sdf}")

Path(options.output).parent.mkdir(parents=True, exist_ok=True)
Path(options.output).write_text(text[:start] + late + text[end:])
readers = [f"{plain(reader.name)}/{reader_pin}" for reader, reader_pin in design.readers.get(net, [])]
print(f"{plain(driver.name)} ({driver.cell}) drives {', '.join(readers)}")
for before, after in zip(re.findall(r"\(IOPATH.*", block), re.findall(r"\(IOPATH.*", late)):
    print(f"  {before.strip()}  ->  {after.strip()}")
print(f"written {options.output}")
