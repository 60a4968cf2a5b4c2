#!/usr/bin/env python3
"""Write a small GDS whose Metal1 slit is narrower than the kit's minimum slit width."""
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("slit_too_narrow")
metal1 = layout.layer(8, 0)
metal1_slit = layout.layer(8, 24)
top.shapes(metal1).insert(db.DBox(0, 0, 40, 40))
top.shapes(metal1_slit).insert(db.DBox(10, 10, 11, 30))
layout.write(sys.argv[1])
