"""Pin map of a routed level, read from its DEF: one row a pin shape."""

import argparse
import csv
import re
import sys


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        raise SystemExit(f"{path}: no PINS section")

    pins = []
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", block).group(1)
        use = re.search(r"\+ USE (\w+)", block)
        ports = re.split(r"\+ PORT", block)[1:] or [block]
        found = 0
        for port in ports:
            placement = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if placement is None:
                continue
            x, y = int(placement.group(1)), int(placement.group(2))
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x_low, y_low, x_high, y_high = (int(value) for value in box)
                found += 1
                pins.append({
                    "pin": name,
                    "direction": direction.lower(),
                    "use": (use.group(1) if use else "SIGNAL").lower(),
                    "layer": layer,
                    "x": (x + (x_low + x_high) / 2) / units,
                    "y": (y + (y_low + y_high) / 2) / units,
                    "width": (x_high - x_low) / units,
                    "height": (y_high - y_low) / units,
                })
        if not found:
            raise SystemExit(f"{path}: pin {name} has no placed shape")
    return pins, [value / units for value in die]


# The edge a shape lies nearest to. Supply taps inside the outline take the
# nearer of north and south, and a strap longer than a quarter of the
# outline is a grid pin over the area.
def side_of(pin, die):
    x_low, y_low, x_high, y_high = die
    if pin["width"] > (x_high - x_low) / 4 or pin["height"] > (y_high - y_low) / 4:
        return "area"
    gaps = {
        "west": pin["x"] - x_low,
        "east": x_high - pin["x"],
        "south": pin["y"] - y_low,
        "north": y_high - pin["y"],
    }
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    arguments = parser.parse_args()

    pins, die = read_pins(arguments.def_file)
    for pin in pins:
        pin["side"] = side_of(pin, die)

    # Order along each side: west and east from south to north, north and
    # south from west to east
    order = {"west": 0, "north": 1, "east": 2, "south": 3, "area": 4}
    pins.sort(key=lambda pin: (order[pin["side"]], pin["y"] if pin["side"] in ("west", "east") else pin["x"], pin["pin"]))
    counts = {}
    for pin in pins:
        counts[pin["side"]] = counts.get(pin["side"], 0) + 1
        pin["order"] = counts[pin["side"]]

    with open(arguments.csv_file, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["side", "order", "pin", "direction", "use", "layer", "x_um", "y_um", "width_um", "height_um"])
        for pin in pins:
            writer.writerow([pin["side"], pin["order"], pin["pin"], pin["direction"], pin["use"], pin["layer"],
                             f"{pin['x']:.3f}", f"{pin['y']:.3f}", f"{pin['width']:.3f}", f"{pin['height']:.3f}"])

    print(f"{arguments.def_file}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          + ", ".join(f"{side} {counts.get(side, 0)}" for side in order) + " pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
