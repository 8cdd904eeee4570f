import sys

import klayout.db as db

# TM2.bR of the kit's layout rules: TopMetal2 lines at least 5 um apart where one of them is wider
# than 5 um and they run side by side for more than 50 um
TOPMETAL2 = (134, 0)
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"TM2 FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: tm2_spacing.py LAYOUT.gds")
path = sys.argv[1]

layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"{path} cannot be read: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{path} has {len(tops)} top cells, not one")
top = tops[0]
if top.bbox().empty():
    fail(f"{path} is empty")

layer = layout.find_layer(*TOPMETAL2)
lines = db.Region()
if layer is not None:
    lines = db.Region(top.begin_shapes_rec(layer))
    lines.merge()

# wide parts: what survives shrinking by half the width and growing back
dbu = layout.dbu
half = round(WIDE_UM / 2 / dbu)
wide = lines.sized(-half).sized(half)
pairs = lines.separation_check(wide, round(SPACE_UM / dbu), False, db.Region.Projection, None,
                               round(RUN_UM / dbu) + 1, None)

print(f"{top.name}: {lines.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM:g} um")
if pairs.count():
    first = pairs[0].bbox()
    fail(f"{pairs.count()} places closer than {SPACE_UM:g} um over more than {RUN_UM:g} um, the first at "
         f"({first.left * dbu:.2f}, {first.bottom * dbu:.2f}) to ({first.right * dbu:.2f}, {first.top * dbu:.2f}) um")
print(f"TM2 PASS: no TopMetal2 lines closer than {SPACE_UM:g} um over {RUN_UM:g} um beside a wide one")
