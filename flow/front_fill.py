# ==============================================================================
# front_fill.py  Activ and GatPoly fill in tiles outside every cell
# ==============================================================================

import klayout.db as db

# The kit's own fill pass flattens every cell of a die this size and takes
# too long. Fill tiles go only where no cell lies, 1.1 um clear of every
# cell outline (AFil.c, GFil.d), inside the seal ring, as plain shapes of the
# top cell so that the stream holds no cell that the database lacks.

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


# ------------------------------------------------------------------------------
# Free area
# ------------------------------------------------------------------------------

seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
inside = seal.holes() if not seal.is_empty() else db.Region(top.bbox())

cells = db.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("sealring"):
        cells.insert(instance.bbox())
cells.merge()

free = inside - cells.sized(um(1.1))

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

# Tile sizes and pitches are the kit's fill pattern: Activ squares of 3.4 um
# at 5 um, GatPoly bars of 5 x 1.4 um at 10 x 2.5 um.
def tiles(width, height, pitch_x, pitch_y):
    area = free.bbox()
    grid = db.Region()
    x_start = area.left - area.left % um(pitch_x)
    y_start = area.bottom - area.bottom % um(pitch_y)
    for x in range(x_start, area.right, um(pitch_x)):
        for y in range(y_start, area.top, um(pitch_y)):
            grid.insert(db.Box(x, y, x + um(width), y + um(height)))
    return grid.inside(free)


activ = tiles(3.4, 3.4, 5.0, 5.0)
gatpoly = tiles(5.0, 1.4, 10.0, 2.5)
top.shapes(layout.layer(1, 22)).insert(activ)
top.shapes(layout.layer(5, 22)).insert(gatpoly)
print(f"fill: {activ.count()} Activ and {gatpoly.count()} GatPoly tiles")

layout.write(output_file)
