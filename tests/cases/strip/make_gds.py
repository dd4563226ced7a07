#!/usr/bin/env python3
"""Writes the bad input for scripts/strip_check.py: a revision B of 90 x 50 um whose
M2 wire (layer 15/0) runs 1 um into the strip, which begins at x = 90 um."""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("strip_case")
boundary = layout.layer(235, 5)
wire = layout.layer(15, 0)
top.shapes(boundary).insert(kdb.DBox(0, 0, 90, 50))
top.shapes(wire).insert(kdb.DBox(80, 10, 91, 10.2))
layout.write(sys.argv[1])
