"""Gate channels of each standard cell by input pin, from the kit's cell GDS.

Run as: klayout -zz -r scripts/cell_gates.py -rd gds=CELLS.gds -rd out=TABLE
A pin's gates are the channels (GatPoly over Activ) of every polysilicon
finger that a contact joins to the pin's labelled Metal1. The table holds
one line a channel, in microns from the cell's origin.
"""
import os
import sys

import pya

GATPOLY, ACTIV, CONT, METAL1, METAL1_TEXT = (5, 0), (1, 0), (6, 0), (8, 0), (8, 25)
SUPPLIES = {"VDD", "VSS"}

gds = globals()["gds"]
out = globals()["out"]
layout = pya.Layout()
layout.read(gds)
layer = {key: layout.find_layer(*key) for key in (GATPOLY, ACTIV, CONT, METAL1, METAL1_TEXT)}
missing = [key for key, index in layer.items() if index is None]
if missing:
    print(f"no layers {missing} in {gds}")
    sys.exit(1)


def region(cell, key):
    return pya.Region(cell.begin_shapes_rec(layer[key])).merged()


lines = []
for cell in layout.each_cell():
    if not cell.name.startswith("sg13g2_"):
        continue
    poly = region(cell, GATPOLY)
    activ = region(cell, ACTIV)
    contacts = region(cell, CONT)
    metal = region(cell, METAL1)
    for shape in cell.shapes(layer[METAL1_TEXT]).each():
        if not shape.is_text() or shape.text.string in SUPPLIES:
            continue
        point = shape.text.trans.disp
        probe = pya.Region(pya.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
        pin_metal = metal.interacting(probe)
        fingers = poly.interacting(contacts.interacting(pin_metal).not_interacting(activ))
        for gate in (fingers & activ).each():
            box = gate.bbox()
            lines.append(f"{cell.name}\t{shape.text.string}\t{box.left * layout.dbu:.3f}\t{box.bottom * layout.dbu:.3f}"
                         f"\t{box.right * layout.dbu:.3f}\t{box.top * layout.dbu:.3f}")

if not lines:
    print(f"no gate found in {gds}")
    sys.exit(1)
os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
with open(out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{len(lines)} gate channels written to {out}")
