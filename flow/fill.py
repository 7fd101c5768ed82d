# ==============================================================================
# fill.py  Front-end and metal fill in tiles over the die
# ==============================================================================

import argparse
import multiprocessing

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("input_file")
parser.add_argument("output_file")
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--tile", type=float, default=250.0, help="tile side in um")
options = parser.parse_args()

layout = db.Layout()
layout.read(options.input_file)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


def box(left, bottom, right, top_edge):
    return db.Box(um(left), um(bottom), um(right), um(top_edge))


# ------------------------------------------------------------------------------
# Fill patterns
# ------------------------------------------------------------------------------

# A pattern is a pitch and the shapes of one step in um, tried largest first
# and then in what the larger one left. The shapes' bounding box must fit the
# free area. Active and poly fill share a step: two poly bars cross each Activ
# square with 0.2 um end caps (GFil.j), 0.9 um apart (GFil.c asks 0.8).
FRONT_END = [
    (4.9, {(1, 22): [(0.2, 0.0, 3.8, 3.6)],
           (5, 22): [(0.0, 0.3, 4.0, 1.45), (0.0, 2.35, 4.0, 3.5)]}),
    (3.3, {(1, 22): [(0.2, 0.0, 2.2, 2.0)],
           (5, 22): [(0.0, 0.5, 2.4, 1.5)]}),
]

# Metal squares keep 0.5 um from drawn metal and from each other (MFil.c and
# MFil.b ask 0.42). Metal1 squares of 2.3 um fit between the rails of a row of
# filler cells. Metal2 carries little routing, so it takes larger squares
# than the routing layers above it.
METAL_SPACE = 0.5


def squares(*sizes):
    return [(size + 0.5, {None: [(0.0, 0.0, size, size)]}) for size in sizes]


METALS = {
    8:  squares(2.3, 1.6, 1.0),
    10: squares(3.0, 1.6, 1.0),
    30: squares(2.0, 1.0),
    50: squares(2.0, 1.0),
    67: squares(2.0, 1.0),
}

# TopMetal fill follows the kit's own pattern, 5 x 10 um at 3.05 um, and keeps
# 3.5 um from drawn TopMetal (TM1Fil.c and TM2Fil.c ask 3 um).
TOP_METAL_SPACE = 3.5
TOP_METALS = {
    126: [((8.05, 13.05), {None: [(0.0, 0.0, 5.0, 10.0)]})],
    134: [((8.05, 13.05), {None: [(0.0, 0.0, 5.0, 10.0)]})],
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Front-end fill keeps 1.1 um clear of every cell outline (AFil.c, AFil.d,
# GFil.d, GFil.e), since no device layer may lie over a cell. Metal fill
# keeps out of the pad ring and the macros, whose layouts are the kit's, and
# TopMetal fill out of the pad ring only. Elsewhere it goes over the standard
# cells too, clear of their drawn metal.
#
# The 300 um keep-out at the southwest core corner is filled like the rest
# of the core. It holds no cell or wire of this revision, and left empty it
# would be a hole of 14% in each density window over it. The next revision
# fills around the monitor and clamp that it places there.
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
inside = seal.holes().sized(-um(2.0))

PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")


def outlines(area):
    cells = db.Region()
    pads = db.Region()
    macros = db.Region()
    for instance in top.each_overlapping_inst(area):
        name = instance.cell.name
        if name.startswith(("sealring", "VIA_")):
            continue
        cells.insert(instance.bbox())
        if name.startswith(PAD_CELLS):
            pads.insert(instance.bbox())
        elif name.startswith("RM_IHPSG13_"):
            macros.insert(instance.bbox())
    return cells.merged(), pads.merged(), macros.merged()


def drawn(layer_number, area):
    region = db.Region()
    for datatype in (0, 2, 23, 24):
        index = layout.find_layer(layer_number, datatype)
        if index is not None:
            region.insert(db.Region(top.begin_shapes_rec_overlapping(index, area)))
    return region.merged()


# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

OUTLINE = (0, 1)


def place(region, patterns, spacing):
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    holder = scratch.create_cell("holder")
    for pitch, shapes in patterns:
        pitch_x, pitch_y = pitch if isinstance(pitch, tuple) else (pitch, pitch)
        cell = scratch.create_cell(f"step_{pitch_x}")
        outline = db.Box()
        for layer, boxes in shapes.items():
            for coordinates in boxes:
                shape = box(*coordinates)
                cell.shapes(scratch.layer(*(layer or (0, 0)))).insert(shape)
                outline += shape
        cell.shapes(scratch.layer(*OUTLINE)).insert(outline)

        # what is left of partly filled areas, and the areas left unfilled
        remaining_parts = db.Region()
        unfilled = db.Region()
        holder.fill_region(region, cell.cell_index(), outline, db.Vector(um(pitch_x), 0),
                           db.Vector(0, um(pitch_y)), None, remaining_parts,
                           db.Vector(um(spacing), um(spacing)), unfilled)
        region = (remaining_parts + unfilled).merged()

    # A region made from the scratch layout reads it lazily, so the shapes
    # are copied into regions of their own before the layout goes.
    placed = {}
    for layer_info in scratch.layer_infos():
        shapes = db.Region()
        shapes.insert(holder.begin_shapes_rec(scratch.find_layer(layer_info)))
        placed[(layer_info.layer, layer_info.datatype)] = shapes

    # The fill of an area is placed in rounds, and a later round can come
    # closer to an earlier one than the step allows. Both steps of such a
    # pair are dropped.
    steps = placed.pop(OUTLINE)
    steps.merged_semantics = False
    reach = um(spacing / 2 - 0.005)
    crowded = steps.sized(reach).merged().interacting(steps, 2)
    dropped = steps.interacting(crowded)

    # Steps placed per area may lie off the 5 nm grid. Each shape moves down
    # onto it, by the same amount for all shapes of a step, since their
    # offsets within the step are on the grid.
    grid = um(0.005)
    found = {}
    for layer, shapes in placed.items():
        boxes = []
        for shape in shapes.not_interacting(dropped).each():
            outline = shape.bbox()
            dx = outline.left % grid
            dy = outline.bottom % grid
            boxes.append((outline.left - dx, outline.bottom - dy, outline.right - dx, outline.top - dy))
        found[layer] = boxes
    return found


# Each tile fills only what lies half a fill spacing inside its edges, so
# that the fill of two tiles keeps its spacing where they meet.
def fill_tile(corners):
    tile = db.Box(*corners)
    found = {}
    if (db.Region(tile) & inside).is_empty():
        return found
    cells, pads, macros = outlines(tile.enlarged(um(5.0), um(5.0)))

    def area(spacing):
        margin = um(spacing / 2)
        return db.Region(tile.enlarged(-margin, -margin)) & inside

    # active and poly
    free = area(0.9) - cells.sized(um(1.1))
    for layer, shapes in place(free, FRONT_END, 0.9).items():
        found[layer] = shapes

    # metals
    space = um(METAL_SPACE)
    for layer_number, patterns in METALS.items():
        free = area(0.5) - drawn(layer_number, tile.enlarged(space, space)).sized(space) - pads - macros
        found[(layer_number, 22)] = place(free, patterns, 0.5)[(0, 0)]

    space = um(TOP_METAL_SPACE)
    for layer_number, patterns in TOP_METALS.items():
        free = area(3.05) - drawn(layer_number, tile.enlarged(space, space)).sized(space) - pads
        found[(layer_number, 22)] = place(free, patterns, 3.05)[(0, 0)]

    return found


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

die = top.bbox()
step = um(options.tile)
tiles = [(x, y, min(x + step, die.right), min(y + step, die.top))
         for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]

with multiprocessing.get_context("fork").Pool(options.threads) as pool:
    results = pool.map(fill_tile, tiles, chunksize=1)

fill = {}
for result in results:
    for layer, boxes in result.items():
        region = fill.setdefault(layer, db.Region())
        for corners in boxes:
            region.insert(db.Box(*corners))

for (number, datatype), region in sorted(fill.items()):
    top.shapes(layout.layer(number, datatype)).insert(region)
    print(f"fill {number}/{datatype}: {region.count()} shapes, {region.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

# The output name may end otherwise than in .gds, so the format is named.
stream = db.SaveLayoutOptions()
stream.format = "GDS2"
layout.write(options.output_file, stream)
