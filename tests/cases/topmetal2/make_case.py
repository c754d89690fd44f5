# ----------------------------------------------------------------
# make_case.py    Wide TopMetal2 lines too close for TM2.bR
# ----------------------------------------------------------------

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_case")
topmetal2 = layout.layer(134, 0)

# Two 10 um lines, 200 um long and 3 um apart
for bottom in (0.0, 13.0):
    top.shapes(topmetal2).insert(db.DBox(0.0, bottom, 200.0, bottom + 10.0))

layout.write(sys.argv[1])
