#!/usr/bin/env python3
# ==============================================================================
# check_em.py  DC electromigration of the supply grid and pads
# ==============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM  = 50.0
VIA_REACH  = 10.0
SHOW_LIMIT = 10

# The kit's IO documentation gives no current rating for a supply pad. The
# limit is taken as the pad-side port of the supply pin of sg13g2_IOPadVdd
# and sg13g2_IOPadVss, 70 um wide on TopMetal2 in the kit's IO LEF, at the
# technology LEF's TopMetal2 density. Bond wire and clamp are not judged.
PAD_PORT_UM = 70.0
PAD_LAYER = "TopMetal2"

parser = argparse.ArgumentParser()
parser.add_argument("--ir", default=ROOT / "build/signoff/adak_dle/ir", help="sign-off's folder of NET.current.csv")
parser.add_argument("--def", dest="def_file", default=ROOT / "build/flow/final/adak_dle.def",
                    help="the routed DEF that sign-off read")
parser.add_argument("--nets", default="VDD,VSS", help="supply nets that must have a current file")
options = parser.parse_args()

work = ROOT / "build/checks" / f"em_{Path(options.def_file).stem}"


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def environment_path(name, *parts):
    if name not in os.environ:
        fail(f"{name} is not set")
    return Path(os.environ[name], *parts)


# ------------------------------------------------------------------------------
# Limits from the technology LEF
# ------------------------------------------------------------------------------

lef_folder = environment_path("FLOW_HOME", "platforms/ihp-sg13g2/lef")
sram_folder = environment_path("PDK_ROOT", "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
tech_lef = lef_folder / "sg13g2_tech.lef"
if not tech_lef.is_file():
    fail(f"technology LEF {tech_lef} does not exist")

# Routing layers in mA per um of width, cut layers in mA per cut
layer_type = {}
density = {}
order = []
layer = None
for line in tech_lef.read_text().splitlines():
    line = line.split("#")[0].strip()
    if match := re.match(r"LAYER\s+(\S+)\s*$", line):
        layer = match.group(1)
    elif layer and (match := re.match(r"TYPE\s+(\S+)\s*;", line)):
        layer_type[layer] = match.group(1)
        if match.group(1) in ("ROUTING", "CUT"):
            order.append(layer)
    elif layer and line.startswith("DCCURRENTDENSITY"):
        match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;$", line)
        if not match:
            fail(f"{tech_lef.name}: unparsed current limit '{line}' on {layer}")
        density[layer] = float(match.group(1))
    elif line.startswith("END") and layer and line.split()[-1] == layer:
        layer = None

if not density:
    fail(f"{tech_lef.name} has no DCCURRENTDENSITY")
cut_between = {}
for position in range(1, len(order) - 1):
    below, cut, above = order[position - 1:position + 2]
    if layer_type[cut] == "CUT" and layer_type[below] == layer_type[above] == "ROUTING":
        cut_between[below, above] = cut
pad_limit_ma = PAD_PORT_UM * density[PAD_LAYER]

# ------------------------------------------------------------------------------
# Supply geometry of the routed layout
# ------------------------------------------------------------------------------

def_file = Path(options.def_file)
if not def_file.is_file():
    fail(f"routed DEF {def_file} does not exist")
work.mkdir(parents=True, exist_ok=True)
geometry_file = work / "geometry.txt"
geometry_file.unlink(missing_ok=True)
lefs = [tech_lef] + [lef_folder / name for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefs += sorted(sram_folder.glob("RM_IHPSG13_*_bm_bist.lef"))
command = ["openroad", "-no_init", "-threads", "1", "-exit", str(ROOT / "scripts/em_geometry.tcl")]
environment = dict(os.environ, EM_LEFS=" ".join(map(str, lefs)), EM_DEF=str(def_file.resolve()), EM_GEOMETRY=str(geometry_file))
with open(work / "geometry.log", "w") as log:
    try:
        status = subprocess.run(command, cwd=work, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=900).returncode
    except subprocess.TimeoutExpired:
        fail(f"no supply geometry after 900 s, see {work / 'geometry.log'}")
if status != 0 or not geometry_file.is_file():
    fail(f"no supply geometry read from {def_file}, see {work / 'geometry.log'}")

# Macro, pad and bond pad pins come in their master's frame
def place(orient, x, y, box):
    x0, y0, x1, y1 = box
    turn = {
        "R0":    lambda u, v: (u, v),    "R90":   lambda u, v: (-v, u),
        "R180":  lambda u, v: (-u, -v),  "R270":  lambda u, v: (v, -u),
        "MY":    lambda u, v: (-u, v),   "MYR90": lambda u, v: (-v, -u),
        "MX":    lambda u, v: (u, -v),   "MXR90": lambda u, v: (v, u),
    }[orient]
    (a, b), (c, d) = turn(x0, y0), turn(x1, y1)
    return (min(a, c) + x, min(b, d) + y, max(a, c) + x, max(b, d) + y)

units = None
metal = defaultdict(list)
vias = defaultdict(list)
pads = defaultdict(set)
cells = defaultdict(list)
instance = None
for line in geometry_file.read_text().splitlines():
    fields = line.split()
    if fields[0] == "units":
        units = float(fields[1])
    elif fields[0] == "instance" and len(fields) == 5:
        instance = (fields[2], int(fields[3]), int(fields[4]))
    elif fields[0] in ("wire", "pin", "via", "pad", "cell") and len(fields) == 8:
        kind, net, layer_name, cuts = fields[0], fields[1], fields[2], int(fields[3])
        box = tuple(int(value) for value in fields[4:])
        if kind == "pin":
            box = place(*instance, box)
        box = tuple(value / units for value in box)
        if kind == "via":
            vias[net, layer_name].append((box, cuts))
        elif kind == "cell":
            cells[net].append(box)
        elif kind == "pad":
            pads[net].add(box)
        else:
            metal[net, layer_name].append(box)
    else:
        fail(f"{geometry_file.name}: unparsed line '{line}'")

# A via's landings are metal of its two layers
for (net, cut), found in list(vias.items()):
    lower, upper = next(pair for pair, name in cut_between.items() if name == cut)
    metal[net, lower] += [box for box, _ in found]
    metal[net, upper] += [box for box, _ in found]


def buckets(box):
    for column in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
        for row in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
            yield column, row


def index(boxes):
    grid = defaultdict(list)
    for number, box in enumerate(boxes):
        for key in buckets(box):
            grid[key].append(number)
    return grid


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# The solver meshes the supply pins inside standard cells as well, with
# pieces that end in a cell or on its rail
def within_cell(start, end, boxes, grid):
    return all(any(inside(point, boxes[number]) for number in grid.get(next(buckets(point + point)), ()))
               for point in (start, end))


def distance(point, box):
    return max(box[0] - point[0], point[0] - box[2], 0.0) + max(box[1] - point[1], point[1] - box[3], 0.0)


# The narrowest place along a piece, where each place takes the widest
# shape across it. None if some part of the piece lies on no shape.
def piece_width(start, end, boxes, grid):
    horizontal = start[1] == end[1]
    axis, across = (0, 1) if horizontal else (1, 0)
    low, high = sorted((start[axis], end[axis]))
    position = start[across]
    found = set()
    for key in buckets((min(start[0], end[0]), min(start[1], end[1]), max(start[0], end[0]), max(start[1], end[1]))):
        found.update(grid.get(key, ()))
    spans = []
    for number in found:
        box = boxes[number]
        if box[across] <= position <= box[across + 2] and box[axis] <= high and box[axis + 2] >= low:
            spans.append((max(box[axis], low), min(box[axis + 2], high), box[across + 2] - box[across]))
    if not spans:
        return None
    if low == high:
        return max(width for _, _, width in spans)
    cuts = sorted({low, high} | {value for span in spans for value in span[:2]})
    narrowest = None
    for left, right in zip(cuts, cuts[1:]):
        widest = max((width for first, last, width in spans if first <= left and last >= right), default=None)
        if widest is None:
            return None
        narrowest = widest if narrowest is None else min(narrowest, widest)
    return narrowest

# ------------------------------------------------------------------------------
# Currents
# ------------------------------------------------------------------------------

ir_folder = Path(options.ir)
current_files = sorted(ir_folder.glob("*.current.csv"))
wanted = [net for net in options.nets.split(",") if net]
missing = [net for net in wanted if not (ir_folder / f"{net}.current.csv").is_file()]
if missing:
    fail(f"no current file for {', '.join(missing)} in {ir_folder}")

failures = 0
for current_file in current_files:
    net = current_file.name.removesuffix(".current.csv")
    with open(current_file, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != HEADER:
        fail(f"{current_file.name}: unknown format, the first line is {rows[0] if rows else 'missing'}")

    grids = {key: index(boxes) for key, boxes in metal.items() if key[0] == net}
    via_grids = {key: index([box for box, _ in found]) for key, found in vias.items() if key[0] == net}
    cell_grid = index(cells[net])
    via_current = defaultdict(float)
    worst = []
    unplaced = 0
    in_cells = 0
    pad_current = defaultdict(float)

    for number, row in enumerate(rows[1:], start=2):
        try:
            first, second, amperes = (row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])), float(row[6])
        except (ValueError, IndexError):
            fail(f"{current_file.name} line {number}: unparsed '{','.join(row)}'")
        if len(row) != 7 or first[0] not in layer_type or second[0] not in layer_type:
            fail(f"{current_file.name} line {number}: unparsed '{','.join(row)}'")
        milliamperes = 1000.0 * abs(amperes)
        start, end = first[1:], second[1:]

        if first[0] == second[0]:
            # Current into each pad crosses the edge of its bond pad
            for box in pads[net]:
                if inside(start, box) != inside(end, box):
                    pad_current[box] += milliamperes

            key = (net, first[0])
            width = piece_width(start, end, metal.get(key, []), grids.get(key, {}))
            if width is None:
                if within_cell(start, end, cells[net], cell_grid):
                    in_cells += 1
                else:
                    unplaced += 1
                continue
            limit = density[first[0]] * width
            worst.append((milliamperes / limit, milliamperes, limit, f"{first[0]} {width:g} um wide", start, end))
            continue

        # The solver puts a via's nodes on its own grid, a few um off the
        # array at most, so the nearest array within reach takes the piece
        pair = tuple(sorted((first[0], second[0]), key=order.index))
        cut = cut_between.get(pair)
        if cut is None:
            fail(f"{current_file.name} line {number}: no cut layer between {pair[0]} and {pair[1]}")
        found_vias = vias.get((net, cut), [])
        grid = via_grids.get((net, cut), {})
        candidates = set()
        for point in (start, end):
            for key in buckets((point[0] - VIA_REACH, point[1] - VIA_REACH, point[0] + VIA_REACH, point[1] + VIA_REACH)):
                candidates.update(grid.get(key, ()))
        reach, owner = min(((min(distance(start, found_vias[via][0]), distance(end, found_vias[via][0])), via)
                            for via in candidates), default=(None, None))
        if owner is None or reach > VIA_REACH:
            unplaced += 1
            continue
        via_current[cut, owner] += milliamperes

    for (cut, owner), milliamperes in via_current.items():
        box, cuts = vias[net, cut][owner]
        limit = density[cut] * cuts
        worst.append((milliamperes / limit, milliamperes, limit, f"{cut} array of {cuts} cuts", box[:2], box[2:]))

    worst.sort(key=lambda entry: -entry[0])
    over = [entry for entry in worst if entry[0] > 1.0]
    wire_pieces = len(worst) - len(via_current)
    print(f"{net}: {len(rows) - 1} pieces, {wire_pieces} on wires and the rest in {len(via_current)} via arrays,"
          f" {len(over)} over the limit" + (f", worst at {100 * worst[0][0]:.1f}% of its limit" if worst else ""))
    for ratio, milliamperes, limit, what, start, end in worst[:SHOW_LIMIT if over else 3]:
        print(f"  {100 * ratio:7.1f}%  {milliamperes:8.3f} mA of {limit:8.3f} mA  {what}"
              f"  ({start[0]:.2f}, {start[1]:.2f}) to ({end[0]:.2f}, {end[1]:.2f})")
    if in_cells:
        print(f"  {in_cells} pieces inside standard cells, off the grid, are not judged")
    if unplaced:
        print(f"  {unplaced} pieces lie on no supply shape or via of {net} in {def_file.name}")
        failures += 1
    failures += len(over)

    if not pads[net]:
        print(f"  {net} has no pad pins in {def_file.name}")
        failures += 1
        continue
    total = sum(pad_current.values())
    heaviest = max(pad_current.get(box, 0.0) for box in pads[net])
    print(f"  pads: {len(pads[net])}, {total:.2f} mA in all, {total / len(pads[net]):.2f} mA per pad on average,"
          f" {heaviest:.2f} mA at most, limit {pad_limit_ma:.0f} mA")
    if total <= 0.0:
        print(f"  no current enters {net} at its pads, so the run was fed elsewhere")
        failures += 1
    if heaviest > pad_limit_ma:
        failures += 1

if failures:
    fail(f"{failures} supply pieces, vias or pads over their DC current limits or not judged")
print(f"PASS  DC current of {', '.join(path.name.removesuffix('.current.csv') for path in current_files)}"
      " within the technology LEF's limits")
