#!/usr/bin/env python3
# ============================================================================
# cell_shares.py  SLVT share and clock-gated flop share of a block
# ============================================================================

import argparse
import collections
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    odb = None

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
PLATFORM_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

MAX_SLVT_SHARE = 0.32
MIN_GATED_SHARE = 0.85
MAX_CLOCK_DEPTH = 256

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLOP_NAMES = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE_NAMES = re.compile(r"^ICG")
REPEATER_NAMES = re.compile(r"^(BUF|INV|CKINV|HB\d)")
TIE_HIGH_NAMES = re.compile(r"^TIEHI")

# Physical-only cells by LEF class, then by name for libraries that class them as CORE
LEFT_OUT_TYPES = {
    "CORE_WELLTAP": "taps",
    "CORE_SPACER": "fill and decap",
    "CORE_ENDCAP": "endcaps",
    "ENDCAP": "endcaps",
    "CORE_ANTENNACELL": "antenna cells",
}
LEFT_OUT_NAMES = [
    (re.compile(r"^TAPCELL"), "taps"),
    (re.compile(r"^(FILLER|DECAP)"), "fill and decap"),
]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
def read_block(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise InputError(f"{path} is missing or unreadable")
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        database = odb.read_db(database, path)
    elif path.endswith(".def"):
        for lef in PLATFORM_LEFS:
            odb.read_lef(database, os.path.join(PLATFORM, lef))
        if odb.read_def(database.getTech(), path) is None:
            raise InputError(f"{path}: DEF not read")
    else:
        raise InputError(f"{path}: expected a .odb or .def file")
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        raise InputError(f"{path}: no design in the file")
    return database.getChip().getBlock()


# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
def left_out_kind(master):
    if master.isBlock() or master.getType() in ("BLOCK", "BLOCK_BLACKBOX", "BLOCK_SOFT"):
        return "macros"
    if master.getType() in LEFT_OUT_TYPES:
        return LEFT_OUT_TYPES[master.getType()]
    if master.getType().startswith("PAD"):
        return "pads"
    for pattern, kind in LEFT_OUT_NAMES:
        if pattern.match(master.getName()):
            return kind
    return None


def vt_of(master):
    match = VT_SUFFIX.search(master.getName())
    if not match:
        raise InputError(f"master {master.getName()}: no threshold-voltage suffix (_R, _L or _SL)")
    return VT_NAMES[match.group(1)]


def is_flop(master):
    if GATE_NAMES.match(master.getName()):
        return False
    return bool(FLOP_NAMES.match(master.getName())) or master.isSequential()


def clock_term(instance):
    terms = [term for term in instance.getITerms() if term.getMTerm().getSigType() == "CLOCK"]
    if len(terms) != 1:
        raise InputError(f"{instance.getName()} ({instance.getMaster().getName()}): "
                         f"{len(terms)} clock pins, expected one")
    return terms[0]


def single_input(instance):
    inputs = [term for term in instance.getITerms()
              if term.getMTerm().getSigType() in ("SIGNAL", "CLOCK") and term.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------
class ClockTracer:
    """Source of each clock net, followed back through buffers and inverters."""

    def __init__(self):
        self.sources = {}

    def driver(self, net):
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        ports = [term for term in net.getBTerms() if term.getIoType() in ("INPUT", "INOUT")]
        if len(drivers) + len(ports) != 1:
            return None, f"{len(drivers) + len(ports)} drivers"
        if ports:
            return None, f"port {ports[0].getName()}"
        return drivers[0], None

    def source(self, net):
        path = []
        origin = None
        while origin is None:
            if net is None:
                origin = "unconnected"
                break
            if net.getId() in self.sources:
                origin = self.sources[net.getId()]
                break
            path.append(net.getId())
            if len(path) > MAX_CLOCK_DEPTH:
                raise InputError(f"clock net {net.getName()}: more than {MAX_CLOCK_DEPTH} repeaters deep")
            term, reason = self.driver(net)
            if term is None:
                origin = reason
                break
            instance = term.getInst()
            master = instance.getMaster().getName()
            if GATE_NAMES.match(master) and term.getMTerm().getName() == "GCLK":
                origin = "gate" if not self.tied_open(instance) else f"gate with its enable tied high ({master})"
                break
            repeater_input = single_input(instance) if REPEATER_NAMES.match(master) else None
            if repeater_input is None:
                origin = f"cell {master}"
                break
            net = repeater_input.getNet()
        for net_id in path:
            self.sources[net_id] = origin
        return origin

    def tied_open(self, gate):
        enable = gate.findITerm("ENA")
        net = enable.getNet() if enable is not None else None
        if net is None:
            return True
        term, _ = self.driver(net)
        return term is not None and bool(TIE_HIGH_NAMES.match(term.getInst().getMaster().getName()))


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
class Counts:
    def __init__(self, name):
        self.name = name
        self.vt = collections.Counter()
        self.left_out = collections.Counter()
        self.macros = collections.Counter()
        self.flops = 0
        self.gated = 0
        self.gates = 0
        self.origins = collections.Counter()

    @property
    def cells(self):
        return sum(self.vt.values())

    def add(self, other, copies):
        for vt, number in other.vt.items():
            self.vt[vt] += copies * number
        self.flops += copies * other.flops
        self.gated += copies * other.gated
        self.gates += copies * other.gates


def count_block(block):
    counts = Counts(block.getName())
    tracer = ClockTracer()
    for instance in block.getInsts():
        master = instance.getMaster()
        kind = left_out_kind(master)
        if kind == "macros":
            counts.macros[master.getName()] += 1
            counts.left_out[kind] += 1
            continue
        if kind is not None:
            counts.left_out[kind] += 1
            continue
        counts.vt[vt_of(master)] += 1
        if GATE_NAMES.match(master.getName()):
            counts.gates += 1
        elif is_flop(master):
            counts.flops += 1
            origin = tracer.source(clock_term(instance).getNet())
            if origin == "gate":
                counts.gated += 1
            else:
                counts.origins[origin] += 1
    if counts.cells == 0:
        raise InputError(f"{block.getName()}: no standard cells")
    return counts


def share(part, whole):
    return part / whole if whole else float("nan")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def describe(counts, label):
    mix = ", ".join(f"{counts.vt[vt]} {vt}" for vt in ("RVT", "LVT", "SLVT"))
    print(f"{label}: {counts.cells} standard cells ({mix}), {counts.flops} flops, {counts.gates} clock gates")


def judge(label, results):
    if results.flops == 0:
        raise InputError(f"{label}: no flops")
    slvt = share(results.vt["SLVT"], results.cells)
    gated = share(results.gated, results.flops)
    return [
        (slvt <= MAX_SLVT_SHARE,
         f"SLVT share, {label}: {100 * slvt:.1f}% "
         f"({results.vt['SLVT']} of {results.cells}), limit {100 * MAX_SLVT_SHARE:.0f}%"),
        (gated >= MIN_GATED_SHARE,
         f"gated flops, {label}: {100 * gated:.1f}% "
         f"({results.gated} of {results.flops}), limit {100 * MIN_GATED_SHARE:.0f}%"),
    ]


def main():
    parser = argparse.ArgumentParser(description="SLVT share and clock-gated flop share of a block")
    parser.add_argument("design", help="block database (.odb), or .def with the platform's LEFs")
    parser.add_argument("--macro", action="append", default=[], metavar="DATABASE",
                        help="database of a hardened block placed in the design")
    arguments = parser.parse_args()

    own = count_block(read_block(arguments.design))
    left_out = ", ".join(f"{number} {kind}" for kind, number in sorted(own.left_out.items())) or "nothing"
    print(f"{own.name}: left out {left_out}")
    describe(own, f"{own.name}, own cells")
    for origin, number in own.origins.most_common(6):
        print(f"{own.name}: {number} flops clocked from {origin}")

    checks = []
    if not own.macros:
        if arguments.macro:
            raise InputError(f"{own.name} holds no hardened block, so --macro has nothing to stand for")
        checks += judge(own.name, own)
    else:
        blocks = {}
        for path in arguments.macro:
            counts = count_block(read_block(path))
            if counts.macros:
                raise InputError(f"{path}: {counts.name} holds macros of its own")
            blocks[counts.name] = counts
        missing = sorted(set(own.macros) - set(blocks))
        if missing:
            raise InputError(f"no database for the hardened blocks {missing} (give --macro)")

        combined = Counts(f"{own.name} with its blocks")
        combined.add(own, 1)
        for name, copies in sorted(own.macros.items()):
            describe(blocks[name], f"{name}, one copy")
            print(f"{own.name}: {copies} copies of {name} counted")
            combined.add(blocks[name], copies)

        # The top's own flops are reported, and the combined figure is judged
        own_gated = share(own.gated, own.flops)
        print(f"{own.name}: own flops behind clock gates {100 * own_gated:.1f}% ({own.gated} of {own.flops})")
        checks.append((share(own.vt["SLVT"], own.cells) <= MAX_SLVT_SHARE,
                       f"SLVT share, {own.name} own cells: {100 * share(own.vt['SLVT'], own.cells):.1f}% "
                       f"({own.vt['SLVT']} of {own.cells}), limit {100 * MAX_SLVT_SHARE:.0f}%"))
        checks += judge(combined.name, combined)

    for ok, text in checks:
        print(f"{'pass' if ok else 'FAIL'}  {text}")
    verdict = "PASS" if all(ok for ok, _ in checks) else "FAIL"
    print(f"cell_shares {own.name} {os.path.basename(arguments.design)}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    if odb is None:
        # odb lives inside OpenROAD: run again under its Python, on one thread
        command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "1",
                   os.path.abspath(__file__)] + sys.argv[1:]
        try:
            sys.exit(subprocess.run(command).returncode)
        except OSError as error:
            print(f"cell_shares: can't start OpenROAD: {error}", file=sys.stderr)
            sys.exit(2)
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except InputError as error:
        print(f"cell_shares: ERROR {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"cell_shares: ERROR can't count the design: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
