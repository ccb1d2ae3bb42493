#!/usr/bin/env python3
# Metal spacing case: wires 12 nm apart on M2 and M3
#
# Writes a small GDS in which each of M2 and M3 has a gap of 12 nm between two long sides,
# between a line end and a side, between two line ends, and between two wide shapes: 4 gaps a
# layer, 3 of them at an edge under 36 nm. Generated input for the project's metal spacing deck
# (tests/metal_spacing_case.py). Run it with the Python that has the klayout module.

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("metal_spacing_case")

# Draw each case in nm, along x for M2 and along y for M3
for layer, number in (("M2", 20), ("M3", 30)):
    index = layout.layer(number, 0)
    offset = 0 if layer == "M2" else 10000

    def wire(x1, y1, x2, y2):
        box = db.Box(x1, y1, x2, y2) if layer == "M2" else db.Box(y1, x1, y2, x2)
        top.shapes(index).insert(box.moved(offset, offset))

    # Long sides 12 nm apart
    wire(0, 0, 1000, 18)
    wire(0, 30, 1000, 48)

    # A line end 12 nm from a side
    wire(1500, 0, 2500, 18)
    wire(1991, 30, 2009, 400)

    # Two line ends 12 nm apart
    wire(3000, 0, 3500, 18)
    wire(3512, 0, 4000, 18)

    # Wide shapes 12 nm apart, with no edge under 36 nm
    wire(5000, 0, 6000, 100)
    wire(5000, 112, 6000, 212)

layout.write(sys.argv[1] if len(sys.argv) > 1 else "metal_spacing_case.gds")
