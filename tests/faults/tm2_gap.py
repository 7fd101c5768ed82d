#!/usr/bin/env python3
# ==============================================================================
# tm2_gap.py  GDS with a wide TopMetal2 line and a close neighbour
# ==============================================================================

import argparse
import struct
import sys
from pathlib import Path

TOP_METAL2 = (134, 0)

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--top", default="adak_dle")
parser.add_argument("--gap", type=float, default=4.0, help="um between the lines")
options = parser.parse_args()


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


# Rectangles in nm, the database unit of the layout's stream
def boundary(left, bottom, right, top):
    corners = [(left, bottom), (right, bottom), (right, top), (left, top), (left, bottom)]
    return (record(0x0800) + record(0x0D02, struct.pack(">h", TOP_METAL2[0]))
            + record(0x0E02, struct.pack(">h", TOP_METAL2[1]))
            + record(0x1003, b"".join(struct.pack(">ii", x, y) for x, y in corners)) + record(0x1100))


data = Path(options.gds).read_bytes()
units = data.find(struct.pack(">HH", 20, 0x0305))
if units < 0 or data[units + 12:units + 20] != struct.pack(">Q", 0x3944B82FA09B5A54):
    fail(f"{options.gds}: the database unit is not 1 nm")

name = options.top.encode()
name += b"\0" * (len(name) % 2)
header = record(0x0606, name)
place = data.find(header)
if place < 0 or data.find(header, place + 1) >= 0:
    fail(f"{options.gds}: no single structure {options.top}")
place += len(header)

# A 6 um line, 100 um long, and a 2 um line beside it, placed beyond the die
# so that no drawn TopMetal2 joins them
gap = round(options.gap * 1000)
lines = boundary(-1100000, -1006000, -1000000, -1000000) + boundary(-1100000, -1000000 + gap, -1000000, -998000 + gap)

temporary = Path(f"{options.output}.fault")
temporary.write_bytes(data[:place] + lines + data[place:])
temporary.replace(options.output)
print(f"{options.top}: 6 um TopMetal2 line with a neighbour {options.gap:g} um away over 100 um")
