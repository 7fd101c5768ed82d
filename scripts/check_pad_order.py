#!/usr/bin/env python3
# ==============================================================================
# check_pad_order.py  Pad order of the layout against the specification
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

from write_pad_list import ROOT, PadError, along_side, default_lefs, pad_label, read_layout, within_project

SECTION  = "7"
SIDES    = ("north", "west", "south", "east")
ORDERS   = {"north": ("west to east", "east to west"), "south": ("west to east", "east to west"),
            "east": ("south to north", "north to south"), "west": ("south to north", "north to south")}
REVERSED = ("east to west", "north to south")

parser = argparse.ArgumentParser()
parser.add_argument("def_file", nargs="?", default=ROOT / "build/flow/final/adak_dle.def", help="the layout")
parser.add_argument("--spec", default=ROOT / "doc/specification.rst", help="the specification")
parser.add_argument("--lef", action="append", help="LEF of the pad cells and the bond pad (repeatable)")
options = parser.parse_args()


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Pad table of the specification
# ------------------------------------------------------------------------------

spec = Path(options.spec)
if not spec.is_file():
    fail(f"specification {spec} does not exist")
text = spec.read_text()
match = re.search(rf"^{SECTION} [^\n]*\n=+\n(.*?)(?=^\d+ [^\n]*\n=+\n|\Z)", text, re.M | re.S)
if not match:
    fail(f"{spec} has no section {SECTION}")
body = match.group(1)

match = re.search(r"^\.\. list-table::[^\n]*\n((?:(?:[ \t]+[^\n]*)?\n)+)", body, re.M | re.S)
if not match:
    fail(f"section {SECTION} of {spec} has no list-table")

rows = []
for line in match.group(1).splitlines():
    if re.match(r"\s+:", line) or not line.strip():
        continue
    if start := re.match(r"\s+\* - (.*)$", line):
        rows.append([start.group(1).strip()])
    elif cell := re.match(r"\s+- (.*)$", line):
        if not rows:
            fail(f"section {SECTION}: cell '{line.strip()}' before the first row")
        rows[-1].append(cell.group(1).strip())
    elif rows:
        rows[-1][-1] += " " + line.strip()
    else:
        fail(f"section {SECTION}: unparsed table line '{line.strip()}'")

if not rows or rows[0] != ["Side", "Order", "Pads"]:
    fail(f"section {SECTION}: the pad table's header is {rows[0] if rows else 'missing'}, expected Side, Order, Pads")


def expand(item, side):
    if re.fullmatch(r"[A-Z][A-Z0-9_]*", item):
        return [item]
    if single := re.fullmatch(r"``(\w+(?:\[\d+\])?)``", item):
        return [single.group(1)]
    if span := re.fullmatch(r"``(\w+)\[(\d+)\]`` to ``(\w+)\[(\d+)\]``", item):
        name, first, other, last = span.group(1), int(span.group(2)), span.group(3), int(span.group(4))
        if name == other:
            step = 1 if last >= first else -1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
    fail(f"section {SECTION}, {side} row: cannot read the pad '{item}'")


expected = {}
order = {}
for row in rows[1:]:
    if len(row) != 3:
        fail(f"section {SECTION}: row {row[0]} has {len(row)} cells, expected 3")
    side = row[0].lower()
    if side not in SIDES:
        fail(f"section {SECTION}: unknown side '{row[0]}'")
    if side in expected:
        fail(f"section {SECTION}: the {side} side is listed twice")
    if row[1] not in ORDERS[side]:
        fail(f"section {SECTION}, {side} row: order '{row[1]}' is not one of {' or '.join(ORDERS[side])}")
    order[side] = row[1]
    expected[side] = [pad for item in row[2].split(",") for pad in expand(item.strip(), side)]

missing = [side for side in SIDES if side not in expected]
if missing:
    fail(f"section {SECTION} lists no pads for the {', '.join(missing)} side")

# ------------------------------------------------------------------------------
# Layout against the specification
# ------------------------------------------------------------------------------

lef_files = options.lef or default_lefs()
if not lef_files:
    fail("FLOW_HOME is not set and no --lef is given, so the pad sizes are unknown")
try:
    pads = read_layout(options.def_file, lef_files)["pads"]
    labels = {pad["name"]: pad_label(pad) for pad in pads}
except PadError as error:
    fail(str(error))

for side in SIDES:
    placed = sorted((pad for pad in pads if pad["side"] == side), key=along_side,
                    reverse=order[side] in REVERSED)
    start = order[side].split()[0]
    for position in range(max(len(placed), len(expected[side]))):
        wanted = expected[side][position] if position < len(expected[side]) else None
        found = placed[position] if position < len(placed) else None
        if found and labels[found["name"]] == wanted:
            continue
        found_text = f"{labels[found['name']]} ({found['name']})" if found else "no pad"
        fail(f"{side} side, pad {position + 1} from the {start}: the specification has {wanted or 'no pad'}, "
             f"the layout {found_text}")

print(f"PASS  {len(pads)} pads on 4 sides in the order of section {SECTION} of {within_project(spec)}, "
      f"layout {within_project(options.def_file)}")
