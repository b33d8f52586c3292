#!/usr/bin/env python3
# ============================================================================
# power_ratios.py  Idle and half-injection power against full load
# ============================================================================

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Bench runs and their measurement windows, as the testbench prints them
WORKLOADS = {
    "workload": {"workload": "test=workload", "from_ns": "workload_start_ns", "to_ns": "workload_end_ns"},
    "idle":     {"workload": "test=idle",     "from_ns": "idle_start_ns",     "to_ns": "idle_end_ns"},
    "half":     {"workload": "test=half",     "from_ns": "half_start_ns",     "to_ns": "half_end_ns"},
}
FULL_LOAD = "workload"
MAX_RATIO = {"idle": 0.15, "half": 0.35}
MACRO_TOLERANCE = 0.01


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
def project_path(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def read_toml(path):
    try:
        with open(project_path(path), "rb") as source:
            return tomllib.load(source)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")


def read_level(level):
    path = f"signoff/{level}.toml"
    config = read_toml(path)
    with open(project_path(path)) as source:
        text = source.read()

    # An included file may add to [power] but can't be overridden by the copy
    includes = config.get("include", [])
    blocks = {macro.get("name") for macro in config.get("macro", [])}
    for include in [includes] if isinstance(includes, str) else includes:
        power = read_toml(include).get("power", {})
        taken = sorted(set(power) & {"workload", "from_ns", "to_ns"})
        taken += [f"macro_mw.{block}" for block in sorted(blocks & set(power.get("macro_mw", {})))]
        if taken:
            raise InputError(f"{include} sets {', '.join(taken)} in [power], which a copy of {path} can't override")

    for key in ("design", "files"):
        if key not in config:
            raise InputError(f"{path}: no {key}")
    if "odb" not in config["files"]:
        raise InputError(f"{path}: no files.odb")
    return path, text, config


def check_bench(config):
    """Each workload is a run of the bench that prints the figures of its window."""
    path = config["design"]
    try:
        with open(project_path(path)) as source:
            design = json.load(source)
    except (OSError, json.JSONDecodeError) as error:
        raise InputError(f"{path}: {error}")
    bench = design.get("bench") or {}
    runs = {re.sub(r"\s+", ",", entry.strip().replace("+", "")).strip(",") for entry in bench.get("plusargs", [])}
    printed = ""
    for name in bench.get("files", []):
        with open(project_path(name)) as source:
            printed += source.read()
    for name, window in WORKLOADS.items():
        if window["workload"] not in runs:
            raise InputError(f"{path}: no bench run {window['workload']}")
        for figure in (window["from_ns"], window["to_ns"]):
            if not re.search(rf"FIGURE {figure}\b", printed):
                raise InputError(f"{path}: the bench prints no FIGURE {figure}")
    return bench.get("instance")


def macro_copies(config):
    """Instances of each hardened block in the top's synthesized netlist."""
    names = [macro["name"] for macro in config.get("macro", [])]
    if not names:
        return {}
    netlist = config["files"].get("synth")
    if not netlist or not os.path.isfile(project_path(netlist)):
        raise InputError(f"files.synth {netlist} is missing, so the copies of {names} can't be counted")
    with open(project_path(netlist)) as source:
        text = source.read()
    copies = {}
    for name in names:
        copies[name] = len(re.findall(rf"^\s*{re.escape(name)}\s+\S+\s*\(", text, re.MULTILINE))
        if copies[name] == 0:
            raise InputError(f"{netlist}: no instance of {name}")
    return copies


# ----------------------------------------------------------------------------
# TOML for one workload
# ----------------------------------------------------------------------------
HEADER = re.compile(r"^\s*\[\[?\s*([A-Za-z0-9_.\-\"' ]+?)\s*\]\]?\s*(#.*)?$")


def without_power(text):
    kept = []
    inside = False
    for line in text.splitlines():
        match = HEADER.match(line)
        if match:
            table = match.group(1).replace('"', "").replace("'", "").replace(" ", "")
            inside = table == "power" or table.startswith("power.")
        if not inside:
            kept.append(line)
    return "\n".join(kept).rstrip() + "\n"


def toml_key(key):
    return key if re.fullmatch(r"[A-Za-z0-9_-]+", key) else json.dumps(key)


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        if isinstance(value, float) and not math.isfinite(value):
            raise InputError(f"{value} can't stand in TOML")
        return repr(value)
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{ " + ", ".join(f"{toml_key(key)} = {toml_value(item)}" for key, item in value.items()) + " }"
    raise InputError(f"no TOML form for {value!r}")


def write_config(level, text, power, name, work):
    stripped = without_power(text)
    if "power" in tomllib.loads(stripped):
        raise InputError(f"signoff/{level}.toml sets power keys outside a [power] table")

    width = max(len(toml_key(key)) for key in power)
    lines = [f"{toml_key(key):<{width}} = {toml_value(value)}" for key, value in power.items()]
    rule = "# " + "-" * 76
    generated = (stripped + "\n" + rule + "\n# Power on the " + name + " run\n" + rule + "\n[power]\n"
                 + "\n".join(lines) + "\n")
    if tomllib.loads(generated).get("power") != power:
        raise InputError(f"the [power] table written for {name} does not read back as written")

    path = os.path.join(work, name, f"{level}.toml")
    os.makedirs(project_path(os.path.dirname(path)), exist_ok=True)
    with open(project_path(path), "w") as target:
        target.write(generated)
    result = subprocess.run(["signoff", "validate", path], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"signoff validate {path}: {(result.stdout + result.stderr).strip()}")
    return path


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def figure(report, figures, name, path):
    entry = figures.get(name)
    if isinstance(entry, dict):
        entry = entry.get("value")
    if isinstance(entry, bool) or not isinstance(entry, (int, float)) or not math.isfinite(entry):
        raise InputError(f"{path}: power figure {name} is missing or not a number")
    summary = report.get("figures", {}).get(name)
    if summary is not None and summary != entry:
        raise InputError(f"{path}: {name} is {summary} in the summary and {entry} in the power check")
    return float(entry)


# The power check's part of report.json is read as the other checks lay
# theirs out (status, items, figures with a value, notes, and a SHA-256 of
# each input file). Confirm this on the first power run.
def read_report(path, level, database):
    try:
        with open(project_path(path)) as source:
            report = json.load(source)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise InputError(f"{path}: no checks")
    if report.get("name") != level:
        raise InputError(f"{path}: a report of {report.get('name')}, expected {level}")
    power = report["checks"].get("power")
    if not isinstance(power, dict):
        raise InputError(f"{path}: power was not run")
    if power.get("status") != "pass":
        items = "; ".join(f"{item.get('name')}: {item.get('text')}" for item in power.get("items", [])
                          if item.get("status") != "pass")
        raise InputError(f"{path}: power check {power.get('status')} ({items or 'no item'})")
    figures = power.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: the power check holds no figures")

    values = {name: figure(report, figures, name, path)
              for name in ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
              if name in figures or name == "power_mw"}
    if values.get("workload_ns", 1.0) <= 0:
        raise InputError(f"{path}: empty workload window")
    digest = report.get("inputs", {}).get(database)
    if not digest:
        raise InputError(f"{path}: the report names no hash of {database}")
    values["database"] = digest
    values["notes"] = list(power.get("notes", []))
    return values


def cell_power(values, path, has_macros):
    """Standard-cell power: the total less macros and pads."""
    if has_macros and "macro_power_mw" not in values:
        raise InputError(f"{path}: no macro_power_mw, so the macros can't be taken out")
    power = values["power_mw"] - values.get("macro_power_mw", 0.0) - values.get("pad_power_mw", 0.0)
    if power <= 0:
        raise InputError(f"{path}: standard-cell power {power} mW")
    return power


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def file_hash(path):
    digest = hashlib.sha256()
    try:
        with open(project_path(path), "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    return digest.hexdigest()


def run_power(config_path, out, jobs):
    command = ["signoff", "run", config_path, "--only", "power", "--out", out, "-j", str(jobs)]
    print("running: " + " ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT)
    if result.returncode not in (0, 1):
        raise InputError(f"{' '.join(command)} stopped with exit {result.returncode}")


def report_path(directory, level, name):
    return os.path.join(directory, f"{level}_{name}", "report.json")


def same_database(level, database, digests, current):
    if len(set(digests)) != 1:
        raise InputError(f"{level}: the workloads ran on different versions of {database}")
    if current is not None and digests[0] != current:
        raise InputError(f"{level}: the reports were made on another version of {database}")


def block_figures(directory, block, required, dry_run):
    """A hardened block's power on each workload, from its own runs."""
    _, _, config = read_level(block)
    database = config["files"]["odb"]
    figures = {}
    for name in WORKLOADS:
        path = report_path(directory, block, name)
        if not os.path.isfile(project_path(path)):
            if required:
                raise InputError(f"{path} is missing: run power_ratios.py {block} first")
            return None
        values = read_report(path, block, database)
        figures[name] = (values, cell_power(values, path, False))
    current = None if dry_run else file_hash(database)
    same_database(block, database, [values["database"] for values, _ in figures.values()], current)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Idle and half-injection power of a level against full load")
    parser.add_argument("level", help="a configuration signoff/LEVEL.toml")
    parser.add_argument("--dry-run", action="store_true",
                        help="write and validate the configurations and print the runs, run nothing")
    parser.add_argument("--reports", metavar="DIRECTORY",
                        help="with --dry-run, judge the reports in DIRECTORY/LEVEL_WORKLOAD/report.json")
    parser.add_argument("--work", metavar="DIRECTORY", default="build/power",
                        help="folder of the configurations (WORKLOAD/LEVEL.toml) and runs (LEVEL_WORKLOAD)")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="cores for each sign-off run (at most 4)")
    arguments = parser.parse_args()
    if arguments.reports and not arguments.dry_run:
        parser.error("--reports needs --dry-run")
    if not 1 <= arguments.jobs <= 4:
        parser.error("--jobs must lie between 1 and 4")

    level = arguments.level
    _, text, config = read_level(level)
    instance = check_bench(config)
    copies = macro_copies(config)
    directory = arguments.reports or arguments.work

    # Hardened blocks count with their own run of the same workload
    blocks = {}
    for block, number in copies.items():
        blocks[block] = block_figures(directory, block, not arguments.dry_run or bool(arguments.reports),
                                      arguments.dry_run)
        print(f"{level}: {number} copies of {block}")

    configs = {}
    for name, window in WORKLOADS.items():
        power = dict(config.get("power", {}))
        power.update(window)
        macro_mw = dict(power.get("macro_mw", {}))
        for block, figures in blocks.items():
            if figures is None:
                print(f"note: no {block} report for {name}, so macro_mw.{block} stays at its default")
            else:
                macro_mw[block] = round(figures[name][0]["power_mw"], 6)
        if macro_mw:
            power["macro_mw"] = macro_mw
        configs[name] = write_config(level, text, power, name, arguments.work)
        print(f"valid: {configs[name]}")

    if arguments.dry_run and not arguments.reports:
        for name, path in configs.items():
            out = os.path.dirname(report_path(arguments.work, level, name))
            print(f"would run: signoff run {path} --only power --out {out} -j {arguments.jobs}")
        print(f"power_ratios {level}: dry run, no ratio judged")
        return 0

    database = config["files"]["odb"]
    current = None
    if not arguments.dry_run:
        if not os.path.isfile(project_path(database)):
            raise InputError(f"{database} is missing")
        current = file_hash(database)
        for name, path in configs.items():
            run_power(path, os.path.dirname(report_path(arguments.work, level, name)), arguments.jobs)

    # Standard-cell power of each workload
    own = {}
    total = {}
    digests = []
    for name in WORKLOADS:
        path = report_path(directory, level, name)
        values = read_report(path, level, database)
        own[name] = cell_power(values, path, bool(copies))
        total[name] = own[name]
        for block, number in copies.items():
            block_values, block_power = blocks[block][name]
            expected = number * block_values["power_mw"]
            if abs(values["macro_power_mw"] - expected) > MACRO_TOLERANCE * expected:
                raise InputError(f"{path}: macro power {values['macro_power_mw']} mW is not {number} copies "
                                 f"of {block} at {block_values['power_mw']} mW")
            total[name] += number * block_power
        for note in values["notes"]:
            print(f"note: {name}: {note}")
        digests.append(values["database"])
    same_database(level, database, digests, current)

    label = f"{level} with its blocks" if copies else level
    for name in WORKLOADS:
        detail = f"{level} own {own[name]:.4f} mW"
        for block, number in copies.items():
            detail += f", {number} x {block} {blocks[block][name][1]:.4f} mW"
        print(f"{name}: {total[name]:.4f} mW standard-cell power ({detail})")
    if copies:
        for name in MAX_RATIO:
            print(f"{name}: {level} own cells at {own[name] / own[FULL_LOAD]:.3f} of full load")

    checks = []
    for name, limit in MAX_RATIO.items():
        ratio = total[name] / total[FULL_LOAD]
        line = (f"{name} power, {label}: {ratio:.3f} of full load "
                f"({total[name]:.4f} of {total[FULL_LOAD]:.4f} mW), limit {limit:.2f}")
        if name == "half" and instance:
            # The bench instance of a block is one tile, which carries one of the two injecting ports
            checks.append(("info", f"{line}, measured on {instance} and judged at the top only"))
        else:
            checks.append(("pass" if ratio <= limit else "FAIL", line))

    for status, line in checks:
        print(f"{status:<4}  {line}")
    verdict = "FAIL" if any(status == "FAIL" for status, _ in checks) else "PASS"
    print(f"power_ratios {level}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    os.chdir(ROOT)
    try:
        sys.exit(main())
    except InputError as error:
        print(f"power_ratios: ERROR {error}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"power_ratios: ERROR can't judge the power: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
