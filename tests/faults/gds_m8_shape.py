#!/usr/bin/env python3
# Deliberate test fault: one M8 shape in a copy of a GDS

import sys

import klayout.db as kdb

if len(sys.argv) != 3:
    sys.exit("usage: gds_m8_shape.py GDS_IN GDS_OUT")
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]

# Draw one 1 x 1 um M8 square at the middle of the top cell
box = top.bbox()
centre = box.center()
half = int(0.5 / layout.dbu)
top.shapes(layout.layer(80, 0)).insert(kdb.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
layout.write(sys.argv[2])
print("gds_m8_shape: wrote %s with one M8 shape in %s" % (sys.argv[2], top.name))
