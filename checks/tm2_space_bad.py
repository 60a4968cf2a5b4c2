#!/usr/bin/env python3
"""Write a small GDS of TopMetal2 line pairs, two of which break the kit's wide-line space rule."""
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_space_bad")
topmetal2 = layout.layer(134, 0)

# (first width, second width, space, run) of each pair, one pair a row
pairs = [
    (10.0, 10.0, 2.0, 200.0),  # two wide lines, as a core ring's rows: a marker
    (10.0, 5.0, 4.99, 100.0),  # a wide and a narrow line: a marker
    (10.0, 5.0, 5.0, 100.0),   # at the space: none
    (5.0, 5.0, 2.0, 200.0),    # two lines of exactly 5 um: none
    (10.0, 10.0, 2.0, 50.0),   # a run of exactly 50 um: none
    (10.0, 10.0, 2.0, 40.0),   # a short run: none
]

y = 0.0
for first, second, space, run in pairs:
    top.shapes(topmetal2).insert(db.DBox(0, y, run, y + first))
    top.shapes(topmetal2).insert(db.DBox(0, y + first + space, run, y + first + space + second))
    y += first + space + second + 20.0
layout.write(sys.argv[1])
