#!/usr/bin/env python3
# ============================================================================
# ir_map.py  Static IR drop maps at 1.25 times full-load power
# ============================================================================

import argparse
import csv
import math
import os
import re
import sys

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LEVELS = 20
OVER_LIMIT_COLOUR = 0x000000
NOTE_COLOUR = 0xFFFFFF


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def platform_supply(config_path):
    try:
        with open(config_path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read the platform configuration: {error}")
    match = re.search(r"^export\s+TC_VOLTAGE\s*\??=\s*([0-9.]+)\s*$", text, re.MULTILINE)
    if not match:
        raise CannotRun(f"{config_path} states no TC_VOLTAGE")
    return float(match.group(1))


def read_voltages(path):
    """Rows of (instance, x, y, volts) from analyze_power_grid's voltage file."""
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    rows = []
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGE_COLUMNS:
            raise CannotRun(f"{path}:1: columns {header} are not {VOLTAGE_COLUMNS}")
        for fields in reader:
            line = reader.line_num
            if len(fields) != len(VOLTAGE_COLUMNS):
                raise CannotRun(f"{path}:{line}: {len(fields)} fields, not {len(VOLTAGE_COLUMNS)}")
            instance, terminal, layer, x_text, y_text, volts_text = fields
            if not instance or not terminal or not re.fullmatch(r"\w+", layer):
                raise CannotRun(f"{path}:{line}: unparsed row {fields}")
            try:
                x, y, volts = float(x_text), float(y_text), float(volts_text)
            except ValueError:
                raise CannotRun(f"{path}:{line}: unparsed number in {fields}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise CannotRun(f"{path}:{line}: number out of range in {fields}")
            rows.append((instance, x, y, volts))
    if not rows:
        raise CannotRun(f"{path} holds no voltages")
    return rows


def read_def(path, macro):
    """The die box in um, and each instance of macro with its origin and orientation."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.MULTILINE)
    if not units or not die:
        raise CannotRun(f"{path} states no UNITS or DIEAREA")
    scale = float(units.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    box = (min(x for x, _ in corners), min(y for _, y in corners),
           max(x for x, _ in corners), max(y for _, y in corners))

    placed = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-" or words[2] != macro:
                continue
            match = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if not match:
                raise CannotRun(f"{path}: {words[1]} is not placed")
            placed[words[1]] = (int(match.group(1)) / scale, int(match.group(2)) / scale, match.group(3))
    return box, placed


# Tile coordinates, from the tile's die corner, into the top's
def place_point(u, v, origin, size):
    x, y, orientation = origin
    width, height = size
    if orientation == "N":
        return x + u, y + v
    if orientation == "FS":
        return x + u, y + height - v
    if orientation == "FN":
        return x + width - u, y + v
    if orientation == "S":
        return x + width - u, y + height - v
    raise CannotRun(f"tile orientation {orientation} is not handled")


# ----------------------------------------------------------------------------
# Drop per rail
# ----------------------------------------------------------------------------
def drops(rows, supply, ground, path):
    """Each row's drop in volts. A voltage beyond the rail means the file was solved for another supply."""
    result = []
    for instance, x, y, volts in rows:
        drop = volts if ground else supply - volts
        if drop < -1e-4 * supply:
            raise CannotRun(f"{path}: {instance} is at {volts} V, beyond a {0 if ground else supply} V rail")
        result.append((instance, x, y, max(drop, 0.0)))
    return result


def analyse(net, options, supply):
    ground = net in options.ground
    top_file = os.path.join(options.top, "ir", f"{net}.voltage.csv")
    tile_file = os.path.join(options.tile, "ir", f"{net}.voltage.csv")
    top_rows = drops(read_voltages(top_file), supply, ground, top_file)
    tile_rows = drops(read_voltages(tile_file), supply, ground, tile_file)

    die, tiles = read_def(os.path.join(options.top, "layout", "final.def"), options.tile_cell)
    tile_die, _ = read_def(os.path.join(options.tile, "layout", "final.def"), options.tile_cell)
    if not tiles:
        raise CannotRun(f"the top's DEF places no {options.tile_cell}")

    # The top sees each tile through its abstract, and its voltage file gives
    # the tile one node. That node's drop is added whole to the worst drop of
    # the tile's own run.
    at_tile = {name: 0.0 for name in tiles}
    seen = set()
    own = []
    for instance, x, y, drop in top_rows:
        if instance in at_tile:
            at_tile[instance] = max(at_tile[instance], drop)
            seen.add(instance)
        else:
            own.append((instance, x, y, drop))
    missing = sorted(set(tiles) - seen)
    if missing:
        raise CannotRun(f"{top_file} has no voltage at {', '.join(missing)}")
    if not own:
        raise CannotRun(f"{top_file} has no voltage at the top's own cells")

    tile_worst = max(tile_rows, key=lambda row: row[3])
    top_worst = max(own, key=lambda row: row[3])
    points = [(x, y, drop) for _, x, y, drop in own]
    size = (tile_die[2] - tile_die[0], tile_die[3] - tile_die[1])
    for name, origin in tiles.items():
        for _, u, v, drop in tile_rows:
            x, y = place_point(u - tile_die[0], v - tile_die[1], origin, size)
            points.append((x, y, drop + at_tile[name]))

    worst_tile = max(at_tile, key=at_tile.get)
    return {
        "net": net,
        "die": die,
        "tiles": tiles,
        "size": size,
        "points": points,
        "top": top_worst,
        "tile": tile_worst,
        "at_tile": at_tile,
        "worst_tile": worst_tile,
        "worst": max(top_worst[3], at_tile[worst_tile] + tile_worst[3]),
    }


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
def draw(result, options, supply, path):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    try:
        from layout_picture import Picture, heat_colour
        import klayout.db
        import klayout.lay
    except ImportError as error:
        raise CannotRun(f"the map needs KLayout's Python module ($PYTHON_EXE): {error}")

    limit = options.limit_pct / 100 * supply
    left, bottom, right, top = result["die"]
    columns = max(1, int(math.ceil((right - left) / options.bin)))
    rows = max(1, int(math.ceil((top - bottom) / options.bin)))
    worst = {}
    for x, y, drop in result["points"]:
        key = (min(columns - 1, max(0, int((x - left) / options.bin))),
               min(rows - 1, max(0, int((y - bottom) / options.bin))))
        worst[key] = max(worst.get(key, 0.0), options.scale * drop)

    picture = Picture(result["die"], 3)
    layers = [picture.layer(heat_colour(level / (LEVELS - 1))) for level in range(LEVELS)]
    over = picture.layer(OVER_LIMIT_COLOUR)
    for (column, row), drop in worst.items():
        layer = over if drop > limit else layers[min(LEVELS - 1, int(drop / limit * (LEVELS - 1) + 0.5))]
        x0, y0 = left + column * options.bin, bottom + row * options.bin
        picture.box(layer, [x0, y0, min(right, x0 + options.bin), min(top, y0 + options.bin)])

    outline = picture.layer(0x000000, fill=False)
    labels = picture.layer(0x000000, fill=False)
    picture.box(outline, result["die"])
    width, height = result["size"]
    for name, (x, y, orientation) in sorted(result["tiles"].items()):
        flipped = orientation in ("E", "W", "FE", "FW")
        corner = (x + (height if flipped else width), y + (width if flipped else height))
        picture.box(outline, [x, y, *corner])
        picture.text(labels, name, (x + corner[0]) / 2, (y + corner[1]) / 2, centred=True)

    entries = []
    for share in (0.0, 0.25, 0.5, 0.75, 1.0):
        entries.append((f"{share * options.limit_pct:.2f}% ({share * limit * 1e3:.1f} mV)", heat_colour(share)))
    entries.append((f"over {options.limit_pct:g}%", OVER_LIMIT_COLOUR))
    worst_pct = 100 * options.scale * result["worst"] / supply
    entries.append((f"{result['net']} at {options.scale:g}x, worst {worst_pct:.2f}%", NOTE_COLOUR))
    picture.legend(entries)
    picture.save(path, options.width)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/noc_fabric", help="the top's sign-off output")
    parser.add_argument("--tile", default="build/signoff/router_tile", help="the tile's sign-off output")
    parser.add_argument("--tile-cell", default="router_tile")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="*", default=["VSS"], help="nets held at 0 V")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the full-load workload's")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="drop limit, in percent of the supply")
    parser.add_argument("--supply", type=float, help="supply in volts; default the platform's typical corner")
    parser.add_argument("--platform-config",
                        default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "config.mk"))
    parser.add_argument("--bin", type=float, default=2.0, help="map bin in um")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--out", default="build/ir_map")
    options = parser.parse_args()

    try:
        # Sign-off's ir check runs at the typical corner, whose supply the
        # platform states as TC_VOLTAGE
        supply = options.supply if options.supply else platform_supply(options.platform_config)
        results = [analyse(net, options, supply) for net in options.nets]
        os.makedirs(options.out, exist_ok=True)
        for result in results:
            draw(result, options, supply, os.path.join(options.out, f"{result['net']}.png"))
    except CannotRun as error:
        print(f"IR_MAP cannot run: {error}")
        return 2

    limit = options.limit_pct / 100 * supply
    lines = [f"Supply {supply:g} V, power {options.scale:g} times full load, limit {options.limit_pct:g}% ({limit * 1e3:.1f} mV)", ""]
    lines.append(f"{'net':<5} {'part':<28} {'full load mV':>12} {f'{options.scale:g}x mV':>9} {'% supply':>9}  worst point")
    for result in results:
        top_name, top_x, top_y, top_drop = result["top"]
        tile_name, tile_x, tile_y, tile_drop = result["tile"]
        at_tile = result["at_tile"][result["worst_tile"]]
        parts = [("top's own cells", top_drop, f"{top_name} ({top_x:.1f}, {top_y:.1f})"),
                 (f"top at {result['worst_tile']}", at_tile, ""),
                 ("tile's own run", tile_drop, f"{tile_name} ({tile_x:.1f}, {tile_y:.1f}) in the tile"),
                 ("worst in a tile", at_tile + tile_drop, result["worst_tile"]),
                 ("worst", result["worst"], "")]
        for label, drop, where in parts:
            scaled = options.scale * drop
            lines.append(f"{result['net']:<5} {label:<28} {drop * 1e3:12.2f} {scaled * 1e3:9.2f} {100 * scaled / supply:9.2f}  {where}")
        lines.append("")

    passed = all(options.scale * result["worst"] <= limit for result in results)
    summary = "IR_MAP " + " ".join(f"{result['net']} {100 * options.scale * result['worst'] / supply:.2f}%" for result in results)
    summary += f" limit {options.limit_pct:g}% {'PASS' if passed else 'FAIL'}"
    lines.append(summary)
    with open(os.path.join(options.out, "ir_map.rpt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
