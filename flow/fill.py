import os
import re
import sys
import time

import klayout.db as db

design, stream_path, def_path, out_path, report_path, keepout_path = sys.argv[1:7]
started = time.time()

layout = db.Layout()
layout.read(stream_path)
top = layout.cell(design)
dbu = layout.dbu

# Shapes are taken hierarchically, so the 16 macros and the repeated cells are worked on once.
store = db.DeepShapeStore()
store.threads = int(os.environ.get("THREADS", "4"))


def um(value):
    return int(round(value / dbu))


def shapes(number, datatypes={0}):
    regions = [db.Region(top.begin_shapes_rec(index), store) for index in layout.layer_indexes()
               if layout.get_info(index).layer == number and layout.get_info(index).datatype in datatypes]
    region = db.Region()
    for part in regions:
        region += part
    return region


# block outline from the DEF, since the stream carries no boundary shape of the top
with open(def_path) as file:
    units = die = None
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
            break
outline = db.Box(um(die[0] / units), um(die[1] / units), um(die[2] / units), um(die[3] / units))
chip_area = outline.area() * dbu * dbu

# wires of the nets that are kept clear of fill, by metal layer
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
critical = {kind: {number: db.Region() for number in METALS.values()} for kind in ("setup", "limit", "tight")}
with open(keepout_path) as file:
    for line in file:
        kind, layer, *box = line.split()
        box = [um(int(value) / units) for value in box]
        critical[kind][METALS[layer]].insert(db.Box(*box))
for layers in critical.values():
    for region in layers.values():
        region.merge()

# Fill keeps 2 um inside the outline, so that the SoC's wiring along the edge never meets it.
inside = db.Region(outline.enlarged(-um(2.0), -um(2.0)))

# cell outlines, the cells other than fill cells, and the macros
cells = db.Region()
logic = db.Region()
macros = db.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
    if not instance.cell.name.startswith("sg13g2_fill_"):
        logic.insert(instance.bbox())
    if instance.cell.name.startswith("RM_IHPSG13"):
        macros.insert(instance.bbox())
cells.merge()
logic.merge()
macros.merge()

# Tiled fill takes every 1 um square of the grid that lies wholly in the free region, and cuts pieces
# larger than 5 um by leaving every sixth row or column of squares empty. Its pieces are thus at least
# 1 um wide, at most 5 um across, 1 um apart and on the grid, as the kit's fill rules ask, and they
# follow the free region closely.
UNIT = um(1.0)
scratch = layout.layer(10000, 0)
unit_cell = layout.create_cell(f"{design}_fill_unit")
unit_cell.shapes(scratch).insert(db.Box(0, 0, UNIT, UNIT))
columns = db.Region()
rows = db.Region()
for x in range(outline.left // (6 * UNIT) * 6 * UNIT, outline.right, 6 * UNIT):
    columns.insert(db.Box(x, outline.bottom, x + UNIT, outline.top))
for y in range(outline.bottom // (6 * UNIT) * 6 * UNIT, outline.top, 6 * UNIT):
    rows.insert(db.Box(outline.left, y, outline.right, y + UNIT))


def tiled_fill(number, free):
    region = free.dup()
    region.flatten()
    grid = layout.create_cell(f"{design}_fill_grid")
    grid.fill_region(region, unit_cell.cell_index(), db.Box(0, 0, UNIT, UNIT), db.Vector(UNIT, 0),
                     db.Vector(0, UNIT), db.Point(0, 0), None, db.Vector(0, 0), None)
    squares = db.Region(grid.begin_shapes_rec(scratch))
    squares.merge()
    layout.delete_cell(grid.cell_index())

    # A square that meets another only at a corner is dropped, until none is left.
    while True:
        corners = ((squares & squares.moved(UNIT, UNIT)) - squares.moved(UNIT, 0) - squares.moved(0, UNIT)) \
            + ((squares & squares.moved(-UNIT, UNIT)) - squares.moved(-UNIT, 0) - squares.moved(0, UNIT))
        if corners.is_empty():
            break
        squares -= corners
    # Only a piece more than 5 um across is cut, and only across the direction in which it is.
    limit = 5 * UNIT + 1
    narrow = squares.with_bbox_width(0, limit, False)
    low = squares.with_bbox_height(0, limit, False)
    pieces = (narrow & low) + ((narrow - low) - rows) + ((low - narrow) - columns) \
        + ((squares - narrow - low) - rows - columns)
    top.shapes(layout.layer(number, 22)).insert(pieces)
    return pieces.area() * dbu * dbu


# Square fill places squares on a fixed grid from the origin, each pass filling what the larger squares
# left, kept that pass's spacing away from the squares already placed.
def square_fill(name, number, free, passes):
    layer = layout.layer(number, 22)
    region = free.dup()
    region.flatten()
    area = 0.0
    for size, space in passes:
        cell = layout.create_cell(f"{design}_fill_{name}_{int(size * 1000)}")
        square = db.Box(0, 0, um(size), um(size))
        cell.shapes(layer).insert(square)
        pitch = um(size + space)
        parts = db.Region()
        unfilled = db.Region()
        top.fill_region(region, cell.cell_index(), square, db.Vector(pitch, 0), db.Vector(0, pitch),
                        db.Point(0, 0), parts, db.Vector(um(space), um(space)), unfilled)
        count = sum(parent.child_inst().size() for parent in cell.each_parent_inst())
        area += count * size * size
        region = parts + unfilled
    return area


# Fill stays 2 um beside the wire of a net on a path with little setup slack, on the wire's own layer,
# and 1 um from its outline on the layers above and below. That takes about two thirds of the fill's
# load off those nets, and since they are a few hundred, Metal3, the layer nearest its minimum density,
# loses under half a point. A net near a slew or capacitance limit keeps the same distances on every
# layer, and a net within 5% of one twice these distances. The same distances alone left an SRAM data
# input at 0.601 ns of slew against its limit of 0.595 ns with the fill taken as grounded, and twice
# them on every such net took Metal3 of revision C under 35%.
SAME_LAYER_SPACE = 2.0
OTHER_LAYER_SPACE = 1.0
TIGHT_SCALE = 2
order = list(METALS.values())


def clear(number):
    index = order.index(number)
    region = critical["setup"][number].sized(um(SAME_LAYER_SPACE)) + critical["limit"][number].sized(um(SAME_LAYER_SPACE)) \
        + critical["tight"][number].sized(um(TIGHT_SCALE * SAME_LAYER_SPACE))
    for neighbour in order[max(index - 1, 0):index] + order[index + 1:index + 2]:
        region += critical["setup"][neighbour].sized(um(OTHER_LAYER_SPACE))
    for neighbour in order[:index] + order[index + 1:]:
        region += critical["limit"][neighbour].sized(um(OTHER_LAYER_SPACE))
        region += critical["tight"][neighbour].sized(um(TIGHT_SCALE * OTHER_LAYER_SPACE))
    return region


report = []


def density(name, drawn, fill_area):
    drawn_area = drawn.area() * dbu * dbu
    line = f"{name:<9} drawn {100 * drawn_area / chip_area:6.2f}%, with fill {100 * (drawn_area + fill_area) / chip_area:6.2f}%"
    report.append(line)
    print(line, flush=True)


# Activ only where no cell stands. Every Activ, GatPoly and Cont shape lies inside a cell's outline,
# so the outline grown by 1.18 um keeps the kit's fill spacings to them with 0.08 um in hand. NWell
# reaches past the outlines and is kept at 1.08 um by its own shapes.
keep_out = shapes(31).sized(um(1.08)) + shapes(32).sized(um(1.08)) + shapes(26).sized(um(1.08))
keep_out.flatten()
activ_fill = tiled_fill(1, inside - cells.sized(um(1.18)) - keep_out)
density("Activ", shapes(1, {0, 20}), activ_fill)

# Metal1 carries no routed signal here, only the rails and the cells' own wiring, so its fill goes
# only over fill cells and outside the rows, 0.5 um from the rails, which leaves room for two rows of
# the grid between two rails.
drawn = shapes(8, {0, 2})
density("Metal1", drawn, tiled_fill(8, inside - drawn.sized(um(0.5)) - logic - clear(8)))

# Metal2 to Metal4 outside the macros, which block them and whose layout stays as the kit gives it.
# Metal2 and Metal3 carry most of the signal wiring and reach the kit's minimum of 35% only with their
# fill 0.45 um from the wires, just over the kit's 0.42 um. Metal4 keeps 0.6 um.
macros_grown = macros.sized(um(1.0))
for name, number, space in [("Metal2", 10, 0.45), ("Metal3", 30, 0.45), ("Metal4", 50, 0.6)]:
    drawn = shapes(number, {0, 2})
    density(name, drawn, tiled_fill(number, inside - drawn.sized(um(space)) - macros_grown - clear(number)))

# Metal5 carries the grid and long wires over the whole block, macros included. Tiled fill would take
# it over the kit's global maximum of 60% there, so it gets spaced squares. TopMetal1 takes larger
# squares, as its fill rules ask, and TopMetal2 is left to the SoC.
drawn = shapes(67, {0, 2})
density("Metal5", drawn, square_fill("metal5", 67, inside - drawn.sized(um(0.6)) - clear(67), [(2.0, 0.6), (1.0, 0.6)]))
drawn = shapes(126, {0, 2})
density("TopMetal1", drawn, square_fill("topmetal1", 126, inside - drawn.sized(um(4.9)) - clear(126), [(8.0, 3.0), (5.0, 3.0)]))

layout.delete_cell(unit_cell.cell_index())
layout.delete_layer(scratch)
layout.write(out_path)
report.append(f"fill {time.time() - started:.0f} s")
with open(report_path, "w") as file:
    file.write("\n".join(report) + "\n")
