# ==============================================================================
# check_sram_capture.py  SRAM read data straight into its capture registers
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--pins", type=int, default=416, help="port A read data pins of all macros")
options = parser.parse_args()

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
FLOP = re.compile(r"^sg13g2_s?dfr")
MACRO = re.compile(r"^RM_IHPSG13_")
# Port A carries every functional read. The line buffers' port B reads only
# in BIST, whose compare takes it through a mux.
DOUT = re.compile(r"^A_DOUT\[\d+\]$")

# ------------------------------------------------------------------------------
# Read components and nets
# ------------------------------------------------------------------------------

masters = {}
nets = {}
section = None
statement = ""
with open(options.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            section = None
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END NETS"):
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "components":
            match = re.match(r"-\s+(\S+)\s+(\S+)", text)
            if match:
                masters[match.group(1).replace("\\", "")] = match.group(2)
        else:
            match = re.match(r"-\s+(\S+)", text)
            if match:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                nets[match.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in pins]

if not masters or not nets:
    sys.exit(f"check_sram_capture: no components or nets read from {options.def_file}")

pin_net = {}
for name, pins in nets.items():
    for inst, pin in pins:
        pin_net[(inst, pin)] = name

# ------------------------------------------------------------------------------
# Trace each read data pin
# ------------------------------------------------------------------------------

# Forward through buffers only. A capture register is a flop whose D is
# reached that way; any other load of those nets is a side load, never a
# cell in series.
status = 0
checked = 0
missing = 0
side_loads = 0
for (inst, pin), net in sorted(pin_net.items()):
    if not MACRO.match(masters.get(inst, "")) or not DOUT.match(pin):
        continue
    checked += 1
    captures = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for load, load_pin in nets[current]:
            if (load, load_pin) == (inst, pin):
                continue
            master = masters.get(load, "")
            if BUFFER.match(master) and load_pin == "A":
                output = pin_net.get((load, "X"))
                if output:
                    frontier.append(output)
            elif FLOP.match(master) and load_pin == "D":
                captures.append(load)
            else:
                side_loads += 1
    if not captures:
        if status == 0 or missing < 10:
            print(f"FAIL  {inst}/{pin}: no flop D reached through buffers alone")
        missing += 1
        status = 1

if checked != options.pins:
    print(f"FAIL  {checked} read data pins found, {options.pins} expected")
    status = 1
print(f"{checked} read data pins, each into a capture register through buffers at most; "
      f"{side_loads} side loads (BIST compare and the like)" if status == 0 else
      f"{checked} read data pins checked, {missing} without a capture register behind buffers alone")
print("PASS" if status == 0 else "FAIL")
sys.exit(status)
