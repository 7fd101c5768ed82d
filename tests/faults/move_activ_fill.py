#!/usr/bin/env python3
# ==============================================================================
# move_activ_fill.py  GDS with one Activ fill square moved
# ==============================================================================

import argparse
import struct
import sys
from pathlib import Path

ACTIV_FILL = (1, 22)

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("output")
parser.add_argument("--top", default="adak_dle")
parser.add_argument("--shift", type=float, default=0.5, help="um to the east, less than the 0.9 um fill spacing")
options = parser.parse_args()


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


data = bytearray(Path(options.gds).read_bytes())
units = data.find(struct.pack(">HH", 20, 0x0305))
if units < 0 or data[units + 12:units + 20] != struct.pack(">Q", 0x3944B82FA09B5A54):
    fail(f"{options.gds}: the database unit is not 1 nm")

name = options.top.encode()
name += b"\0" * (len(name) % 2)
header = record(0x0606, name)
place = data.find(header)
if place < 0 or data.find(header, place + 1) >= 0:
    fail(f"{options.gds}: no single structure {options.top}")

# The fill is drawn in the top cell, which the stream holds last, so the
# first Activ fill rectangle after its header is one of its own.
if data.find(struct.pack(">HH", 28, 0x0502), place) >= 0:
    fail(f"{options.gds}: {options.top} is not the last structure")
rectangle = (record(0x0800) + record(0x0D02, struct.pack(">h", ACTIV_FILL[0]))
             + record(0x0E02, struct.pack(">h", ACTIV_FILL[1])) + struct.pack(">HH", 44, 0x1003))
found = data.find(rectangle, place)
if found < 0:
    fail(f"{options.gds}: no Activ fill rectangle in {options.top}")

start = found + len(rectangle)
points = list(struct.unpack(">10i", data[start:start + 40]))
shift = round(options.shift * 1000)
for index in range(0, 10, 2):
    points[index] += shift
data[start:start + 40] = struct.pack(">10i", *points)

temporary = Path(f"{options.output}.fault")
temporary.write_bytes(data)
temporary.replace(options.output)
print(f"{options.top}: Activ fill square at ({points[0] / 1000 - options.shift:.3f}, {points[1] / 1000:.3f}) um "
      f"moved {options.shift:g} um east")
