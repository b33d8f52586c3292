#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py  Shift simulation of every scan chain of a netlist
# ============================================================================

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VTS = ["LVT", "RVT", "SLVT"]
CLOCK_GATE_MODEL = "tests/models/ICGx1_ASAP7_75t_R.v"

# Bits shifted beyond the longest chain, all of which must come out
MARGIN_BITS = 128
HALF_PERIOD_NS = 5


class CheckError(Exception):
    """The simulation could not run."""


# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------
def require_tools(names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise CheckError(f"tool not found: {', '.join(missing)}")


def require_files(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"file not found: {', '.join(missing)}")


def run(command, log_path, timeout, cwd=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log_path}")


# ----------------------------------------------------------------------------
# Chain lengths from the stitcher's reports
# ----------------------------------------------------------------------------
def read_chain_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit() and fields[1].isdigit():
                lengths[int(fields[0])] = int(fields[1])
    if not lengths:
        raise CheckError(f"no chain in {path}")
    return lengths


# Chain 4k + i of the top is chain i of router k (interface specification,
# section 2.1), and no flip-flop of the top lies between a scan port and
# its tile pin.
def expected_lengths(own_report, tile_report, tile_count):
    lengths = read_chain_report(own_report)
    if tile_report:
        tile_lengths = read_chain_report(tile_report)
        per_tile = len(tile_lengths)
        for tile in range(tile_count):
            for chain, length in tile_lengths.items():
                lengths.setdefault(per_tile * tile + chain, length)
    return lengths


# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------
def write_netlists(paths, work, timeout):
    netlists = []
    for index, path in enumerate(paths):
        if not path.endswith(".odb"):
            netlists.append(os.path.abspath(path))
            continue
        netlist = os.path.join(work, f"netlist_{index}_{os.path.basename(path)[:-len('.odb')]}.v")
        script = netlist[:-len(".v")] + "_write.tcl"
        with open(script, "w") as handle:
            handle.write(f"read_db {os.path.abspath(path)}\n")
            handle.write(f"write_verilog {netlist}\n")
        run(["openroad", "-no_splash", "-exit", script], netlist[:-len(".v")] + "_write.log", timeout)
        netlists.append(netlist)
    return netlists


def read_netlists(paths, top):
    text = ""
    for path in paths:
        with open(path) as handle:
            text += handle.read() + "\n"
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if header is None:
        raise CheckError(f"module {top} not found in {', '.join(paths)}")
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", header.group(2), re.M):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports.append((direction, name, width))
    defined = set(re.findall(r"^module\s+(\S+)", text, re.M))
    used = set(re.findall(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(", text, re.M)) - {"module"}
    flops = {}
    for module, body in re.findall(r"^module\s+(\S+)(.*?)^endmodule", text, re.S | re.M):
        masters = re.findall(r"^\s*((?:SDFH|DFF)\w*)\s+\\?\S+\s*\(", body, re.M)
        flops[module] = {kind: sum(1 for master in masters if master.startswith(kind))
                         for kind in ("SDFH", "DFFHQN", "DFFHQx", "DFFASRHQN")}
    return ports, used - defined, flops


# Every scan flop of a level sits in one of its chains, and no plain flop
# with a scan twin is left. Flops with an asynchronous reset have no twin.
def check_flop_counts(flops, top, own_report, tile_report):
    problems = []
    levels = [(top, read_chain_report(own_report))]
    if tile_report:
        levels.append(("router_tile", read_chain_report(tile_report)))
    for module, chains in levels:
        counts = flops.get(module)
        if counts is None:
            raise CheckError(f"module {module} not found in the netlists")
        in_chains = sum(chains.values())
        print(f"{module}: {counts['SDFH']} scan flops, {in_chains} in chains, "
              f"{counts['DFFASRHQN']} with asynchronous reset unscanned")
        if counts["SDFH"] != in_chains:
            problems.append(f"{module} has {counts['SDFH']} scan flops, its chains hold {in_chains}")
        if counts["DFFHQN"] or counts["DFFHQx"]:
            problems.append(f"{module} keeps {counts['DFFHQN'] + counts['DFFHQx']} plain flops")
    return problems


def write_cell_models(cells, work, timeout):
    libraries = []
    for group in LIBERTY_GROUPS:
        for vt in VTS:
            found = glob.glob(os.path.join(LIBERTY_DIR, f"asap7sc7p5t_{group}_{vt}_SS_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {vt} Liberty in {LIBERTY_DIR}")
            libraries.append(sorted(found)[0])
    models = os.path.join(work, "cells.v")
    script = os.path.join(work, "cells.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -ignore_miss_func {library}\n")
        handle.write(f"write_verilog -noattr {models}\n")
    run(["yosys", "-q", script], os.path.join(work, "cells.log"), timeout)

    with open(models) as handle:
        modelled = set(re.findall(r"^module\s+(\S+)\(", handle.read(), re.M))
    extra = []
    missing = []
    for cell in sorted(cells - modelled):
        if re.match(r"^ICGx\d\w*_ASAP7_75t_\w+$", cell):
            # Every ICG size and flavour has the function of the project's model
            if cell != "ICGx1_ASAP7_75t_R":
                extra.append(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                             "  ICGx1_ASAP7_75t_R u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                             "endmodule\n")
        elif re.match(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$", cell):
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    with open(models, "a") as handle:
        handle.write("\n".join(extra))
    return models


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# Each chain gets its own random pattern on scan_in, one bit before every
# rising edge, and scan_out is sampled just after the edge. A chain of L
# inverting flops gives out[t] = in[t + 1 - L] ^ (L & 1).
def write_testbench(path, top, ports, chains, patterns, cycles):
    lines = ["module scan_shift_tb;", ""]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            # Scan enable high and every active-low reset released
            value = "'1" if name == "scan_en" or name.endswith("rst_n") else "'0"
            lines.append(f"  reg  {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name} ({name})" for _, name, _ in ports))
    lines.append("  );")
    lines.append("")
    lines.append(f"  always #{HALF_PERIOD_NS} clk = !clk;")
    lines.append("")
    for chain in chains:
        lines.append(f"  reg [{cycles - 1}:0] pattern_{chain} = {cycles}'h{patterns[chain]:x};")
        lines.append(f"  reg [{cycles - 1}:0] seen_{chain};")
    lines.append("  integer t;")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    for (t = 0; t < {cycles}; t = t + 1) begin")
    for chain in chains:
        lines.append(f"      scan_in[{chain}] = pattern_{chain}[t];")
    lines.append("      @(posedge clk);")
    lines.append("      #1;")
    for chain in chains:
        lines.append(f"      seen_{chain}[t] = scan_out[{chain}];")
    lines.append("    end")
    for chain in chains:
        lines.append(f"    $display(\"SHIFT chain {chain} %h\", seen_{chain});")
    lines.append("    $display(\"SHIFT DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# The delay and inversion at which the whole tail of the output repeats the
# input. Only one can fit a random pattern this long.
def measure(pattern, seen, cycles, margin):
    fits = []
    for delay in range(0, cycles - margin + 1):
        width = cycles - delay
        mask = (1 << width) - 1
        difference = ((seen >> delay) ^ pattern) & mask
        if difference in (0, mask):
            fits.append((delay + 1, int(difference != 0)))
    return fits


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain")
    parser.add_argument("--netlist", nargs="+", required=True,
                        help="Verilog netlists or databases, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the top's own chains")
    parser.add_argument("--tile-chains", help="chain report of the router tile, for the top level")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--work", help="output folder (default build/dft/shift/TOP)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    work = os.path.abspath(arguments.work or os.path.join("build", "dft", "shift", arguments.top))
    os.makedirs(work, exist_ok=True)
    started = time.time()

    tools = ["yosys", "verilator"] + (["openroad"] if any(path.endswith(".odb") for path in arguments.netlist) else [])
    require_tools(tools)
    reports = [arguments.chains] + ([arguments.tile_chains] if arguments.tile_chains else [])
    require_files(arguments.netlist + reports + [CLOCK_GATE_MODEL])

    lengths = expected_lengths(arguments.chains, arguments.tile_chains, arguments.tiles)
    netlists = write_netlists(arguments.netlist, work, arguments.timeout)
    ports, cells, flops = read_netlists(netlists, arguments.top)
    problems = check_flop_counts(flops, arguments.top, arguments.chains, arguments.tile_chains)
    widths = {name: width for _, name, width in ports}
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in widths:
            raise CheckError(f"{arguments.top} has no port {name}")
    chains = list(range(widths["scan_in"]))
    unknown = [chain for chain in chains if chain not in lengths]
    if unknown or widths["scan_out"] != widths["scan_in"]:
        raise CheckError(f"no expected length for chains {unknown}")

    models = write_cell_models(cells, work, arguments.timeout)

    cycles = max(lengths[chain] for chain in chains) + MARGIN_BITS
    generator = random.Random(arguments.seed)
    patterns = {chain: generator.getrandbits(cycles) for chain in chains}
    testbench = os.path.join(work, "scan_shift_tb.v")
    write_testbench(testbench, arguments.top, ports, chains, patterns, cycles)

    build_started = time.time()
    sources = [testbench] + netlists + [models, os.path.abspath(CLOCK_GATE_MODEL)]
    run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", "-CFLAGS", "-O1", "--Mdir", os.path.join(work, "obj"),
         "-o", "scan_shift"] + sources, os.path.join(work, "verilator.log"), arguments.timeout)
    run_started = time.time()
    log_path = os.path.join(work, "run.log")
    run([os.path.join(work, "obj", "scan_shift")], log_path, arguments.timeout)

    seen = {}
    with open(log_path) as log:
        text = log.read()
    for match in re.finditer(r"^SHIFT chain (\d+) ([0-9a-fA-FxXzZ]+)$", text, re.M):
        value = match.group(2)
        seen[int(match.group(1))] = None if re.search("[xXzZ]", value) else int(value, 16)
    if "SHIFT DONE" not in text or set(seen) != set(chains):
        raise CheckError(f"simulation ended without every chain's output, see {log_path}")

    failures = len(problems)
    for problem in problems:
        print(f"FAIL  {problem}")
    for chain in chains:
        expected = lengths[chain]
        fits = measure(patterns[chain], seen[chain], cycles, MARGIN_BITS) if seen[chain] is not None else []
        inverted = expected & 1
        if fits == [(expected, inverted)]:
            sense = "inverted" if inverted else "true"
            print(f"pass  chain {chain:2d}: {expected} flops, out {sense}")
            continue
        failures += 1
        found = ", ".join(f"{length} ({'inverted' if flip else 'true'})" for length, flip in fits) or "none"
        print(f"FAIL  chain {chain:2d}: wants {expected} flops ({'inverted' if inverted else 'true'}), "
              f"output fits {found}")

    verdict = "FAIL" if failures else "PASS"
    print(f"scan_shift_sim {arguments.top}: {len(chains)} chains, {cycles} shift cycles, build "
          f"{run_started - build_started:.0f} s, run {time.time() - run_started:.0f} s, "
          f"total {time.time() - started:.0f} s")
    print(f"scan_shift_sim {arguments.top}: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_shift_sim: can't run: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"scan_shift_sim: crashed: {error!r}", file=sys.stderr)
        sys.exit(2)
