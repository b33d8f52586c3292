#!/usr/bin/env python3
# ============================================================================
# layout_picture.py  PNG picture of a placed OpenROAD database
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

try:
    import odb
except ImportError:
    odb = None

PALETTE = [0xE6194B, 0x3CB44B, 0x4363D8, 0xF58231, 0x911EB4, 0x42D4F4, 0xF032E6, 0xBFEF45,
           0xFFE119, 0x469990, 0x9A6324, 0x800000]
OTHER_COLOUR = 0xC8C8C8
BACKGROUND = "#ffffff"


# ----------------------------------------------------------------------------
# Extraction, under OpenROAD's Python
# ----------------------------------------------------------------------------
def extract(design, output):
    database = odb.dbDatabase.create()
    database = odb.read_db(database, design)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu]

    cells, macros = [], []
    for instance in block.getInsts():
        master = instance.getMaster()
        if instance.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        entry = {"name": instance.getName().replace("\\", ""), "master": master.getName(),
                 "box": box(instance.getBBox())}
        if master.isBlock():
            macros.append(entry)
        elif not master.isFiller():
            cells.append(entry)
    pins = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                pins.append(box(shape))
    regions = [box(shape) for region in block.getRegions() for shape in region.getBoundaries()]
    with open(output, "w") as text:
        json.dump({"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
                   "cells": cells, "macros": macros, "pins": pins, "regions": regions}, text)


# ----------------------------------------------------------------------------
# Drawing, under KLayout's Python
# ----------------------------------------------------------------------------
class Picture:
    def __init__(self, die, legend_rows):
        import klayout.db as kdb
        self.kdb = kdb
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.die = die
        self.layers = []
        self.legend_step = 0.045 * (die[2] - die[0])
        self.legend_rows = legend_rows

    def layer(self, colour, fill=True, frame=None):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, fill, colour if frame is None else frame))
        return index

    def box(self, layer, corners):
        x0, y0, x1, y1 = corners
        self.top.shapes(layer).insert(self.kdb.DBox(x0, y0, x1, y1))

    def text(self, layer, label, x, y, centred=False):
        text = self.kdb.DText(label, x, y)
        if centred:
            text.halign = self.kdb.HAlign.HAlignCenter
            text.valign = self.kdb.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)

    def legend(self, entries):
        left, bottom, right, _ = self.die
        columns = 3
        width = (right - left) / columns
        labels = self.layer(0x000000, fill=False)
        for number, (label, colour) in enumerate(entries):
            row, column = divmod(number, columns)
            x = left + column * width
            y = bottom - (row + 1.2) * self.legend_step
            self.box(self.layer(colour), [x, y, x + 0.6 * self.legend_step, y + 0.6 * self.legend_step])
            self.text(labels, label, x + 0.9 * self.legend_step, y + 0.3 * self.legend_step)

    def save(self, path, width):
        import klayout.lay as lay
        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("default-text-size", str(0.45 * self.legend_step))
        view.set_config("text-color", "#000000")
        view.set_config("text-font", "0")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, colour, fill, frame in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0"
            properties.fill_color = colour
            properties.frame_color = frame
            properties.dither_pattern = 0 if fill else 1
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        left, bottom, right, top = self.die
        rows = (self.legend_rows + 1) * self.legend_step if self.legend_rows else 0.0
        margin = 0.01 * (right - left)
        target = self.kdb.DBox(left - margin, bottom - rows - margin, right + margin, top + margin)
        height = int(round(width * target.height() / target.width()))
        view.save_image_with_options(path, width, height, 0, 1, 0, target, False)


def group_rules(specifications):
    rules = []
    for specification in specifications:
        label, _, pattern = specification.partition("=")
        field = "name"
        if pattern.startswith("master:"):
            field, pattern = "master", pattern[len("master:"):]
        rules.append((label, field, re.compile(pattern)))
    return rules


def draw_placement(data, rules):
    picture = Picture(data["die"], (len(rules) + 2) // 3 + 1)
    outline = picture.layer(0x000000, fill=False)
    picture.box(outline, data["die"])
    for region in data["regions"]:
        picture.box(picture.layer(0xFFFFFF, fill=False, frame=0x000000), region)

    groups = [[] for _ in rules]
    others = []
    for cell in data["cells"]:
        for number, (_, field, pattern) in enumerate(rules):
            if pattern.search(cell[field]):
                groups[number].append(cell["box"])
                break
        else:
            others.append(cell["box"])

    # Unclassified cells go first, so that the groups lie on top
    other_layer = picture.layer(OTHER_COLOUR)
    for corners in others:
        picture.box(other_layer, corners)
    entries = [("other cells", OTHER_COLOUR)]
    for number, (label, _, _) in enumerate(rules):
        colour = PALETTE[number % len(PALETTE)]
        layer = picture.layer(colour)
        for corners in groups[number]:
            picture.box(layer, corners)
        entries.append((f"{label} ({len(groups[number])})", colour))

    macro_layer = picture.layer(0xF0F0F0, frame=0x404040)
    macro_names = picture.layer(0x000000, fill=False)
    for macro in data["macros"]:
        picture.box(macro_layer, macro["box"])
        x0, y0, x1, y1 = macro["box"]
        picture.text(macro_names, macro["name"], (x0 + x1) / 2, (y0 + y1) / 2, centred=True)
    if data["macros"]:
        entries.append(("macros", 0xF0F0F0))

    pin_layer = picture.layer(0x000000)
    for corners in data["pins"]:
        picture.box(pin_layer, corners)
    picture.legend(entries)
    return picture


def heat_colour(value):
    stops = [(0.0, (49, 54, 149)), (0.35, (116, 173, 209)), (0.55, (254, 224, 144)),
             (0.75, (244, 109, 67)), (1.0, (165, 0, 38))]
    value = min(max(value, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            red, green, blue = (round(a + share * (b - a)) for a, b in zip(first, second))
            return (red << 16) | (green << 8) | blue
    return 0


def bin_areas(boxes, origin, step, counts):
    left, bottom = origin
    step_x, step_y = step
    columns, rows = counts
    area = [[0.0] * columns for _ in range(rows)]
    for x0, y0, x1, y1 in boxes:
        for row in range(max(0, int((y0 - bottom) / step_y)), min(rows, int((y1 - bottom) / step_y) + 1)):
            for column in range(max(0, int((x0 - left) / step_x)), min(columns, int((x1 - left) / step_x) + 1)):
                bin_x, bin_y = left + column * step_x, bottom + row * step_y
                overlap_x = min(x1, bin_x + step_x) - max(x0, bin_x)
                overlap_y = min(y1, bin_y + step_y) - max(y0, bin_y)
                if overlap_x > 0 and overlap_y > 0:
                    area[row][column] += overlap_x * overlap_y
    return area


# Cell area over the area that macros leave free in each bin. Bins that a
# macro covers almost whole are left out.
def draw_density(data, bin_size):
    left, bottom, right, top = data["core"]
    columns = max(1, int((right - left) / bin_size))
    rows = max(1, int((top - bottom) / bin_size))
    step = ((right - left) / columns, (top - bottom) / rows)
    counts = (columns, rows)
    cells = bin_areas([cell["box"] for cell in data["cells"]], (left, bottom), step, counts)
    blocked = bin_areas([macro["box"] for macro in data["macros"]], (left, bottom), step, counts)

    picture = Picture(data["die"], 2)
    levels = 20
    layers = [picture.layer(heat_colour(level / (levels - 1))) for level in range(levels)]
    for row in range(rows):
        for column in range(columns):
            free = step[0] * step[1] - blocked[row][column]
            if free < 0.1 * step[0] * step[1]:
                continue
            level = min(levels - 1, int(cells[row][column] / free * (levels - 1) + 0.5))
            x0, y0 = left + column * step[0], bottom + row * step[1]
            picture.box(layers[level], [x0, y0, x0 + step[0], y0 + step[1]])

    macro_layer = picture.layer(0xF0F0F0, frame=0x404040)
    for macro in data["macros"]:
        picture.box(macro_layer, macro["box"])
    picture.box(picture.layer(0x000000, fill=False), data["die"])
    entries = [(f"{percent}% cell area", heat_colour(percent / 100)) for percent in (0, 25, 50, 75, 100)]
    if data["macros"]:
        entries.append(("macros", 0xF0F0F0))
    picture.legend(entries)
    return picture


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed .odb")
    parser.add_argument("picture", help="PNG to write, or the JSON with --extract")
    parser.add_argument("--view", choices=["placement", "density"], default="placement")
    parser.add_argument("--group", action="append", default=[],
                        help="LABEL=REGEX on instance names, or LABEL=master:REGEX on masters")
    parser.add_argument("--bin", type=float, default=2.16, help="density bin in um")
    parser.add_argument("--width", type=int, default=700, help="picture width in pixels")
    parser.add_argument("--max-bytes", type=int, default=300_000)
    parser.add_argument("--extract", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.extract:
        extract(arguments.design, arguments.picture)
        return 0
    if not os.path.isfile(arguments.design):
        print(f"layout_picture: {arguments.design} is missing", file=sys.stderr)
        return 2

    # odb lives inside OpenROAD, KLayout draws: one process for each
    with tempfile.TemporaryDirectory() as scratch:
        shapes = os.path.join(scratch, "shapes.json")
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), "--extract",
                   os.path.abspath(arguments.design), shapes]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(shapes):
            sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
            print(f"layout_picture: can't read {arguments.design}", file=sys.stderr)
            return 2
        with open(shapes) as text:
            data = json.load(text)

    if arguments.view == "placement":
        picture = draw_placement(data, group_rules(arguments.group))
    else:
        picture = draw_density(data, arguments.bin)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.picture)), exist_ok=True)
    picture.save(arguments.picture, arguments.width)

    if not os.path.isfile(arguments.picture):
        print(f"layout_picture: no picture written to {arguments.picture}", file=sys.stderr)
        return 1
    size = os.path.getsize(arguments.picture)
    if size > arguments.max_bytes:
        print(f"layout_picture: {arguments.picture} has {size} bytes, over {arguments.max_bytes}", file=sys.stderr)
        return 1
    print(f"layout_picture: {arguments.picture}, {arguments.view}, {size // 1000} kB")
    return 0


if __name__ == "__main__":
    if odb is None and "--extract" in sys.argv:
        print("layout_picture: --extract runs under openroad -python", file=sys.stderr)
        sys.exit(2)
    sys.exit(main())
