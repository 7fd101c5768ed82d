#!/usr/bin/env python3
# ==============================================================================
# swap_pads.py  DEF with two signal pads swapped
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--pads", nargs=2, default=["lcd_r_2", "lcd_r_3"])
options = parser.parse_args()

text = Path(options.def_file).read_text()


# Each pad moves with its bond pad
def placement(instance):
    pattern = rf"^(\s*- {re.escape(instance)} \S+ \+ (?:FIXED|PLACED) )(\( -?\d+ -?\d+ \) \S+)( ;)$"
    found = list(re.finditer(pattern, text, re.M))
    if len(found) != 1:
        print(f"FAIL  {len(found)} placements of {instance} in {options.def_file}")
        sys.exit(1)
    return found[0]


edits = []
for prefix in ("u_pad_", "IO_BOND_u_pad_"):
    first, second = (placement(f"{prefix}{pad}.u_cell") for pad in options.pads)
    edits += [(first, second.group(2)), (second, first.group(2))]

pieces = []
last = 0
for match, place in sorted(edits, key=lambda edit: edit[0].start()):
    pieces += [text[last:match.start(2)], place]
    last = match.end(2)
    print(f"{match.group(1).split()[1]}: {match.group(2)} now {place}")
pieces.append(text[last:])

temporary = Path(f"{options.output}.fault")
temporary.write_text("".join(pieces))
temporary.replace(options.output)
