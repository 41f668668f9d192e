"""Gate channels of each standard cell by input pin, from the kit's cell GDS.

Run as: klayout -zz -r scripts/cell_gates.py -rd gds=CELLS.gds -rd out=TABLE
  [-rd macro_gds="MACRO.gds ..."]
A pin's gates are the channels (GatPoly over Activ) of every polysilicon
finger joined to the pin's labelled Metal1, directly or through Metal1
jumpers between fingers, by contacts off Activ. A memory's pins are traced
through its whole layout up to Metal4 by netlist extraction. The table
holds one line a channel, in microns from the cell's origin.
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

# MEMORIES
# A memory's input reaches its gates through every metal up to its pins on
# Metal4, and its labels name buses as A_ADDR<5>, the LEF as A_ADDR[5].
CONDUCTORS = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)]
LABELS = {(8, 0): (8, 25), (10, 0): (10, 25), (30, 0): (30, 25), (50, 0): (50, 25)}

for path in globals().get("macro_gds", "").split():
    macro_layout = pya.Layout()
    macro_layout.read(path)
    name = os.path.splitext(os.path.basename(path))[0]
    macro = macro_layout.cell(name)
    if macro is None:
        print(f"no cell {name} in {path}")
        sys.exit(1)
    extractor = pya.LayoutToNetlist(pya.RecursiveShapeIterator(macro_layout, macro, []))
    shapes = {key: extractor.make_layer(macro_layout.layer(*key), f"l{key[0]}_{key[1]}") for key in CONDUCTORS + [ACTIV]}
    channels = shapes[GATPOLY] & shapes[ACTIV]
    poly_wire = shapes[GATPOLY] - shapes[ACTIV]
    stack = [poly_wire] + [shapes[key] for key in CONDUCTORS[1:]]
    for lower, upper in zip(stack, stack[1:]):
        extractor.connect(lower)
        extractor.connect(upper)
        extractor.connect(lower, upper)
    extractor.connect(channels)
    extractor.connect(channels, poly_wire)
    for metal, text in LABELS.items():
        index = macro_layout.find_layer(*text)
        if index is not None:
            extractor.connect(shapes[metal], extractor.make_text_layer(index, f"t{text[0]}"))
    extractor.extract_netlist()
    circuit = extractor.netlist().circuit_by_name(name)
    count = 0
    for net in circuit.each_net():
        pin = net.name
        if not pin or pin.rstrip("!") in SUPPLIES or pin.startswith("VDD"):
            continue
        pin = pin.replace("<", "[").replace(">", "]")
        for gate in extractor.shapes_of_net(net, channels, True).each():
            box = gate.bbox()
            lines.append(f"{name}\t{pin}\t{box.left * macro_layout.dbu:.3f}\t{box.bottom * macro_layout.dbu:.3f}"
                         f"\t{box.right * macro_layout.dbu:.3f}\t{box.top * macro_layout.dbu:.3f}")
            count += 1
    if not count:
        print(f"no pin gate found in {path}")
        sys.exit(1)
os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
with open(out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{len(lines)} gate channels written to {out}")
