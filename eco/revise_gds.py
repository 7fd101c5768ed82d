#!/usr/bin/env python3
# ==============================================================================
# revise_gds.py  Metal-only revision of the release GDS
# ==============================================================================

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# Layers that a metal-only revision may draw again
METAL_STACK = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
SHOW_LIMIT  = 10

parser = argparse.ArgumentParser()
parser.add_argument("release", help="final GDS of the release, with seal ring and fill")
parser.add_argument("eco", help="stream of the ECO with its fill")
parser.add_argument("output")
parser.add_argument("--masks", nargs="+", required=True, help="kit layer names of the revised masks")
parser.add_argument("--layer-properties", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                    "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
options = parser.parse_args()


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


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
        kit_layers.setdefault(name.split(".")[0], set()).add(int(source.split("/")[0]))

revised = {}
for name in [word for mask in options.masks for word in mask.replace(",", " ").split()]:
    if name not in kit_layers:
        fail(f"{name}: not a layer of the kit")
    if name not in METAL_STACK:
        fail(f"{name}: not a metal or via layer, so not part of a metal-only revision")
    if len(kit_layers[name]) != 1:
        fail(f"{name}: the kit gives more than one layer number ({sorted(kit_layers[name])})")
    revised[min(kit_layers[name])] = name
if not revised:
    fail("no revised mask named")

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

for path in (options.release, options.eco):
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
eco = read(options.eco)

if release.dbu != eco.dbu:
    fail(f"database units differ: {release.dbu} um in the release, {eco.dbu} um in the ECO")
release_tops = [cell.name for cell in release.top_cells()]
eco_tops = [cell.name for cell in eco.top_cells()]
if len(release_tops) != 1 or release_tops != eco_tops:
    fail(f"top cells differ: {release_tops} in the release, {eco_tops} in the ECO")
release_top = release.top_cell()
eco_top = eco.top_cell()


# The stream writer draws each via of the routing as an instance, in the
# top cell, of a leaf cell whose name begins with VIA_. Every other
# instance is a cell placement.
def is_via(cell):
    return cell.name.startswith("VIA_") and cell.child_cells() == 0


def instance_key(instance):
    key = (instance.cell.name, str(instance.dcplx_trans))
    if instance.is_regular_array():
        key += (str(instance.a), str(instance.b), instance.na, instance.nb)
    return key


def layer_numbers(layout, cell):
    return {layout.get_info(index).layer for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}


# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Cells of the same name must hold the same shapes and instances, since the
# revision keeps the release's cells as they are.
def content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = sorted(str(shape) for shape in cell.shapes(index).each())
    instances = sorted(instance_key(instance) for instance in cell.each_inst())
    return shapes, instances


release_cells = {release.cell(index).name: release.cell(index) for index in release_top.called_cells()}
eco_cells = {eco.cell(index).name: eco.cell(index) for index in eco_top.called_cells()}
changed = [name for name in sorted(release_cells.keys() & eco_cells.keys())
           if content(release, release_cells[name]) != content(eco, eco_cells[name])]
if changed:
    fail(f"{len(changed)} cells differ between the release and the ECO: {', '.join(changed[:SHOW_LIMIT])}")

# ------------------------------------------------------------------------------
# Placements
# ------------------------------------------------------------------------------

release_vias = collections.defaultdict(list)
release_placed = collections.Counter()
for instance in release_top.each_inst():
    if is_via(instance.cell):
        release_vias[instance_key(instance)].append(instance)
    else:
        release_placed[instance_key(instance)] += 1

eco_vias = collections.defaultdict(list)
eco_placed = collections.Counter()
for instance in eco_top.each_inst():
    if is_via(instance.cell):
        eco_vias[instance_key(instance)].append(instance)
    else:
        eco_placed[instance_key(instance)] += 1

if release_placed != eco_placed:
    lost = sorted((release_placed - eco_placed).elements())
    new = sorted((eco_placed - release_placed).elements())
    for name, transformation, *_ in lost[:SHOW_LIMIT]:
        print(f"  release only: {name} {transformation}")
    for name, transformation, *_ in new[:SHOW_LIMIT]:
        print(f"  ECO only:     {name} {transformation}")
    fail(f"cell placements differ ({len(lost)} in the release only, {len(new)} in the ECO only), "
         "so the ECO is not metal-only")

# ------------------------------------------------------------------------------
# Revised layers in the top cell
# ------------------------------------------------------------------------------

# Fill, wires, pins and labels of the revised layers, every datatype
removed = collections.Counter()
added = collections.Counter()
for index in release.layer_indexes():
    info = release.get_info(index)
    if info.layer in revised:
        removed[(info.layer, info.datatype)] += release_top.shapes(index).size()
        release_top.shapes(index).clear()

for index in eco.layer_indexes():
    info = eco.get_info(index)
    if info.layer in revised and not eco_top.shapes(index).is_empty():
        target = release.layer(info.layer, info.datatype)
        release_top.shapes(target).insert(eco_top.shapes(index))
        added[(info.layer, info.datatype)] += eco_top.shapes(index).size()

# ------------------------------------------------------------------------------
# Vias
# ------------------------------------------------------------------------------

# A via whose layers are all revised is taken or dropped whole. A via that
# also touches a kept layer is drawn flat: the release's shapes on the kept
# layers, the ECO's on the revised ones.
def flatten(source_layout, instance, target_layers):
    for index in source_layout.layer_indexes():
        info = source_layout.get_info(index)
        shapes = instance.cell.shapes(index)
        if info.layer in target_layers and not shapes.is_empty():
            target = release_top.shapes(release.layer(info.layer, info.datatype))
            for transformation in instance.cell_inst.each_cplx_trans():
                target.insert(shapes, transformation)


via_changes = collections.Counter()

for key in sorted(release_vias.keys()):
    surplus = len(release_vias[key]) - len(eco_vias.get(key, []))
    for instance in release_vias[key][:max(surplus, 0)]:
        kept = layer_numbers(release, instance.cell) - revised.keys()
        if kept:
            flatten(release, instance, kept)
            via_changes["release vias drawn flat on the kept layers"] += 1
        else:
            via_changes["release vias removed"] += 1
        release_top.erase(instance)

for key in sorted(eco_vias.keys()):
    surplus = len(eco_vias[key]) - len(release_vias.get(key, []))
    for instance in eco_vias[key][:max(surplus, 0)]:
        layers = layer_numbers(eco, instance.cell)
        if layers - revised.keys():
            flatten(eco, instance, layers & revised.keys())
            via_changes["ECO vias drawn flat on the revised layers"] += 1
            continue
        cell = release.cell(instance.cell.name)
        if cell is None:
            cell = release.create_cell(instance.cell.name)
            mapping = db.LayerMapping()
            mapping.create_full(release, eco)
            cell.copy_shapes(instance.cell, mapping)
        array = instance.cell_inst.dup()
        array.cell_index = cell.cell_index()
        release_top.insert(array)
        via_changes["ECO vias added"] += 1

# A via cell whose last instance went would stand as a second top cell.
for cell in release.top_cells():
    if cell.cell_index() != release_top.cell_index() and is_via(cell):
        release.delete_cell(cell.cell_index())
        via_changes["via cells left unused and deleted"] += 1

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

for layer, datatype in sorted(removed.keys() | added.keys()):
    if removed[(layer, datatype)] == 0 and added[(layer, datatype)] == 0:
        continue
    print(f"{revised[layer]:<10} {layer}/{datatype:<3} {removed[(layer, datatype)]:>9} shapes from the release, "
          f"{added[(layer, datatype)]:>9} from the ECO")
for text, count in sorted(via_changes.items()):
    print(f"{text}: {count}")

stream = db.SaveLayoutOptions()
stream.format = "GDS2"
temporary = f"{options.output}.new"
release.write(temporary, stream)
os.replace(temporary, options.output)
print(f"{options.output}: masks {' '.join(revised.values())} from {options.eco}, "
      f"every other layer from {options.release} ({time.time() - started:.0f} s)")
