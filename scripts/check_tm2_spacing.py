#!/usr/bin/env python3
# ==============================================================================
# check_tm2_spacing.py  Wide TopMetal2 lines against the TM2.bR spacing
# ==============================================================================

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

WIDE_UM     = 5.0
SPACE_UM    = 5.0
RUN_UM      = 50.0
SHOW_LIMIT  = 20

ROOT = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="?", default=ROOT / "build/flow/final/adak_dle.gds", help="the GDS that sign-off reads")
options = parser.parse_args()


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# TopMetal2 layers from the kit's layer map
# ------------------------------------------------------------------------------

if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set, so the kit's layer map cannot be found")
layer_map = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
if not layer_map.is_file():
    fail(f"layer map {layer_map} does not exist")

layers = {}
for line in layer_map.read_text().splitlines():
    fields = line.split()
    if len(fields) == 4 and fields[0] == "TopMetal2":
        for purpose in ("NET", "FILL"):
            if purpose in fields[1].split(","):
                layers[purpose] = (int(fields[2]), int(fields[3]))
if sorted(layers) != ["FILL", "NET"]:
    fail(f"{layer_map} gives no TopMetal2 drawing and fill layers")

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

gds = Path(options.gds)
if not gds.is_file():
    fail(f"GDS {gds} does not exist")
layout = db.Layout()
layout.read(str(gds))
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds.name} has {len(tops)} top cells, expected one")
top = tops[0]

def um(value):
    return int(round(value / layout.dbu))

# Fill tiles are metal on the wafer too, so they join the drawn lines
metal = db.Region()
for purpose, (number, datatype) in sorted(layers.items()):
    index = layout.find_layer(number, datatype)
    count = 0
    if index is not None:
        shapes = db.Region(top.begin_shapes_rec(index))
        count = shapes.count()
        metal += shapes
    print(f"TopMetal2 {purpose.lower():4s} {number}/{datatype}: {count} shapes")
metal.merge()
if metal.is_empty():
    fail(f"{gds.name} has no TopMetal2 at all")

# ------------------------------------------------------------------------------
# TM2.bR
# ------------------------------------------------------------------------------

# An opening by half the width keeps only the parts wider than 5 um. Those
# are held at 5 um from any TopMetal2 where the facing run exceeds 50 um.
# Shielding stays off: with it, the edge that a wide part shares with its
# own line hides every neighbour, and two wide straps pass at any distance.
wide = metal.sized(-um(WIDE_UM / 2)).sized(um(WIDE_UM / 2))
pairs = metal.separation_check(wide, um(SPACE_UM), False, db.Metrics.Euclidian, None, um(RUN_UM) + 1, None, False)

# Each facing pair of wide parts is found from both sides
places = sorted({(pair.distance(), pair.bbox().left, pair.bbox().bottom, pair.bbox().right, pair.bbox().top)
                 for pair in pairs.each()})

print(f"{gds.name}: top cell {top.name}, {wide.count()} wide TopMetal2 parts, {len(places)} TM2.bR violations")
for place in places[:SHOW_LIMIT]:
    distance, left, bottom, right, top_edge = (value * layout.dbu for value in place)
    print(f"  {distance:6.3f} um apart in ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top_edge:.2f})")
if len(places) > SHOW_LIMIT:
    print(f"  ... {len(places) - SHOW_LIMIT} more")

if places:
    fail(f"TopMetal2 lines wider than {WIDE_UM:g} um come within {SPACE_UM:g} um of another over more than {RUN_UM:g} um")
print(f"PASS  TopMetal2 spacing {SPACE_UM:g} um beside lines wider than {WIDE_UM:g} um")
