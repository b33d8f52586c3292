#!/usr/bin/env python3
# ============================================================================
# instance_power.py  Top-level power with each tile replayed on its own
# ============================================================================

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time

from power_ratios import FULL_LOAD, MAX_RATIO, WORKLOADS
from scan_shift_sim import CheckError, read_netlists, require_files, require_tools, run, write_cell_models, \
    write_netlists

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CLOCK_GATE_MODEL = "tests/models/ICGx1_ASAP7_75t_R.v"
TILE = "router_tile"
TILE_NETLIST = "build/router_tile/results/asap7/router_tile/base/6_final.v"
TOP_ODB = "build/noc_fabric/results/asap7/noc_fabric/base/6_final.odb"

# Tile pins as the tile's sign-off drives and loads them
PORT_DRIVER = "BUFx4_ASAP7_75t_R"
PORT_LOAD_FF = 4.0

# Share of the pins that the replay must annotate, as sign-off asks
MIN_ANNOTATED = 0.95

VERILATOR = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
COLUMNS = ["instance", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "from_ns", "to_ns",
           "netlist", "netlist_sha256"]


def say(text):
    print(f"[{time.strftime('%H:%M:%S')}] {text}", flush=True)


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def in_parallel(function, items, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(function, items))


def read_text(path):
    with open(path) as handle:
        return handle.read()


def tile_instances(design):
    text = "".join(read_text(path) for path in design["files"])
    names = re.findall(rf"^\s*{TILE}\s+(u_\w+)\s*\(", text, re.M)
    if not names:
        raise CheckError(f"no instance of {TILE} in the RTL of {design['top']}")
    return sorted(names)


def pin_names(ports, direction):
    return ", ".join(name for kind, name, _ in ports if kind == direction and name != "clk")


def declare(ports, input_kind, output_kind, separator):
    lines = []
    for kind, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {input_kind if kind == 'input' else output_kind} {vector}{name}")
    return separator.join(lines)


# ----------------------------------------------------------------------------
# Fabric bench with a probe in every tile
# ----------------------------------------------------------------------------
# The probe writes the pins at each falling edge, where every pin driven
# from the core clock has settled.
PROBE = """\
module power_probe (
{ports}
);

  integer inputs_file;
  integer outputs_file;
  string folder;

  initial begin
    if (!$value$plusargs("probe_dir=%s", folder)) folder = ".";
    inputs_file = $fopen($sformatf("%s/%m.in.hex", folder), "w");
    outputs_file = $fopen($sformatf("%s/%m.out.hex", folder), "w");
  end

  always @(negedge clk) begin
    $fwrite(inputs_file, "%h\\n", {{{inputs}}});
    $fwrite(outputs_file, "%h\\n", {{{outputs}}});
  end

  final begin
    $fclose(inputs_file);
    $fclose(outputs_file);
  end

endmodule

bind {tile} power_probe u_power_probe (.*);
"""


def build_bench(design, ports, work, jobs, timeout):
    folder = os.path.join(work, "bench")
    os.makedirs(folder, exist_ok=True)
    probe = os.path.join(folder, "power_probe.sv")
    with open(probe, "w") as handle:
        handle.write(PROBE.format(ports=declare(ports, "input", "input", ",\n"), tile=TILE,
                                  inputs=pin_names(ports, "input"), outputs=pin_names(ports, "output")))
    bench = design["bench"]
    sources = [os.path.join(ROOT, path) for path in design["files"] + bench["files"] + [CLOCK_GATE_MODEL]]
    run(VERILATOR + ["--timescale", bench.get("timescale", "1ns/1ps"), "-j", str(jobs), "--top-module", bench["top"],
                     "--Mdir", os.path.join(folder, "obj"), "-o", "bench"] + sources + [probe],
        os.path.join(folder, "verilator.log"), timeout, cwd=ROOT)
    return os.path.join(folder, "obj", "bench")


def record(program, name, period_ns, instances, work, timeout):
    workload = WORKLOADS[name]
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    log_path = os.path.join(folder, "bench.log")
    run([program, f"+{workload['workload']}", f"+probe_dir={folder}", f"+period_ns={period_ns}"],
        log_path, timeout, cwd=ROOT)
    text = read_text(log_path)
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if "BENCH FAIL" in text or lines[-1:] != ["BENCH PASS"]:
        raise CheckError(f"the bench run {workload['workload']} did not pass, see {log_path}")
    figures = dict(re.findall(r"^FIGURE (\w+) ([-+0-9.eE]+)\s*$", text, re.M))
    for key in ("from_ns", "to_ns"):
        if workload[key] not in figures:
            raise CheckError(f"the bench run {workload['workload']} printed no FIGURE {workload[key]}")
    window = {"from_ns": float(figures[workload["from_ns"]]), "to_ns": float(figures[workload["to_ns"]]),
              "cycles": {}}
    if not 0 < window["from_ns"] < window["to_ns"]:
        raise CheckError(f"{name}: empty window, {window['from_ns']} to {window['to_ns']} ns")

    for instance in instances:
        stem = os.path.join(folder, instance)
        for kind in ("in", "out"):
            written = glob.glob(os.path.join(folder, f"*.{instance}.u_power_probe.{kind}.hex"))
            if len(written) != 1:
                raise CheckError(f"{name}: the probe in {instance} wrote no {kind}.hex, see {log_path}")
            os.replace(written[0], f"{stem}.{kind}.hex")
        with open(f"{stem}.in.hex") as handle:
            window["cycles"][instance] = sum(1 for _ in handle)
        if window["cycles"][instance] * period_ns < window["to_ns"]:
            raise CheckError(f"{name}: {instance} recorded {window['cycles'][instance]} cycles, short of the window")
    return window


# ----------------------------------------------------------------------------
# Replay on the tile's netlist
# ----------------------------------------------------------------------------
# Each recorded line goes in at the rising edge before it, after the flops
# have sampled, so that inputs and flops change together as in the fabric:
# inputs changed at the falling edge would toggle the logic between them
# twice. Outputs are compared at the falling edge, the scan outputs aside,
# since the RTL has no chains. A change at the window's end gives the VCD
# its last time stamp, which read_vcd takes for the end of the window.
REPLAY = """\
`timescale 1ns/1ps

module power_replay;

{declarations};

  reg [{input_bits}-1:0] stimulus [0:{depth}-1];
  reg [{output_bits}-1:0] expected [0:{depth}-1];
  reg window_end = 1'b0;
  integer cycles;
  integer k;
  integer mismatches = 0;
  real from_ns;
  real to_ns;
  string inputs_file;
  string outputs_file;
  string vcd_file;

  {tile} dut (
{connections}
  );

  // Clock phases as the bench makes them
  initial begin
    clk = 1'b0;
    forever begin
      #{low_ns:.3f};
      clk = 1'b1;
      #{high_ns:.3f};
      clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("inputs=%s", inputs_file) || !$value$plusargs("outputs=%s", outputs_file)
        || !$value$plusargs("vcd=%s", vcd_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)) begin
      $display("REPLAY ERROR: missing plusargs");
      $finish;
    end
    $readmemh(inputs_file, stimulus);
    $readmemh(outputs_file, expected);
    {{{inputs}}} = '0;

    fork
      begin
        #(from_ns);
        $dumpfile(vcd_file);
        $dumpvars(0, dut);
        #(to_ns - from_ns);
        window_end = 1'b1;
        #0.001;
        $display("REPLAY DONE %0d mismatching cycles", mismatches);
        $finish;
      end
    join_none

    for (k = 0; k < cycles; k = k + 1) begin
      @(posedge clk);
      {{{inputs}}} <= stimulus[k];
      @(negedge clk);
      if ($realtime > from_ns && {{{compared}}} != (expected[k] & {{{mask}}})) begin
        if (mismatches < 5) begin
          $display("REPLAY MISMATCH cycle %0d at %0.3f ns: %h, expected %h", k, $realtime, {{{compared}}},
                   expected[k] & {{{mask}}});
        end
        mismatches = mismatches + 1;
      end
    end
  end

endmodule
"""


def build_replay(netlist, ports, cells, depth, period_ns, work, jobs, timeout):
    folder = os.path.join(work, "replay")
    os.makedirs(folder, exist_ok=True)
    width = {name: size for _, name, size in ports}
    outputs = pin_names(ports, "output").split(", ")
    high_ns = int(period_ns * 500) / 1000
    testbench = os.path.join(folder, "power_replay.v")
    with open(testbench, "w") as handle:
        handle.write(REPLAY.format(
            declarations=declare(ports, "reg", "wire", ";\n"), tile=TILE, depth=depth,
            connections=",\n".join(f"    .{name} ({name})" for _, name, _ in ports),
            input_bits=sum(width[name] for name in pin_names(ports, "input").split(", ")),
            output_bits=sum(width[name] for name in outputs), inputs=pin_names(ports, "input"),
            compared=", ".join(f"{width[name]}'d0" if name.startswith("scan_") else name for name in outputs),
            mask=", ".join(f"{width[name]}'d0" if name.startswith("scan_") else f"{{{width[name]}{{1'b1}}}}"
                           for name in outputs),
            low_ns=period_ns - high_ns, high_ns=high_ns))
    models = write_cell_models(cells, folder, timeout)

    # Nets and cells named with a leading underscore are traced too. The
    # trace's set-up code runs once, so it is split and left unoptimized:
    # whole, it takes gcc over half an hour.
    run(VERILATOR + ["--trace", "--trace-underscore", "--trace-depth", "3", "--output-split-ctrace", "2000",
                     "--output-split-cfuncs", "2000", "-j", str(jobs), "--top-module", "power_replay",
                     "--Mdir", os.path.join(folder, "obj"), "-o", "replay",
                     testbench, netlist, models, os.path.join(ROOT, CLOCK_GATE_MODEL)],
        os.path.join(folder, "verilator.log"), timeout)
    return os.path.join(folder, "obj", "replay")


def replay(program, name, instance, window, work, timeout):
    stem = os.path.join(work, name, instance)
    run([program, f"+inputs={stem}.in.hex", f"+outputs={stem}.out.hex", f"+vcd={stem}.vcd",
         f"+cycles={window['cycles'][instance]}", f"+from_ns={window['from_ns']}", f"+to_ns={window['to_ns']}"],
        f"{stem}.replay.log", timeout)
    done = re.search(r"^REPLAY DONE (\d+) mismatching cycles", read_text(f"{stem}.replay.log"), re.M)
    if done is None:
        raise CheckError(f"{name} {instance}: the replay did not finish, see {stem}.replay.log")
    if int(done.group(1)):
        raise CheckError(f"{name} {instance}: the netlist's outputs differ from the RTL's in {done.group(1)} "
                         f"cycles of the window, see {stem}.replay.log")
    return f"{stem}.vcd"


# ----------------------------------------------------------------------------
# Power of one instance
# ----------------------------------------------------------------------------
# read_vcd wants a clock. A virtual one leaves every pin, those of the clock
# tree too, with the replay's activity.
POWER = """\
foreach library {{{libraries}}} {{ read_liberty $library }}
read_verilog {netlist}
link_design {tile}
{parasitics}
set_cmd_units -time ns -capacitance pF
set_driving_cell -lib_cell {driver} -pin Y [all_inputs]
set_load {load_pf} [all_outputs]
create_clock -name replay_clk -period {period_ns}
read_vcd -scope power_replay/dut {vcd}

set pins 0
set annotated 0
foreach inst [get_cells *] {{
    foreach pin [get_pins -quiet -of_objects $inst] {{
        if {{[$pin is_pwr_gnd] || [$pin net] eq "NULL"}} continue
        if {{[$inst liberty_cell] eq "NULL"}} {{
            puts "NO LIBERTY [get_property $inst ref_name]"
            continue
        }}
        incr pins
        if {{[lindex [get_property $pin activity] 2] eq "vcd"}} {{ incr annotated }}
    }}
}}
puts "PINS $pins $annotated"
report_power -digits 6
"""


def tile_power(name, instance, vcd, setup, work, timeout):
    stem = os.path.join(work, name, instance)
    with open(f"{stem}.power.tcl", "w") as handle:
        handle.write(POWER.format(vcd=vcd, **setup))
    log_path = f"{stem}.power.log"
    run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", f"{stem}.power.tcl"], log_path, timeout)
    text = read_text(log_path)
    lost = re.search(r"\.spef line \d+, (.* not found)", text)
    if lost:
        raise CheckError(f"the parasitics do not fit the netlist ({lost.group(1)}), see {log_path}")
    unknown = sorted(set(re.findall(r"^NO LIBERTY (\S+)$", text, re.M)))
    if unknown:
        raise CheckError(f"no typical Liberty for {', '.join(unknown)}, see {log_path}")
    counts = re.search(r"^PINS (\d+) (\d+)$", text, re.M)
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+100\.0%$", text, re.M)
    if counts is None or total is None:
        raise CheckError(f"{name} {instance}: no pin count or total power in {log_path}")
    pins, annotated = int(counts.group(1)), int(counts.group(2))
    if annotated < MIN_ANNOTATED * pins or pins == 0:
        raise CheckError(f"{name} {instance}: the replay annotates {annotated} of {pins} pins, "
                         f"under {MIN_ANNOTATED:.0%}, see {log_path}")
    os.remove(vcd)
    internal, switching, leakage, power = (float(value) * 1e3 for value in total.groups())
    return {"instance": instance, "internal_mw": internal, "switching_mw": switching, "leakage_mw": leakage,
            "total_mw": power, "annotated": annotated / pins}


def typical_libraries(work):
    result = subprocess.run(["make", "-s", "-C", FLOW_HOME, f"DESIGN_CONFIG={ROOT}/flow/{TILE}/config.mk",
                             f"WORK_HOME={os.path.join(work, 'orfs')}", "print-TC_NLDM_LIB_FILES"],
                            capture_output=True, text=True)
    found = re.search(r"^TC_NLDM_LIB_FILES: (.*)$", result.stdout, re.M)
    if result.returncode != 0 or found is None or not found.group(1).split():
        raise CheckError("the flow names no typical-corner Liberty (TC_NLDM_LIB_FILES)")
    require_files(found.group(1).split())
    return found.group(1).split()


# ----------------------------------------------------------------------------
# Tables of the tile instances
# ----------------------------------------------------------------------------
def read_table(path):
    if not os.path.isfile(path):
        return {}
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if rows[:1] != [COLUMNS]:
        raise CheckError(f"{path}: the header is not {' '.join(COLUMNS)}")
    table = {}
    for number, row in enumerate(rows[1:], 2):
        entry = dict(zip(COLUMNS, row))
        try:
            if len(row) != len(COLUMNS):
                raise ValueError
            entry.update({key: float(entry[key]) for key in COLUMNS[1:7]})
        except ValueError:
            raise CheckError(f"{path} line {number}: can't read {' '.join(row)!r}")
        if entry["total_mw"] <= 0:
            raise CheckError(f"{path} line {number}: {entry['instance']} draws {entry['total_mw']} mW")
        table[entry["instance"]] = entry
    return table


def write_table(path, table):
    with open(path, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for instance in sorted(table):
            entry = table[instance]
            handle.write("\t".join(f"{entry[key]:.6f}" if isinstance(entry[key], float) else str(entry[key])
                                   for key in COLUMNS) + "\n")


def measure_tiles(arguments, design, instances, work):
    netlist_path = arguments.netlist
    spef = arguments.spef or os.path.splitext(netlist_path)[0] + ".spef"
    require_tools(["verilator", "yosys", "sta", "make"] + (["openroad"] if netlist_path.endswith(".odb") else []))
    require_files([netlist_path, CLOCK_GATE_MODEL] + ([] if arguments.no_parasitics else [spef]))
    period_ns = design["clocks"][0]["period_ns"]
    setup = {"libraries": " ".join(typical_libraries(work)), "tile": TILE, "period_ns": period_ns,
             "driver": PORT_DRIVER, "load_pf": PORT_LOAD_FF / 1000,
             "parasitics": "" if arguments.no_parasitics else f"read_spef {os.path.abspath(spef)}"}

    # Fabric bench, each workload once
    started = time.time()
    netlist = write_netlists([netlist_path], work, arguments.timeout)[0]
    ports, cells, _ = read_netlists([netlist], TILE)
    program = build_bench(design, ports, work, arguments.jobs, arguments.timeout)
    say(f"bench built in {time.time() - started:.0f} s")
    started = time.time()
    windows = dict(zip(arguments.workloads, in_parallel(
        lambda name: record(program, name, period_ns, instances, work, arguments.timeout),
        arguments.workloads, arguments.jobs)))
    say(f"bench runs in {time.time() - started:.0f} s")
    for name, window in windows.items():
        say(f"{name}: window {window['from_ns']} to {window['to_ns']} ns, "
            f"{(window['to_ns'] - window['from_ns']) / period_ns:.0f} cycles")

    # Netlist replays
    started = time.time()
    depth = max(max(window["cycles"].values()) for window in windows.values())
    replayer = build_replay(netlist, ports, cells, depth, period_ns, work, arguments.jobs, arguments.timeout)
    say(f"replay of {netlist_path} built in {time.time() - started:.0f} s")
    setup["netlist"] = netlist

    def measure(job):
        name, instance = job
        started = time.time()
        vcd = replay(replayer, name, instance, windows[name], work, arguments.timeout)
        middle = time.time()
        entry = tile_power(name, instance, vcd, setup, work, arguments.timeout)
        say(f"{name} {instance}: {entry['total_mw']:.4f} mW, {entry['annotated']:.1%} of the pins annotated, "
            f"replay {middle - started:.0f} s, power {time.time() - middle:.0f} s")
        return name, entry

    started = time.time()
    results = in_parallel(measure, [(name, instance) for name in arguments.workloads
                                    for instance in arguments.instances or instances], arguments.jobs)
    say(f"replays and power in {time.time() - started:.0f} s")

    # Tables, added to those of earlier runs
    digest = file_hash(netlist)
    for name in arguments.workloads:
        path = os.path.join(work, name, "tiles.tsv")
        table = read_table(path)
        for entry in (entry for workload, entry in results if workload == name):
            entry.update(from_ns=windows[name]["from_ns"], to_ns=windows[name]["to_ns"], netlist=netlist_path,
                         netlist_sha256=digest)
            table[entry["instance"]] = entry
        write_table(path, table)
    if arguments.no_parasitics:
        print(f"note: no parasitics were read for {netlist_path}, pin loads only")


# ----------------------------------------------------------------------------
# Top's own cells from sign-off's power runs
# ----------------------------------------------------------------------------
def top_own_power(name, reports, top, instances, database, digest):
    folder = os.path.join(reports, f"{top}_{name}")
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    require_files([report_path, table_path])
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        raise CheckError(f"{report_path}: not JSON ({error})")
    power = report.get("checks", {}).get("power")
    if report.get("name") != top or not isinstance(power, dict) or power.get("status") != "pass":
        raise CheckError(f"{report_path}: no passed power check of {top}")
    if report.get("inputs", {}).get(database) != digest:
        raise CheckError(f"{report_path} was made on another version of {database}")

    own = {"internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0, "total_mw": 0.0}
    tiles = set()
    lines = read_text(table_path).splitlines()
    if lines[:1] != ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]:
        raise CheckError(f"{table_path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            values = []
        if len(fields) != 6 or len(values) != 4:
            raise CheckError(f"{table_path} line {number}: can't read {line!r}")
        if fields[1] == TILE:
            tiles.add(fields[0])
            continue
        for key, value in zip(own, values):
            own[key] += value
    if tiles != set(instances):
        missing = ", ".join(sorted(set(instances) - tiles)) or "none"
        extra = ", ".join(sorted(tiles - set(instances))) or "none"
        raise CheckError(f"{table_path}: the {TILE} instances differ from the RTL's (missing {missing}, "
                         f"extra {extra})")
    return own


def describe(figures):
    return (f"total {figures['total_mw']:.4f} mW, internal {figures['internal_mw']:.4f}, "
            f"switching {figures['switching_mw']:.4f}, leakage {figures['leakage_mw']:.4f}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Power of the top with each tile instance replayed on its netlist")
    parser.add_argument("--netlist", default=TILE_NETLIST, help="tile netlist, or a database to write one from")
    parser.add_argument("--spef", help="tile parasitics (default: the netlist's name with .spef)")
    parser.add_argument("--no-parasitics", action="store_true", help="pin loads only, for a netlist without SPEF")
    parser.add_argument("--workloads", nargs="+", choices=list(WORKLOADS), default=list(WORKLOADS))
    parser.add_argument("--instances", nargs="+", help="replay only these tile instances")
    parser.add_argument("--measured", metavar="DIRECTORY",
                        help="judge the tables DIRECTORY/WORKLOAD/tiles.tsv of an earlier run, simulate nothing")
    parser.add_argument("--top-reports", default="build/power", metavar="DIRECTORY",
                        help="sign-off's power runs of the top, DIRECTORY/noc_fabric_WORKLOAD (power_ratios.py)")
    parser.add_argument("--top-odb", default=TOP_ODB, help="the top's routed database, which those runs read")
    parser.add_argument("--work", default="build/power_instances", help="output folder")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="simulations and timing sessions at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    with open("design.json") as handle:
        design = json.load(handle)
    instances = tile_instances(design)
    unknown = sorted(set(arguments.instances or []) - set(instances))
    if unknown:
        parser.error(f"no tile instance {', '.join(unknown)} (the top has {', '.join(instances)})")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    if not arguments.measured:
        measure_tiles(arguments, design, instances, work)

    # Tile instances, all from one netlist
    problems = []
    tiles = {name: read_table(os.path.join(arguments.measured or work, name, "tiles.tsv")) for name in WORKLOADS}
    if len({entry["netlist_sha256"] for table in tiles.values() for entry in table.values()}) > 1:
        problems.append("the tile figures come from different netlists")
    for name, table in tiles.items():
        for entry in list(table.values())[:1]:
            print(f"{name}: tiles from {entry['netlist']}, window {entry['from_ns']:.1f} to {entry['to_ns']:.1f} ns")
        for instance in instances:
            if instance in table:
                print(f"{name:<8} {instance}: {describe(table[instance])}")
            else:
                problems.append(f"{name}: {instance} not measured")

    # Top's own cells
    own = {}
    if not os.path.isfile(arguments.top_odb):
        problems.append(f"the top's routed database {arguments.top_odb} is missing, so the power of its own "
                        f"cells can't be measured")
    else:
        digest = file_hash(arguments.top_odb)
        for name in WORKLOADS:
            try:
                own[name] = top_own_power(name, arguments.top_reports, design["top"], instances, arguments.top_odb,
                                          digest)
                print(f"{name:<8} {design['top']} own cells: {describe(own[name])}")
            except CheckError as error:
                problems.append(f"{name}: {error}")

    if problems:
        for problem in problems:
            print(f"FAIL  not measured: {problem}")
        print("instance_power: FAIL, no ratio judged")
        return 2

    # Sums and ratios
    total = {name: own[name]["total_mw"] + sum(entry["total_mw"] for entry in tiles[name].values())
             for name in WORKLOADS}
    for name in WORKLOADS:
        print(f"{name:<8} {design['top']} with its tiles: {total[name]:.4f} mW (own cells "
              f"{own[name]['total_mw']:.4f}, tiles {total[name] - own[name]['total_mw']:.4f})")
    failed = False
    for name, limit in MAX_RATIO.items():
        ratio = total[name] / total[FULL_LOAD]
        failed = failed or ratio > limit
        print(f"{'pass' if ratio <= limit else 'FAIL':<4}  {name} power: {ratio:.3f} of full load "
              f"({total[name]:.4f} of {total[FULL_LOAD]:.4f} mW), limit {limit:.2f}")
    print(f"instance_power: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"instance_power: can't run: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"instance_power: crashed: {error!r}", file=sys.stderr)
        sys.exit(2)
