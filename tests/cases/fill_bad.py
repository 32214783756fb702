# ============================================================================
# fill_bad.py  Top metal fill that breaks each filler rule once
# ============================================================================

import os

import klayout.db as db

out = os.environ["OKBF_OUT"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fill_bad")


def box(layer, x, y, width, height):
    top.shapes(layout.layer(*layer)).insert(db.DBox(x, y, x + width, y + height))


# Per top metal: a clean fill, one 4 um wide (a), one 12 um long (a1), a
# pair 2 um apart (b) and one 2 um from a drawn strap (c). The TopMetal2 set
# sits 100 um above the TopMetal1 set.
for number, offset in ((126, 0.0), (134, 100.0)):
    drawn, fill = (number, 0), (number, 22)
    box(drawn, 80.0, offset, 3.28, 80.0)
    box(fill, 10.0, offset + 10.0, 5.0, 10.0)
    box(fill, 30.0, offset + 10.0, 4.0, 10.0)
    box(fill, 10.0, offset + 40.0, 5.0, 12.0)
    box(fill, 30.0, offset + 40.0, 5.0, 10.0)
    box(fill, 37.0, offset + 40.0, 5.0, 10.0)
    box(fill, 73.0, offset + 40.0, 5.0, 10.0)

# Metal3 fill pair 0.2 um apart (M3Fil.b)
box((30, 22), 10.0, 220.0, 2.0, 5.0)
box((30, 22), 12.2, 220.0, 2.0, 5.0)

layout.write(out)
