#!/usr/bin/env python3
# ============================================================================
# reset_xcheck.py  Four-state reset check of the top-level outputs
# ============================================================================

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_GATE_MODEL = "tests/models/ICGx1_ASAP7_75t_R.v"

# Packages first, then the wrappers, the tile and the top
FABRIC_SOURCES = (
    ["rtl/lib/noc_pkg.sv", "rtl/tile/tile_pkg.sv"]
    + [f"rtl/lib/{name}.sv" for name in ("clock_gate", "reset_sync", "xy_route")]
    + [f"rtl/tile/{name}.sv" for name in (
        "credit_counter", "display_stage", "input_port", "lookahead_route", "output_port",
        "round_robin_arbiter", "router_tile", "sleep_controller", "switch_allocator", "vc_buffer")]
    + [f"rtl/fabric/{name}.sv" for name in (
        "activity_counters", "axi_slave", "display_input", "local_retime", "noc_fabric",
        "router_counters", "router_sideband")]
)

# Flit and display data are not reset (design specification, section 2.10),
# and AXI read data is only defined while rvalid is high.
DATA_OUTPUTS = ["loc*_out_flit", "disp*_out_data", "axi_rdata"]

HALF_PERIOD = 5


class CheckError(Exception):
    """The check could not run."""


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


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_path}")


# ----------------------------------------------------------------------------
# RTL to a Verilog netlist
# ----------------------------------------------------------------------------
# Icarus cannot elaborate the tile's variable-indexed struct selects, so the
# RTL is elaborated by read_slang and written back as behavioural Verilog.
# Processes and memories become plain flip-flops and multiplexers, without
# any optimization that could remove an unknown.
def elaborate(top, sources, work, timeout):
    netlist = os.path.join(work, f"{top}_rtl.v")
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -lib {CLOCK_GATE_MODEL}\n")
        handle.write(f"read_slang --ignore-assertions --keep-hierarchy --top {top} {' '.join(sources)}\n")
        handle.write(f"hierarchy -check -top {top}\n")
        handle.write("proc\n")
        handle.write("memory -nomap\n")
        handle.write("memory_map\n")
        handle.write("opt_clean\n")
        handle.write(f"write_verilog -noattr {netlist}\n")
    run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), script],
        os.path.join(work, "yosys.out"), timeout)
    return netlist


# Icarus takes a step from 0 to x on a gated clock as a rising edge and loads
# D, so a register behind a gate whose enable is still unknown would look
# initialised. Every flip-flop instead merges D with its old value, bit by
# bit, on an edge to x or z.
def pessimistic_edges(netlist, path):
    with open(netlist) as handle:
        lines = handle.read().split("\n")
    plain = re.compile(r"^  always @\(posedge (.+?)\)$")
    with_reset = re.compile(r"^  always @\(posedge (.+?), negedge (.+?)\)$")
    assignment = re.compile(r"^(    (?:else )?)(.+?) <= (.+);$")
    for index, line in enumerate(lines):
        if "always" not in line:
            continue
        match = with_reset.match(line) or plain.match(line)
        if match is None:
            raise CheckError(f"unexpected process in {netlist} line {index + 1}: {line.strip()}")
        clock = match.group(1)
        target = index + 1 if match.re is plain else index + 2
        statement = assignment.match(lines[target])
        if statement is None or (match.re is with_reset and not lines[target].startswith("    else ")):
            raise CheckError(f"unexpected flip-flop in {netlist} line {target + 1}: {lines[target].strip()}")
        prefix, left, right = statement.groups()
        lines[target] = f"{prefix}{left} <= ({clock}) ? ({right}) : {left};"
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        raise CheckError(f"module {top} not found in {netlist}")
    declarations = {}
    for match in re.finditer(r"^  (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\?\S+)\s*;",
                             module.group(2), re.M):
        direction, high, low, name = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        declarations.setdefault(name, (direction, name, width))
    ports = []
    for name in module.group(1).replace("\n", " ").split(","):
        name = name.strip()
        if name not in declarations:
            raise CheckError(f"port {name} of {top} has no declaration")
        ports.append(declarations[name])
    if not ports:
        raise CheckError(f"no ports found on {top}")
    return ports


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_testbench(path, top, ports, clock, resets, data_patterns, cycles):
    reset_cycles, settle_cycles, check_cycles = cycles
    controls = [(name, width) for direction, name, width in ports
                if direction == "output" and not is_data(name, data_patterns)]
    data = [(name, width) for direction, name, width in ports
            if direction == "output" and is_data(name, data_patterns)]
    lines = ["module reset_xcheck_tb;", ""]

    lines.append("  // Ports")
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  reg  {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    .{name} ({name})" for _, name, _ in ports))
    lines.append("  );")
    lines.append("")

    lines.append("  // Clock and cycle count after release")
    lines.append(f"  always #{HALF_PERIOD} {clock} = !{clock};")
    lines.append("  integer after_release = -1;")
    lines.append("  integer failures = 0;")
    lines.append("  integer unknown_at_start = 0;")
    lines.append(f"  always @(posedge {clock}) if (after_release >= 0) after_release <= after_release + 1;")
    lines.append("")

    lines.append("  // Last unknown cycle of each control output")
    for index, (name, _) in enumerate(controls):
        lines.append(f"  integer last_{index} = -1;")
        lines.append(f"  reg     failed_{index} = 0;")
    lines.append("")
    lines.append(f"  always @(negedge {clock}) if (after_release >= 0) begin")
    for index, (name, _) in enumerate(controls):
        lines.append(f"    if ((^{name}) === 1'bx) begin")
        lines.append(f"      last_{index} = after_release;")
        lines.append(f"      if (after_release >= {settle_cycles} && !failed_{index}) begin")
        lines.append(f"        failed_{index} = 1;")
        lines.append("        failures = failures + 1;")
        lines.append(f"        $display(\"XCHECK FAIL {name} unknown %b in cycle %0d after release\", "
                     f"{name}, after_release);")
        lines.append("      end")
        lines.append("    end")
    lines.append("  end")
    lines.append("")

    lines.append("  // Reset sequence")
    lines.append("  integer unknown_data;")
    lines.append("  initial begin")
    for name in resets:
        lines.append(f"    {name} = 1'b0;")
    lines.append("    #1;")
    for name, _ in controls:
        lines.append(f"    if ((^{name}) === 1'bx) unknown_at_start = unknown_at_start + 1;")
    lines.append(f"    repeat ({reset_cycles}) @(negedge {clock});")
    for name in resets:
        lines.append(f"    {name} = 1'b1;")
    lines.append("    after_release = 0;")
    lines.append(f"    repeat ({settle_cycles + check_cycles}) @(negedge {clock});")
    lines.append("    #1;")
    for index, (name, _) in enumerate(controls):
        lines.append(f"    $display(\"XCHECK last {name} %0d\", last_{index});")
    lines.append("    unknown_data = 0;")
    for name, width in data:
        for bit in range(width):
            select = f"{name}[{bit}]" if width > 1 else name
            lines.append(f"    if ({select} === 1'bx || {select} === 1'bz) unknown_data = unknown_data + 1;")
    lines.append(f"    $display(\"XCHECK start unknown control outputs %0d of {len(controls)}\", "
                 "unknown_at_start);")
    lines.append(f"    $display(\"XCHECK data bits unknown at the end %0d of {sum(w for _, w in data)}\", "
                 "unknown_data);")
    lines.append("    $display(\"XCHECK DONE failures %0d\", failures);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return controls, data


def is_data(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Outputs after reset from an all-unknown start")
    parser.add_argument("--top", default="noc_fabric")
    parser.add_argument("--sources", nargs="+", default=FABRIC_SOURCES)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--resets", nargs="+", default=["core_rst_n", "axi_rst_n"],
                        help="active-low reset inputs")
    parser.add_argument("--data", nargs="*", default=DATA_OUTPUTS, help="outputs exempt from the check")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--settle-cycles", type=int, default=16)
    parser.add_argument("--check-cycles", type=int, default=200)
    parser.add_argument("--work", help="output folder (default build/dft/xcheck/TOP)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    work = arguments.work or os.path.join("build", "dft", "xcheck", arguments.top)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    require_tools(["yosys", "iverilog", "vvp"])
    require_files(arguments.sources + [CLOCK_GATE_MODEL])

    elaborated = elaborate(arguments.top, arguments.sources, work, arguments.timeout)
    netlist = os.path.join(work, f"{arguments.top}_xedge.v")
    pessimistic_edges(elaborated, netlist)
    ports = read_ports(netlist, arguments.top)
    names = {name for _, name, _ in ports}
    for name in [arguments.clock] + arguments.resets:
        if name not in names:
            raise CheckError(f"{arguments.top} has no input {name}")
    if any(direction == "inout" for direction, _, _ in ports):
        raise CheckError(f"{arguments.top} has inout ports, which the check does not drive")

    testbench = os.path.join(work, "reset_xcheck_tb.v")
    cycles = (arguments.reset_cycles, arguments.settle_cycles, arguments.check_cycles)
    controls, data = write_testbench(testbench, arguments.top, ports, arguments.clock,
                                     arguments.resets, arguments.data, cycles)

    simulation = os.path.join(work, "reset_xcheck.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "reset_xcheck_tb",
         testbench, netlist, CLOCK_GATE_MODEL], os.path.join(work, "iverilog.log"), arguments.timeout)
    log_path = os.path.join(work, "vvp.log")
    run(["vvp", "-n", simulation], log_path, arguments.timeout)

    with open(log_path) as log:
        lines = [line.rstrip() for line in log if line.startswith("XCHECK")]
    done = [line for line in lines if line.startswith("XCHECK DONE")]
    if not done:
        raise CheckError(f"simulation ended without its summary, see {log_path}")
    failures = [line for line in lines if line.startswith("XCHECK FAIL")]
    start = next(line for line in lines if line.startswith("XCHECK start"))
    unknown_at_start = int(start.split()[5])

    last_unknown = {}
    for line in lines:
        if line.startswith("XCHECK last"):
            _, _, name, cycle = line.split()
            last_unknown[name] = int(cycle)
    settled = [cycle for cycle in last_unknown.values() if cycle < arguments.settle_cycles]

    print(f"reset_xcheck {arguments.top}: {len(controls)} control outputs, "
          f"{len(data)} data outputs exempt ({', '.join(name for name, _ in data) or 'none'})")
    print(f"reset {arguments.reset_cycles} cycles, outputs judged from cycle {arguments.settle_cycles} "
          f"to {arguments.settle_cycles + arguments.check_cycles} after release")
    for line in lines:
        if line.startswith(("XCHECK FAIL", "XCHECK start", "XCHECK data")):
            print(line[len("XCHECK "):])
    print(f"{len(settled)} control outputs known from cycle {max(settled, default=-1) + 1} after release, "
          f"{len(last_unknown) - len(settled)} unknown later")
    # A start without unknowns means the simulator initialised the registers,
    # and the check would prove nothing.
    if unknown_at_start == 0:
        failures.append("no control output was unknown at the start")
        print("FAIL no control output was unknown at the start")
    verdict = "FAIL" if failures else "PASS"
    print(f"reset_xcheck {arguments.top}: {verdict} ({time.time() - started:.0f} s, log {log_path})")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset_xcheck: can't run: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"reset_xcheck: crashed: {error!r}", file=sys.stderr)
        sys.exit(2)
