# One transistor gate whose poly pad carries a Metal1 strip of the given length
# and no diffusion, for the strict antenna check's tests: 1 um stays under every
# limit, 400 um gives a ratio of 600 on Metal1.
import sys

import klayout.db as db

path, metal_length = sys.argv[1], float(sys.argv[2])
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ANTENNA_TEST")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


# Activ, GatPoly across it and out to a pad, Cont on the pad, Metal1
box(1, 0.0, 0.0, 1.0, 1.0)
box(5, 0.4, -0.3, 0.6, 2.0)
box(5, 0.3, 1.5, 0.7, 2.0)
box(6, 0.42, 1.67, 0.58, 1.83)
box(8, 0.3, 1.6, 0.3 + metal_length, 1.9)
layout.write(path)
