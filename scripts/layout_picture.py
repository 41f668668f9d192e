#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy as np

ORIENTATIONS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "E": db.DTrans.R270, "W": db.DTrans.R90,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FE": db.DTrans.M45, "FW": db.DTrans.M135}
DENSITY_STEPS = [0.25, 0.5, 0.75]
DENSITY_COLOURS = [0xe0f3db, 0xbfe5b8, 0x90cd89, 0x5daa5d]
MACRO_FILL, MACRO_FRAME = 0xc6dbef, 0x2b5c8a
BLOCK_FRAME = 0xb2182b
SPARE_COLOUR = 0xe6550d
OUTLINE = 0x404040
STRAP_COLOURS = {("VDD", "TopMetal2"): 0xf0a8a0, ("VSS", "TopMetal2"): 0xa8c8ec,
                 ("VDD", "TopMetal1"): 0xa01818, ("VSS", "TopMetal1"): 0x14447a}


# LEF AND DEF
def read_lef_sizes(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = masters.setdefault(words[1], {})
                elif words[:1] == ["CLASS"]:
                    master["class"] = words[1:]
                elif words[:1] == ["SIZE"]:
                    master["size"] = (float(words[1]), float(words[3]))
    return masters


def placement(x, y, orientation, width, height):
    trans = db.DTrans(ORIENTATIONS[orientation])
    corner = trans * db.DBox(0, 0, width, height)
    return db.DTrans(db.DVector(x - corner.left, y - corner.bottom)) * trans


def transform_points(trans, points):
    origin = trans * db.DPoint(0, 0)
    east = trans * db.DPoint(1, 0) - origin
    north = trans * db.DPoint(0, 1) - origin
    x, y = points[:, 0], points[:, 1]
    return np.column_stack([origin.x + east.x * x + north.x * y, origin.y + east.y * x + north.y * y, points[:, 2:]])


class Design:
    def __init__(self, path, masters, strap_layers=()):
        self.die = None
        self.macros = []
        self.straps = []
        self.taps = []
        cells = []
        spares = {}
        section = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "END"):
                    section = words[0]
                elif words[0] == "DESIGN":
                    self.name = words[1]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                    self.die = db.DBox(min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

                # COMPONENTS
                elif section == "COMPONENTS" and words[0] == "-":
                    name, master = words[1].replace("\\", ""), words[2]
                    if master not in masters or "size" not in masters[master]:
                        sys.exit(f"{path}: no LEF gives the size of {master}")
                    kind = masters[master].get("class", ["CORE"])
                    status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
                    if status is None:
                        sys.exit(f"{path}: {name} is not placed on its own line")
                    if "SPACER" in kind:
                        continue
                    x, y = float(words[status + 2]) / units, float(words[status + 3]) / units
                    width, height = masters[master]["size"]
                    trans = placement(x, y, words[status + 5], width, height)
                    if kind[0] == "BLOCK":
                        self.macros.append((name, master, trans, trans * db.DBox(0, 0, width, height)))
                    else:
                        cells.append((x + width / 2, y + height / 2, width * height))
                    group = re.match(r"spare_(g\d+)_", name)
                    if group:
                        spares.setdefault(group[1], []).append((x + width / 2, y + height / 2))

                # SUPPLY PINS
                elif section == "PINS" and strap_layers:
                    if words[0] == "-":
                        net = words[words.index("NET") + 1] if "NET" in words else words[1]
                        shapes = []
                    if "LAYER" in words:
                        at = words.index("LAYER")
                        shapes.append(db.DBox(*(float(words[at + offset]) / units for offset in (3, 4, 7, 8))))
                    status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
                    if status is not None and net in ("VDD", "VSS"):
                        x, y = (float(word) / units for word in words[status + 2:status + 4])
                        trans = db.DTrans(ORIENTATIONS[words[status + 5]], db.DVector(x, y))
                        self.taps += [(net, trans * shape) for shape in shapes]

                # SUPPLY STRAPS
                elif section == "SPECIALNETS" and strap_layers:
                    if words[0] == "-":
                        net = words[1]
                    match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                    if match and match[1] in strap_layers:
                        half = float(match[2]) / units / 2
                        start = [float(match[3]), float(match[4])]
                        end = [old if new == "*" else float(new) for old, new in zip(start, match.group(5, 6))]
                        box = db.DBox(*(value / units for value in start + end))
                        self.straps.append((net, match[1], box.enlarged(half if box.width() == 0 else 0,
                                                                        half if box.height() == 0 else 0)))
        if self.die is None:
            sys.exit(f"{path}: no DIEAREA")
        self.cells = np.array(cells).reshape(-1, 3)
        self.spares = np.array([np.mean(points, axis=0) for points in spares.values()]).reshape(-1, 2)


# DRAWING
# Shapes are given in micrometres and margins in pixels.
class Picture:
    def __init__(self, area, width, margins, font_size):
        left, bottom, right, top = margins
        self.pixel = area.width() / (width - left - right)
        self.frame = db.DBox(area.left - left * self.pixel, area.bottom - bottom * self.pixel,
                             area.right + right * self.pixel, area.top + top * self.pixel)
        self.width = width
        self.height = round(self.frame.height() / self.pixel)
        self.font_size = font_size
        # Character width of the viewer's text font, measured at sizes 0 to 4,
        # for laying out legends.
        self.advance = (7.8 + 2.2 * font_size) * self.pixel
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill=None, frame=None, line=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, frame, line))
        return self.cell.shapes(self.layout.layer(number, 0))

    def label(self, shapes, text, x, y, align=db.HAlign.HAlignCenter):
        text = db.DText(text, x, y)
        text.halign = align
        text.valign = db.VAlign.VAlignCenter
        shapes.insert(text)

    def save(self, path):
        view = lay.LayoutView()
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("cell-box-visible", "false"),
                            ("text-lazy-rendering", "false"), ("default-font-size", str(self.font_size))):
            view.set_config(name, value)
        view.show_layout(self.layout, False)
        view.max_hier_levels = 1
        for number, fill, frame, line in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.dither_pattern = 1 if fill is None else 0
            node.fill_color = fill or 0
            node.frame_color = fill if frame is None else frame
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.save_image_with_options(path, self.width, self.height, 0, 3, 0, self.frame, False)


# Empty tiles hold NaN and are not drawn.
def shade_tiles(picture, values, origin, tile, steps, colours):
    layers = [picture.layer(colour) for colour in colours]
    levels = np.digitize(values, steps)
    for (column, row), value in np.ndenumerate(values):
        if not np.isnan(value):
            x, y = origin.x + column * tile, origin.y + row * tile
            layers[levels[column, row]].insert(db.DBox(x, y, x + tile, y + tile))


def legend(picture, y, title, entries):
    texts = picture.layer(frame=0x000000)
    swatch = picture.advance * 1.4
    x = picture.frame.left + picture.advance
    picture.label(texts, title, x, y, db.HAlign.HAlignLeft)
    x += (len(title) + 1) * picture.advance
    for colour, text in entries:
        picture.layer(colour, 0x606060).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        picture.label(texts, text, x + swatch + picture.advance / 2, y, db.HAlign.HAlignLeft)
        x += swatch + (len(text) + 1.5) * picture.advance


def short_label(name):
    for part in name.split("."):
        match = re.fullmatch(r"(?:gen|g)_(\w+)\[(\d+)\]", part)
        if match:
            return f"{match[1]} {match[2]}"
    return name.split(".")[0].removeprefix("u_").replace("_", " ")


# Blocks are outlined with the macros inside them.
def outlines(picture, design, blocks, fill=MACRO_FILL, frame=MACRO_FRAME, block_frame=BLOCK_FRAME):
    macros = picture.layer(fill, frame)
    block_shapes = picture.layer(None, block_frame, 2)
    for name, master, trans, box in design.macros:
        if master in blocks:
            block_shapes.insert(box)
            for _, _, inner, inner_box in blocks[master].macros:
                macros.insert(trans * inner_box)
        else:
            macros.insert(box)


# FLOORPLAN
def floorplan(design, blocks, width, path):
    picture = Picture(design.die, width, (6, 30, 6, 6), 1)
    tile = max(4 * picture.pixel, 24.0)  # six rows at least
    points = [design.cells]
    for name, master, trans, box in design.macros:
        if master in blocks:
            points.append(transform_points(trans, blocks[master].cells))
    points = np.concatenate(points)
    columns = int(np.ceil(design.die.width() / tile))
    rows = int(np.ceil(design.die.height() / tile))
    area, _, _ = np.histogram2d(points[:, 0], points[:, 1], bins=(columns, rows), weights=points[:, 2],
                                range=((design.die.left, design.die.left + columns * tile),
                                       (design.die.bottom, design.die.bottom + rows * tile)))
    # Cells are binned by their centre, so the area is averaged over each
    # tile's neighbours to keep single rows from speckling the picture.
    padded = np.pad(area, 1)
    smooth = sum(padded[i:i + columns, j:j + rows] for i in range(3) for j in range(3)) / 9
    density = np.where(area > 0, smooth / tile ** 2, np.nan)

    picture.layer(0xfafafa, OUTLINE).insert(design.die)
    shade_tiles(picture, density, design.die.p1, tile, DENSITY_STEPS, DENSITY_COLOURS)
    outlines(picture, design, blocks)

    # SPARE GROUPS
    spares = [design.spares]
    for name, master, trans, box in design.macros:
        if master in blocks:
            spares.append(transform_points(trans, blocks[master].spares))
    markers = picture.layer(SPARE_COLOUR, 0x000000)
    half = 2.5 * picture.pixel
    for x, y in np.concatenate(spares):
        markers.insert(db.DBox(x - half, y - half, x + half, y + half))

    texts = picture.layer(frame=0x000000)
    for name, master, trans, box in design.macros:
        picture.label(texts, name if master in blocks else short_label(name), box.center().x, box.center().y)
    legend(picture, design.die.bottom - 16 * picture.pixel, "cell density",
           [(colour, text) for colour, text in zip(DENSITY_COLOURS, ("< 25%", "25-50%", "50-75%", "> 75%"))] +
           [(MACRO_FILL, "SRAM"), (SPARE_COLOUR, "spare group")])
    picture.save(path)


# SUPPLY GRID
def supply_grid(design, blocks, width, path):
    picture = Picture(design.die, width, (6, 30, 6, 6), 1)
    picture.layer(0xffffff, OUTLINE).insert(design.die)
    for layer in ("TopMetal2", "TopMetal1"):
        for net in ("VDD", "VSS"):
            shapes = picture.layer(STRAP_COLOURS[(net, layer)])
            for strap_net, strap_layer, box in design.straps:
                if (strap_net, strap_layer) == (net, layer):
                    shapes.insert(box)
    outlines(picture, design, blocks, None, 0x303030, 0x303030)
    taps = picture.layer(0x000000)
    least = 3 * picture.pixel
    for net, box in design.taps:
        taps.insert(box.enlarged(max(0, least - box.width() / 2), max(0, least - box.height() / 2)))
    legend(picture, design.die.bottom - 16 * picture.pixel, "straps",
           [(colour, f"{layer} {net}") for (net, layer), colour in STRAP_COLOURS.items()] + [(0x000000, "taps")])
    picture.save(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--block", action="append", default=[], help="routed DEF of a block placed in the design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--grid", help="picture of the TopMetal supply grid")
    arguments = parser.parse_args()

    masters = read_lef_sizes(arguments.lef)
    blocks = {}
    for path in arguments.block:
        block = Design(path, masters)
        blocks[block.name] = block
        masters[block.name] = {"class": ["BLOCK"], "size": (block.die.width(), block.die.height())}
    design = Design(arguments.design, masters, ("TopMetal1", "TopMetal2") if arguments.grid else ())
    floorplan(design, blocks, arguments.width, arguments.out)
    if arguments.grid:
        supply_grid(design, blocks, arguments.width, arguments.grid)


if __name__ == "__main__":
    main()
