"""Writes the density bad input: $PYTHON_EXE make_plate.py OUT.gds

A 200 x 200 um cell "plate" holding one solid Metal3 (30/0) square inside its placement boundary
(189/0). Metal3 then covers the whole area, over the deck's maximum global density (M3.k, 60%), so
scripts/density.sh must fail on it with a marker on M3.k.
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('plate')
side = 200000
top.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, side, side))
top.shapes(layout.layer(30, 0)).insert(db.Box(0, 0, side, side))
layout.write(sys.argv[1])
