#!/usr/bin/env python3
"""Top with a wide TopMetal2 line beside a strap"""

import sys

import klayout.db as kdb

# Write a 4 um strap and a 6 um line 3 um from it over 200 um, on TopMetal2 (134/0)
layout = kdb.Layout()
layout.dbu = 0.001
cell = layout.create_cell(sys.argv[2] if len(sys.argv) > 2 else "rxa_top")
layer = layout.layer(134, 0)
cell.shapes(layer).insert(kdb.Box(0, 0, 200000, 4000))
cell.shapes(layer).insert(kdb.Box(0, 7000, 200000, 13000))
cell.shapes(layer).insert(kdb.Box(0, 40000, 200000, 44000))
layout.write(sys.argv[1])
print(f"wrote {sys.argv[1]}")
