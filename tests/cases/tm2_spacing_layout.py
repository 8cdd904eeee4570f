import sys

import klayout.db as db

# TopMetal2 test layouts: a 6 um wide strap 4 um from another for 60 um breaks TM2.bR (bad), the
# same pair 5 um apart does not (good)
kind, path = sys.argv[1], sys.argv[2]
gap = {"bad": 4.0, "good": 5.0}[kind]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
metal = layout.layer(134, 0)
top.shapes(metal).insert(db.DBox(0.0, 0.0, 6.0, 60.0))
top.shapes(metal).insert(db.DBox(6.0 + gap, 0.0, 8.0 + gap, 60.0))
layout.write(path)
