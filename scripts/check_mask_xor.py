#!/usr/bin/env python3
# ==============================================================================
# check_mask_xor.py  Layers outside a revision's masks against the release
# ==============================================================================

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("release", help="final GDS of the release")
parser.add_argument("revised", help="final GDS of the revision")
parser.add_argument("--masks", nargs="*", required=True,
                    help="kit layer names of the revised masks, none to compare every layer")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=400.0, help="tile side in um")
parser.add_argument("--layer-properties", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                    "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
options = parser.parse_args()

failures = []


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


def um(point):
    return f"({point.x * release.dbu:.3f}, {point.y * release.dbu:.3f}) um"


started = time.time()

# ------------------------------------------------------------------------------
# Mask names
# ------------------------------------------------------------------------------

if not Path(options.layer_properties).is_file():
    fail(f"{options.layer_properties}: no such file")
kit_layers = {}
for entry in ElementTree.parse(options.layer_properties).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source and "/" in source:
        kit_layers.setdefault(int(source.split("/")[0]), name.split(".")[0])
layer_numbers = {}
for number, name in kit_layers.items():
    layer_numbers.setdefault(name, set()).add(number)

masks = set()
names = []
for name in [word for mask in options.masks for word in mask.replace(",", " ").split()]:
    if name not in layer_numbers:
        fail(f"{name}: not a layer of the kit")
    masks |= layer_numbers[name]
    if name not in names:
        names.append(name)

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

for path in (options.release, options.revised):
    if not Path(path).is_file():
        fail(f"{path}: no such file")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: not read ({str(error).splitlines()[0]})")
    return layout


release = read(options.release)
revised = read(options.revised)

if release.dbu != revised.dbu:
    fail(f"database units differ: {release.dbu} um and {revised.dbu} um")
release_tops = [cell.name for cell in release.top_cells()]
revised_tops = [cell.name for cell in revised.top_cells()]
if len(release_tops) != 1 or release_tops != revised_tops:
    fail(f"top cells differ: {release_tops} in the release, {revised_tops} in the revision")
release_top = release.top_cell()
revised_top = revised.top_cell()

# Every layer and datatype that holds a shape below the top cell of either
# file, less the masks
layers = set()
for layout in (release, revised):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in masks and not layout.top_cell().begin_shapes_rec(index).at_end():
            layers.add((info.layer, info.datatype))
if not layers:
    fail("no layer outside the masks holds a shape")
layers = sorted(layers)

# ------------------------------------------------------------------------------
# Placements
# ------------------------------------------------------------------------------

# The comparison follows the hierarchy. Vias of the routing are instances,
# in the top cell, of leaf cells named VIA_, and a revision may draw them
# otherwise, so they are compared flat with the top cell's own shapes. Every
# other instance, at every level, must be placed alike, and every cell must
# hold the same shapes, so that the flat layouts are equal too.
def is_via(cell):
    return cell.name.startswith("VIA_") and cell.child_cells() == 0


def placements(layout):
    found = {}
    top = layout.top_cell()
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        count = collections.Counter()
        for instance in cell.each_inst():
            if cell is top and is_via(instance.cell):
                continue
            key = (instance.cell.name, str(instance.dcplx_trans))
            if instance.is_regular_array():
                key += (str(instance.a), str(instance.b), instance.na, instance.nb)
            count[key] += 1
        found[cell.name] = count
    return found


release_placements = placements(release)
revised_placements = placements(revised)
placement_count = sum(sum(count.values()) for count in release_placements.values())
for name in sorted(release_placements.keys() & revised_placements.keys()):
    lost = release_placements[name] - revised_placements[name]
    new = revised_placements[name] - release_placements[name]
    if lost or new:
        first = min(list(lost) + list(new))
        failures.append(f"placements in {name}: {sum(lost.values())} in the release only, "
                        f"{sum(new.values())} in the revision only, first {first[0]} at {first[1]} um")

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

def kit_name(layer, datatype):
    return f"{kit_layers.get(layer, 'unknown')} {layer}/{datatype}"


def shapes(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return cell.shapes(index) if index is not None else db.Shapes()


def labels(iterator):
    iterator.shape_flags = db.Shapes.STexts
    found = collections.Counter()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def own_labels(container):
    return collections.Counter((shape.text.string, shape.text.x, shape.text.y)
                               for shape in container.each(db.Shapes.STexts))


def compare(where, polygons, texts, layer, datatype):
    region = polygons[0] ^ polygons[1]
    if not region.is_empty():
        region.merge()
        first = min((polygon.bbox() for polygon in region.each()), key=lambda box: (box.bottom, box.left))
        failures.append(f"{kit_name(layer, datatype)}{where}: {region.count()} differing polygons, "
                        f"first at {um(first.p1)} to {um(first.p2)}")
    lost = texts[0] - texts[1]
    new = texts[1] - texts[0]
    if lost or new:
        string, x, y = min(list(lost) + list(new), key=lambda label: (label[2], label[1]))
        failures.append(f"{kit_name(layer, datatype)}{where}: {sum(lost.values())} labels in the release only, "
                        f"{sum(new.values())} in the revision only, first '{string}' at {um(db.Point(x, y))}")


release_cells = {release.cell(index).name: release.cell(index) for index in release_top.called_cells()}
revised_cells = {revised.cell(index).name: revised.cell(index) for index in revised_top.called_cells()}
common_cells = sorted(release_cells.keys() & revised_cells.keys())

for name in common_cells:
    pair = (release_cells[name], revised_cells[name])
    for layer, datatype in layers:
        own = (shapes(release, pair[0], layer, datatype), shapes(revised, pair[1], layer, datatype))
        if not (own[0].is_empty() and own[1].is_empty()):
            compare(f" in {name}", [db.Region(container) for container in own],
                    [own_labels(container) for container in own], layer, datatype)

# ------------------------------------------------------------------------------
# Top cell and vias
# ------------------------------------------------------------------------------

def routing(layout, layer, datatype):
    top = layout.top_cell()
    iterator = top.begin_shapes_rec(layout.layer(layer, datatype))
    iterator.max_depth = 1
    iterator.unselect_cells([index for index in top.each_child_cell() if not is_via(layout.cell(index))])
    return iterator


def holds(layout, layer, datatype):
    top = layout.top_cell()
    cells = [top] + [layout.cell(index) for index in top.each_child_cell() if is_via(layout.cell(index))]
    return any(not shapes(layout, cell, layer, datatype).is_empty() for cell in cells)


# One pass of tiles over the die for all layers of the top cell, since each
# input reads the whole top cell
top_layers = [(layer, datatype) for layer, datatype in layers
              if holds(release, layer, datatype) or holds(revised, layer, datatype)]
processor = db.TilingProcessor()
processor.dbu = release.dbu
processor.tile_size(options.tile, options.tile)
processor.threads = options.threads
differences = {}
for number, (layer, datatype) in enumerate(top_layers):
    processor.input(f"a{number}", routing(release, layer, datatype))
    processor.input(f"b{number}", routing(revised, layer, datatype))
    differences[(layer, datatype)] = db.Region()
    processor.output(f"x{number}", differences[(layer, datatype)])
    processor.queue(f"_output(x{number}, a{number} ^ b{number})")
processor.execute("XOR of the top cell")

for layer, datatype in top_layers:
    compare("", [differences[(layer, datatype)], db.Region()],
            [labels(routing(layout, layer, datatype)) for layout in (release, revised)], layer, datatype)

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

masked = " ".join(names) or "none"
for text in failures:
    print(f"FAIL  {text}")
if failures:
    places = "place" if len(failures) == 1 else "places"
    print(f"FAIL  layers outside the masks ({masked}) differ in {len(failures)} {places}, {time.time() - started:.0f} s")
    sys.exit(1)
print(f"PASS  {len(layers)} layers outside the masks ({masked}) and {placement_count} placements equal "
      f"in {time.time() - started:.0f} s")
