#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed floorplan against the flow's floorplan rules
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
PLATFORM_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
TILE_LEF = os.path.join(ROOT, "build", "router_tile", "views", "router_tile.lef")

# Routing and supply layers of each level
TOP_LAYER = {"router_tile": "M6", "noc_fabric": "M7"}
SUPPLY_PIN_LAYER = {"router_tile": "M6"}
CHAINS = {"router_tile": 4, "noc_fabric": 36}
OWN_CHAINS = {"router_tile": 4, "noc_fabric": 4}
MAX_CHANNEL = 10.0
PLACED = ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER")
EDGE_TOLERANCE = 0.5
PAIR_TOLERANCE = 1.0


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(block):
    """Exported variables of the block's config.mk, as written (no make expansion)."""
    settings = {}
    path = os.path.join(ROOT, "flow", block, "config.mk")
    with open(path) as config:
        text = config.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_design(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise ValueError(f"{path} is missing or unreadable")
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        database = odb.read_db(database, path)
    elif path.endswith(".def"):
        for lef in PLATFORM_LEFS:
            odb.read_lef(database, os.path.join(PLATFORM, lef))
        if os.path.exists(TILE_LEF):
            odb.read_lef(database, TILE_LEF)
        odb.read_def(database.getTech(), path)
    else:
        raise ValueError("expected a .odb or .def file")
    if database is None or database.getChip() is None:
        raise ValueError("no design in the file")
    return database.getChip().getBlock()


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
class Floorplan:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.die = [self.um(die.xMin()), self.um(die.yMin()), self.um(die.xMax()), self.um(die.yMax())]
        core = block.getCoreArea()
        self.core = [self.um(core.xMin()), self.um(core.yMin()), self.um(core.xMax()), self.um(core.yMax())]
        self.pins = {}
        for term in block.getBTerms():
            if term.getSigType() in ("POWER", "GROUND"):
                continue
            box = term.getBBox()
            layers = set()
            for pin in term.getBPins():
                for shape in pin.getBoxes():
                    layers.add(shape.getTechLayer().getName())
            self.pins[term.getName()] = {
                "x": self.um(box.xCenter()),
                "y": self.um(box.yCenter()),
                "edge": self.edge(box),
                "layers": layers,
                "placed": term.getFirstPinPlacementStatus() in PLACED,
            }

    def um(self, value):
        return value / self.dbu

    def edge(self, box):
        left, bottom, right, top = self.die
        distances = {
            "west": abs(self.um(box.xMin()) - left),
            "east": abs(self.um(box.xMax()) - right),
            "south": abs(self.um(box.yMin()) - bottom),
            "north": abs(self.um(box.yMax()) - top),
        }
        side = min(distances, key=distances.get)
        return side if distances[side] <= EDGE_TOLERANCE else None


class Report:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, name, ok, detail):
        (self.passes if ok else self.failures).append(f"{name}: {detail}")


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def check_utilization(plan, settings, report):
    cell_area = 0.0
    macro_area = 0.0
    for instance in plan.block.getInsts():
        master = instance.getMaster()
        area = plan.um(master.getWidth()) * plan.um(master.getHeight())
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    left, bottom, right, top = plan.core
    free = (right - left) * (top - bottom) - macro_area
    utilization = cell_area / free if free > 0 else float("inf")
    low, high = (float(value) for value in settings["UTILIZATION_RANGE"].split())
    report.check("utilization", low <= utilization <= high,
                 f"{100 * utilization:.1f}% of the free core area, range {100 * low:.0f} to {100 * high:.0f}%")


def tile_pin_edge(name):
    rules = [
        (r"^north_", "north"),
        (r"^east_", "east"),
        (r"^west_", "west"),
        (r"^(south|local)_", "south"),
        (r"^disp_in_", "west"),
        (r"^disp_out_", "east"),
        (r"^clk$", "north"),
    ]
    for pattern, edge in rules:
        if re.match(pattern, name):
            return edge
    return "south"


def check_tile_pins(plan, report):
    left, bottom, right, top = plan.die
    side_errors = [f"{name} on {pin['edge']}, wants {tile_pin_edge(name)}"
                   for name, pin in sorted(plan.pins.items()) if pin["edge"] != tile_pin_edge(name)]
    report.check("pin sides", not side_errors, "; ".join(side_errors[:8]) or f"{len(plan.pins)} pins")

    display_floor = bottom + 2.0 * (top - bottom) / 3
    display_errors = [name for name, pin in plan.pins.items()
                      if name.startswith("disp_") and pin["y"] < display_floor]
    report.check("display band", not display_errors,
                 f"{len(display_errors)} display pins below the northern third" if display_errors
                 else "display pins in the northern third")

    clock = plan.pins.get("clk")
    centred = clock is not None and abs(clock["x"] - (left + right) / 2) <= PAIR_TOLERANCE
    report.check("clock pin", centred,
                 f"clk at x = {clock['x']:.2f} um" if clock else "no clk pin")

    mirror_errors = []
    for name, pin in plan.pins.items():
        pairs = [
            (r"^east_out_(.+)$", "west_in_{}", "y"),
            (r"^east_in_(.+)$", "west_out_{}", "y"),
            (r"^disp_out_(.+)$", "disp_in_{}", "y"),
            (r"^north_out_(.+)$", "south_in_{}", "x"),
            (r"^north_in_(.+)$", "south_out_{}", "x"),
        ]
        for pattern, partner, axis in pairs:
            match = re.match(pattern, name)
            if not match:
                continue
            other = plan.pins.get(partner.format(match.group(1)))
            if other is None or abs(other[axis] - pin[axis]) > 1e-3:
                mirror_errors.append(f"{name} / {partner.format(match.group(1))}")
        match = re.match(r"^north_out_(.+)$", name)
        if match:
            other = plan.pins.get(f"north_in_{match.group(1)}")
            if other is None or abs(other["x"] - pin["x"]) > PAIR_TOLERANCE:
                mirror_errors.append(f"{name} / north_in_{match.group(1)} more than {PAIR_TOLERANCE} um apart")
    report.check("mirrored edges", not mirror_errors,
                 "; ".join(sorted(mirror_errors)[:8]) or "opposite edges match")


def fabric_pin_edge(name):
    match = re.match(r"^loc(\d+)_", name)
    if match:
        return "south" if int(match.group(1)) < 4 else "north"
    if re.match(r"^disp\d+_out_", name):
        return "east"
    return "west"


def tiles_of(plan):
    tiles = {}
    for instance in plan.block.getInsts():
        match = re.match(r"^u_tile_r(\d+)_c(\d+)$", instance.getName())
        if match and instance.getMaster().isBlock():
            box = instance.getBBox()
            tiles[(int(match.group(1)), int(match.group(2)))] = {
                "instance": instance,
                "box": [plan.um(box.xMin()), plan.um(box.yMin()), plan.um(box.xMax()), plan.um(box.yMax())],
                "orientation": instance.getOrient(),
                "placed": instance.getPlacementStatus() in PLACED,
            }
    return tiles


def check_fabric_pins(plan, tiles, report):
    side_errors = [f"{name} on {pin['edge']}, wants {fabric_pin_edge(name)}"
                   for name, pin in sorted(plan.pins.items()) if pin["edge"] != fabric_pin_edge(name)]
    report.check("pin sides", not side_errors, "; ".join(side_errors[:8]) or f"{len(plan.pins)} pins")

    beside_errors = []
    for name, pin in plan.pins.items():
        match = re.match(r"^loc(\d+)_", name)
        if not match:
            continue
        k = int(match.group(1))
        tile = tiles.get((k // 4, k % 4))
        if tile is None or not tile["box"][0] <= pin["x"] <= tile["box"][2]:
            beside_errors.append(name)
    report.check("local pins beside their tile", not beside_errors,
                 f"{len(beside_errors)} outside, e.g. {sorted(beside_errors)[:4]}" if beside_errors
                 else "every loc pin within its tile's span")


def check_tiles(plan, tiles, report):
    report.check("tile count", len(tiles) == 8, f"{len(tiles)} router tiles")
    orientation_errors = []
    for (row, column), tile in sorted(tiles.items()):
        wanted = "R0" if row == 0 else "MX"
        if tile["orientation"] != wanted or not tile["placed"]:
            orientation_errors.append(f"u_tile_r{row}_c{column} {tile['orientation']}, wants {wanted}")
    report.check("tile orientation", not orientation_errors,
                 "; ".join(orientation_errors) or "south row R0, north row MX")

    channels = []
    for row in (0, 1):
        for column in range(3):
            west, east = tiles.get((row, column)), tiles.get((row, column + 1))
            if west and east:
                channels.append((f"r{row} c{column}-c{column + 1}", east["box"][0] - west["box"][2]))
    for column in range(4):
        south, north = tiles.get((0, column)), tiles.get((1, column))
        if south and north:
            channels.append((f"c{column} r0-r1", north["box"][1] - south["box"][3]))
    wide = [f"{label} {width:.2f} um" for label, width in channels if not 0 <= width <= MAX_CHANNEL]
    widest = max((width for _, width in channels), default=0.0)
    report.check("channels", channels and not wide,
                 "; ".join(wide) or f"{len(channels)} channels, widest {widest:.2f} um")


def check_layers(plan, settings, block, report):
    top_layer = TOP_LAYER[block]
    report.check("routing layer setting", settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, wants {top_layer}")
    tech = plan.block.getTech()
    limit = tech.findLayer(top_layer).getRoutingLevel()
    high = sorted({layer for pin in plan.pins.values() for layer in pin["layers"]
                   if tech.findLayer(layer).getRoutingLevel() > limit})
    report.check("pin layers", not high, f"pins on {high}" if high else f"every signal pin at or below {top_layer}")

    if block in SUPPLY_PIN_LAYER:
        supply_layers = set()
        for term in plan.block.getBTerms():
            if term.getSigType() in ("POWER", "GROUND"):
                for pin in term.getBPins():
                    for shape in pin.getBoxes():
                        supply_layers.add(shape.getTechLayer().getName())
        wanted = {SUPPLY_PIN_LAYER[block]}
        report.check("supply pins", supply_layers == wanted,
                     f"on {sorted(supply_layers) or 'no layer'}, wants {sorted(wanted)}")


def check_pins_placed(plan, report):
    loose = sorted(name for name, pin in plan.pins.items() if not pin["placed"] or pin["edge"] is None)
    report.check("pins placed", not loose, f"{len(loose)} not on an edge, e.g. {loose[:4]}" if loose
                 else "every signal pin on the die edge")


def check_scan(plan, block, unstitched, report):
    scan_flops = [instance for instance in plan.block.getInsts()
                  if instance.getMaster().getName().startswith("SDF")]
    if not scan_flops:
        print("note: no scan flops yet, chain count not judged")
        return
    chains = 0
    for term in plan.block.getBTerms():
        if not re.match(r"^scan_in(\[\d+\])?$", term.getName()):
            continue
        if reaches_scan_input(term.getNet()):
            chains += 1
    # Before global placement only the chains through hardened blocks exist
    wanted = CHAINS[block] - (OWN_CHAINS[block] if unstitched else 0)
    report.check("scan chains", chains == wanted, f"{chains} chains, wants {wanted}")


def reaches_scan_input(net, depth=0):
    if net is None or depth > 8:
        return False
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        pin = iterm.getMTerm().getName()
        if master.getName().startswith("SDF") and pin == "SI":
            return True
        if master.isBlock() and pin.startswith("scan_in"):
            return True
        outputs = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()]
        if len(outputs) == 1 and reaches_scan_input(outputs[0].getNet(), depth + 1):
            return True
    return False


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", choices=sorted(TOP_LAYER), required=True)
    parser.add_argument("design", help="placed .odb, or .def with the platform's LEFs")
    parser.add_argument("--unstitched", action="store_true",
                        help="a floorplan, whose own chains are stitched only after global placement")
    arguments = parser.parse_args()

    settings = read_settings(arguments.block)
    key = "TILE_UTILIZATION_RANGE" if arguments.block == "router_tile" else "FABRIC_UTILIZATION_RANGE"
    settings["UTILIZATION_RANGE"] = settings[key]
    plan = Floorplan(read_design(arguments.design))
    report = Report()

    check_pins_placed(plan, report)
    check_utilization(plan, settings, report)
    check_layers(plan, settings, arguments.block, report)
    if arguments.block == "router_tile":
        check_tile_pins(plan, report)
    else:
        tiles = tiles_of(plan)
        check_tiles(plan, tiles, report)
        check_fabric_pins(plan, tiles, report)
    check_scan(plan, arguments.block, arguments.unstitched, report)

    for line in report.passes:
        print(f"pass  {line}")
    for line in report.failures:
        print(f"FAIL  {line}")
    verdict = "FAIL" if report.failures else "PASS"
    print(f"check_floorplan {arguments.block} {os.path.basename(arguments.design)}: {verdict}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    if odb is None:
        # odb lives inside OpenROAD: run again under its Python
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        try:
            sys.exit(subprocess.run(command).returncode)
        except OSError as error:
            print(f"check_floorplan: can't start OpenROAD: {error}", file=sys.stderr)
            sys.exit(2)
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_floorplan: can't check the design: {error}", file=sys.stderr)
        sys.exit(2)
