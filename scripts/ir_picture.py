#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

# The DEF reader and drawing helpers live with the layout pictures.
from layout_picture import OUTLINE, Design, Picture, outlines, read_lef_sizes, shade_tiles

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
RAMP = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xb10026]


# INPUTS
def read_numbers(path, header, columns):
    if not path.is_file():
        sys.exit(f"{path}: missing, make power-ratio writes it")
    rows = []
    names = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if number == 1 and header:
                if line.strip() != header:
                    sys.exit(f"{path}:1: header is not {header}")
                continue
            fields = [field.strip() for field in line.split(",")]
            try:
                if len(fields) != max(columns) + 1:
                    raise ValueError
                row = [float(fields[column]) for column in columns]
                if not all(map(math.isfinite, row)):
                    raise ValueError
                rows.append(row)
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read {line.strip()!r}")
            names.append(fields[0])
    if not rows:
        sys.exit(f"{path}: no entries")
    return np.array(rows), names


# Round steps in millivolts, one colour of the ramp at most for each.
def scale_steps(worst):
    for step in (factor * 10 ** exponent for exponent in range(-3, 4) for factor in (1, 2, 2.5, 5)):
        if worst / step <= len(RAMP):
            count = max(2, math.ceil(worst / step))
            return step, count
    sys.exit(f"worst drop {worst} mV is out of range")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map", type=Path, required=True, help="node voltages; the sources are in the .vsrc beside it")
    parser.add_argument("--title", required=True)
    parser.add_argument("--label", nargs="*", default=[], help="masters whose instances are named on the map")
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    nodes, instances = read_numbers(arguments.map, HEADER, (3, 4, 5))
    sources, _ = read_numbers(arguments.map.with_suffix(".vsrc"), None, (0, 1, 2, 3))
    if np.ptp(sources[:, 3]) > 0:
        sys.exit(f"{arguments.map.with_suffix('.vsrc')}: sources at different voltages")
    drops = 1e3 * np.abs(nodes[:, 2] - sources[0, 3])
    worst = int(np.argmax(drops))
    design = Design(arguments.design, read_lef_sizes(arguments.lef))
    die = design.die

    # DROP TILES
    # Each tile shows the worst node inside it.
    picture = Picture(die, arguments.width, (4, 46, 4, 24), 1)
    tile = 4 * picture.pixel
    columns = int(np.ceil(die.width() / tile))
    rows = int(np.ceil(die.height() / tile))
    tiles = np.full((columns, rows), -np.inf)
    column = np.clip(((nodes[:, 0] - die.left) / tile).astype(int), 0, columns - 1)
    row = np.clip(((nodes[:, 1] - die.bottom) / tile).astype(int), 0, rows - 1)
    np.maximum.at(tiles, (column, row), drops)
    tiles[np.isinf(tiles)] = np.nan
    step, count = scale_steps(drops[worst])
    colours = [RAMP[round(index * (len(RAMP) - 1) / (count - 1))] for index in range(count)]

    picture.layer(0xf2f2f2, OUTLINE).insert(die)
    shade_tiles(picture, tiles, die.p1, tile, [step * index for index in range(1, count)], colours)
    outlines(picture, design, {}, None, 0x808080, 0x808080)

    # SOURCES AND WORST NODE
    # A lane is fed at hundreds of points along its pins, so those are drawn
    # small, where the top's six taps get a marker.
    marks = picture.layer(0x000000)
    size = (6 if len(sources) <= 12 else 2) * picture.pixel
    for x, y, _, _ in sources:
        marks.insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
    texts = picture.layer(frame=0x000000)
    for name, master, _, box in design.macros:
        if master in arguments.label:
            picture.label(texts, name, box.center().x, box.center().y + 2 * picture.advance)
    x, y = nodes[worst, 0], nodes[worst, 1]
    ring = 6 * picture.pixel
    picture.layer(None, 0x000000, 2).insert(db.DBox(x - ring, y - ring, x + ring, y + ring))
    text = f"worst {drops[worst]:.2f} mV"
    width = (len(text) + 1) * picture.advance
    left = x + ring + picture.pixel if x + ring + width < die.right else x - ring - width - picture.pixel
    bottom = min(max(y - picture.advance, die.bottom), die.top - 2 * picture.advance)
    picture.layer(0xffffff, 0x000000).insert(db.DBox(left, bottom, left + width, bottom + 2 * picture.advance))
    labels = picture.layer(frame=0x000000)
    picture.label(labels, text, left + width / 2, bottom + picture.advance)

    # TITLE AND SCALE
    picture.label(labels, arguments.title, die.left, die.top + 12 * picture.pixel, db.HAlign.HAlignLeft)
    swatch = 32 * picture.pixel
    top = die.bottom - 8 * picture.pixel
    middle = top - 7 * picture.pixel
    picture.label(labels, "drop, mV", die.left, middle, db.HAlign.HAlignLeft)
    start = die.left + 9.5 * picture.advance
    for index, colour in enumerate(colours):
        left = start + index * swatch
        picture.layer(colour, 0x606060).insert(db.DBox(left, top - 14 * picture.pixel, left + swatch, top))
    for index in range(count + 1):
        picture.label(labels, f"{step * index:g}", start + index * swatch, top - 25 * picture.pixel)
    left = start + count * swatch + 2 * picture.advance
    size = max(size, 4 * picture.pixel)
    marks.insert(db.DBox(left, middle - size / 2, left + size, middle + size / 2))
    picture.label(labels, "taps" if len(sources) <= 12 else "feeds", left + 10 * picture.pixel, middle,
                  db.HAlign.HAlignLeft)
    picture.save(arguments.out)
    print(f"{arguments.out}: worst drop {drops[worst]:.2f} mV at {instances[worst]} ({x:.1f}, {y:.1f}) um, "
          f"{len(nodes)} nodes, {len(sources)} sources")


if __name__ == "__main__":
    main()
