#!/usr/bin/env python3
"""Writes a small GDS with shapes on M7 and, wrongly, on M8, V7 and M9 (as pin), for the layer scan."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("bad_layers")
box = db.DBox(0, 0, 2, 0.2)
for layer, datatype in ((70, 0), (75, 0), (80, 0), (90, 251)):
    top.shapes(layout.layer(layer, datatype)).insert(box)
layout.write(sys.argv[1])
