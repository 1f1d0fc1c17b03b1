#!/usr/bin/env python3
# Two TopMetal2 lines 6 um wide and 3 um apart over 100 um, against TM2.bR
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close_lines")
metal = layout.layer(134, 0)
top.shapes(metal).insert(db.DBox(0.0, 0.0, 100.0, 6.0))
top.shapes(metal).insert(db.DBox(0.0, 9.0, 100.0, 15.0))
layout.write(sys.argv[1])
