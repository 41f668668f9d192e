"""Gate channels of each standard cell by input pin, from the kit's cell GDS.

Run as: klayout -zz -r scripts/cell_gates.py -rd gds=CELLS.gds -rd out=TABLE
A pin's gates are the channels (GatPoly over Activ) of every polysilicon
finger joined to the pin's labelled Metal1, directly or through Metal1
jumpers between fingers, by contacts off Activ. The table holds one line a
channel, in microns from the cell's origin.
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
        # A finger can reach further gates through a Metal1 jumper, as
        # RESET_B does in the scan flop, so the net is grown to its closure.
        pin_metal = metal.interacting(probe)
        gate_contacts = contacts.not_interacting(activ)
        fingers = pya.Region()
        while True:
            grown_fingers = poly.interacting(gate_contacts.interacting(pin_metal))
            grown_metal = (pin_metal + metal.interacting(gate_contacts.interacting(grown_fingers))).merged()
            if grown_fingers.count() == fingers.count() and grown_metal.count() == pin_metal.count():
                break
            fingers, pin_metal = grown_fingers, grown_metal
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
