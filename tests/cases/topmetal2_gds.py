#!/usr/bin/env python3
# Writes a small GDS with one TopMetal2 strap in a child cell, which check_gds_layers.py must refuse.
#
# usage: $PYTHON_EXE tests/cases/topmetal2_gds.py OUT.gds

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("topmetal2_case")
strap = layout.create_cell("strap")

# Metal1 and TopMetal1 are allowed, TopMetal2 (134/0) is not
top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 10000, 2000))
top.shapes(layout.layer(126, 0)).insert(db.Box(0, 4000, 10000, 8000))
strap.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 60000, 6000))
top.insert(db.CellInstArray(strap.cell_index(), db.Trans(db.Point(0, 10000))))

layout.write(sys.argv[1])
