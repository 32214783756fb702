# ============================================================================
# antenna_bad.py  Inverter gates with long, short and late-diode wires
# ============================================================================

import os
import sys

import klayout.db as db

LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}

library_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
out = os.environ["OKBF_OUT"]

# Kit library and new layout
library = db.Layout()
library.read(library_path)
layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell("antenna_bad")
layers = {name: layout.layer(*number) for name, number in LAYERS.items()}


# Shapes
def copy_cell(name):
    source = library.cell(name)
    if source is None:
        sys.exit(f"no {name} in {library_path}")
    labels = [text.text_pos for text in source.shapes(library.find_layer(8, 25)).each()
              if text.is_text() and text.text_string == "A"]
    if len(labels) != 1:
        sys.exit(f"{name} has {len(labels)} A labels")
    cell = layout.create_cell(name)
    cell.copy_tree(source)
    return cell, labels[0]


def place(cell, x, y):
    origin = db.Vector(round(x / layout.dbu), round(y / layout.dbu))
    top.insert(db.CellInstArray(cell[0].cell_index(), db.Trans(origin)))
    return cell[1] + origin


def via(name, centre, below, above):
    cut = db.Box(-95, -95, 95, 95).moved(centre - db.Point(0, 0))
    top.shapes(layers[name]).insert(cut)
    top.shapes(layers[below]).insert(cut.enlarged(10, 50))
    top.shapes(layers[above]).insert(cut.enlarged(50, 10))


def wire(name, start, end):
    box = db.Box(start, end).enlarged(100, 100)
    top.shapes(layers[name]).insert(box)


def gate(x, y, length):
    pin = place(inverter, x, y)
    via("Via1", pin, "Metal1", "Metal2")
    end = pin + db.Vector(0, round(length / layout.dbu))
    wire("Metal2", pin, end)
    return end


# Gates
inverter = copy_cell("sg13g2_inv_1")
diode = copy_cell("sg13g2_antennanp")

# The gate area of the inverter is 0.24 um2, so 500 um of 0.2 um Metal2 gives
# a ratio near 410 and 5 um gives about 4.
gate(10, 10, 500)
gate(30, 10, 5)

# A diode that joins only through Metal3 came too late for the Metal2 wire;
# the kit's deck takes it as protection, the strict deck must not.
end = gate(50, 10, 500)
pin = place(diode, 60, 500)
via("Via1", pin, "Metal1", "Metal2")
for point in (end, pin):
    via("Via2", point, "Metal2", "Metal3")
wire("Metal3", end, db.Point(pin.x, end.y))
wire("Metal3", db.Point(pin.x, end.y), pin)

layout.write(out)
print(f"wrote {out}: {inverter[0].name} at (10, 10) and (50, 10) with 500 um of Metal2, "
      f"the second joined to {diode[0].name} on Metal3, and at (30, 10) with 5 um")
