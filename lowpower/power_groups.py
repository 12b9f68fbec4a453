#!/usr/bin/env python3
"""Power of one sign-off power run by group, by floorplan zone and by register group."""

import argparse
import collections
import csv
import json
import math
import os
import re
import subprocess
import sys
import tomllib

# the sign-off's figures that the group sums must give back, in mW
TOLERANCE_MW = 0.01

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
TREE_CELL = re.compile(r"^(BUF|INV|HB)")
HOLD_CELL = re.compile(r"^hold\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew)\d+$")
SPARE_CELL = re.compile(r"^spare_\d+_")
WIRING = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ")

# rows of the tables: (key, label, parent)
ROWS = [
    ("clock", "clock", None),
    ("clock_tree", "tree buffers", "clock"),
    ("clock_gates", "clock gates (ICG)", "clock"),
    ("clock_other", "other clock cells", "clock"),
    ("sequential", "sequential", None),
    ("spare_flops", "spare flops", "sequential"),
    ("combinational", "combinational", None),
    ("hold_cells", "hold cells", "combinational"),
    ("repair_buffers", "repair buffers", "combinational"),
    ("sram", "SRAMs", None),
    ("sram_specified", "specified power", "sram"),
    ("sram_read_bus", "read-bus switching", "sram"),
]
FIGURES = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
           "combinational": "combinational_power_mw", "sram": "macro_power_mw", "total": "power_mw"}
COLUMN_FIGURES = {"internal": "internal_power_mw", "switching": "switching_power_mw",
                  "leakage": "leakage_power_mw"}

# the settings are Tcl; tclsh prints the zones and the kit's LEFs
SETTINGS = r"""
source flow/kit.tcl
load_settings floorplan
foreach {name span} $zones { puts "zone $name $span" }
foreach lef [concat $cell_lefs $sram_lefs] { puts "lef $lef" }
"""


class Failure(Exception):
    pass


def read_settings():
    script = subprocess.run(["tclsh"], input=SETTINGS, capture_output=True, text=True)
    if script.returncode:
        raise Failure(f"the floorplan settings could not be read: {script.stderr.strip()}")
    zones, lefs = [], []
    for line in script.stdout.splitlines():
        words = line.split()
        if words[:1] == ["zone"] and len(words) == 4:
            zones.append((words[1], float(words[2]), float(words[3])))
        elif words[:1] == ["lef"] and len(words) == 2:
            lefs.append(words[1])
        else:
            raise Failure(f"unexpected line from the floorplan settings: {line}")
    if not zones or not lefs:
        raise Failure("the floorplan settings give no zones or no LEF files")
    return zones, lefs


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "size": None, "outputs": set()}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] in ("OUTPUT", "INOUT"):
                    master["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Core west edge, placed instances and the drivers of clock nets."""
    units = None
    core_x = None
    instances = {}
    clock_nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    x = int(line.split()[3])
                    core_x = x if core_x is None else min(core_x, x)
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.strip()
            if section == "components":
                statement = stripped if stripped.startswith("- ") else statement + " " + stripped
                if not statement.endswith(";"):
                    continue
                words = statement.split()
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if place is None:
                    raise Failure(f"{path}: {unescape(words[1])} is not placed")
                instances[unescape(words[1])] = (words[2], int(place[1]), int(place[2]), place[3])
                statement = ""
            else:
                # a net's connections and USE come before its wiring
                if stripped.startswith("- "):
                    statement = stripped
                elif statement is None:
                    continue
                else:
                    statement += " " + stripped
                wiring = WIRING.search(statement)
                if wiring or statement.endswith(";"):
                    head = statement[:wiring.start()] if wiring else statement
                    if "+ USE CLOCK" in head:
                        clock_nets[unescape(head.split()[1])] = [
                            (unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                    statement = None
    if units is None or core_x is None or not instances:
        raise Failure(f"{path}: no units, rows or components found")
    return units, core_x, instances, clock_nets


def read_power(path):
    rows = {}
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != columns:
            raise Failure(f"{path}: header is {header}, not {columns}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise Failure(f"{path} line {number}: {len(row)} fields, not {len(columns)}")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: a power field is not a number")
            if any(not math.isfinite(value) or value < 0 for value in values):
                raise Failure(f"{path} line {number}: power field out of range")
            if abs(values[3] - sum(values[:3])) > 1e-9 + 1e-6 * values[3]:
                raise Failure(f"{path} line {number}: total is not internal + switching + leakage")
            if row[0] in rows:
                raise Failure(f"{path} line {number}: {row[0]} is listed twice")
            rows[row[0]] = (row[1], values)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def specified_power(limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not macro_mw:
        raise Failure(f"{limits_path}: no [power] macro_mw")
    return {master: float(value) for master, value in macro_mw.items()}


def register_group(name):
    if SPARE_CELL.match(name):
        return "spare_* (spare flops)"
    return re.split(r"[\[$]", name, maxsplit=1)[0]


def zone_of(x_um, zones):
    for name, west, east in zones:
        if west <= x_um < east:
            return name
    if x_um == zones[-1][2]:
        return zones[-1][0]
    return None


def classify(name, master_name, master, clock_drivers):
    """Group and sub-group of one instance; physical cells have none."""
    if master["class"].startswith("BLOCK"):
        return "sram", "sram_read_bus"
    if master["class"] in ("CORE SPACER", "CORE WELLTAP") or master["class"].startswith("ENDCAP"):
        return "physical", None
    if name in clock_drivers:
        if CLOCK_GATE.match(master_name):
            return "clock", "clock_gates"
        if TREE_CELL.match(master_name):
            return "clock", "clock_tree"
        return "clock", "clock_other"
    if SEQUENTIAL.match(master_name) or CLOCK_GATE.match(master_name):
        return "sequential", "spare_flops" if SPARE_CELL.match(name) else None
    if HOLD_CELL.match(name):
        return "combinational", "hold_cells"
    if REPAIR_BUFFER.match(name):
        return "combinational", "repair_buffers"
    return "combinational", None


def empty():
    return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}


def add(entry, values, cells=1):
    entry["cells"] += cells
    for key, value in zip(("internal", "switching", "leakage", "total"), values):
        entry[key] += value * 1e3


def measure(args):
    zones, lefs = read_settings()
    masters = read_lefs(lefs)
    units, core_x, placed, clock_nets = read_def(args.def_file)
    power = read_power(f"{args.run}/power/instances.tsv")
    with open(f"{args.run}/report.json") as handle:
        figures = json.load(handle).get("figures", {})
    missing = [name for name in list(FIGURES.values()) + list(COLUMN_FIGURES.values()) if name not in figures]
    if missing:
        raise Failure(f"{args.run}/report.json: no figure {', '.join(missing)}")
    sram_mw = specified_power(args.limits)

    clock_drivers = set()
    for net, pins in clock_nets.items():
        for inst, pin in pins:
            if inst != "PIN" and inst in placed and pin in masters.get(placed[inst][0], {}).get("outputs", ()):
                clock_drivers.add(inst)
    if not clock_drivers:
        raise Failure(f"{args.def_file}: no clock net with a cell driver")

    # every instance must be in both, with the same master
    only_power = sorted(set(power) - set(placed))
    only_layout = sorted(set(placed) - set(power))
    if only_power or only_layout:
        first = (only_power or only_layout)[0]
        raise Failure(f"the power report and the DEF differ: {len(only_power)} instances only in the report, "
                      f"{len(only_layout)} only in the DEF, first {first}")

    groups = {key: empty() for key, _, _ in ROWS}
    groups["total"] = empty()
    by_zone = {zone: {key: empty() for key in list(groups)} for zone, _, _ in zones}
    registers = collections.defaultdict(lambda: {"flops": 0, "total": 0.0, "zones": collections.Counter()})
    clock_masters = {}
    physical = 0
    for name, (cell, values) in power.items():
        master_name, x, y, orientation = placed[name]
        if cell != master_name:
            raise Failure(f"{name} is {cell} in the power report and {master_name} in the DEF")
        master = masters.get(master_name)
        if master is None or master["size"] is None:
            raise Failure(f"{name}: master {master_name} is in none of the kit's LEF files")
        group, part = classify(name, master_name, master, clock_drivers)
        if group == "physical":
            if values[3] > 0:
                raise Failure(f"{name} ({master_name}) is a physical cell but draws {values[3]:.3g} W")
            physical += 1
            continue
        width, height = master["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x - core_x) / units + width / 2
        zone = zone_of(centre, zones)
        if zone is None:
            raise Failure(f"{name} has its centre at x = {centre:.2f} um of the core, in no zone")
        for target in (groups, by_zone[zone]):
            add(target[group], values)
            if part:
                add(target[part], values)
            add(target["total"], values)
            if group == "sram":
                specified = sram_mw.get(master_name)
                if specified is None:
                    raise Failure(f"{name}: no specified power for {master_name}")
                target["sram_specified"]["cells"] += 1
                target["sram_specified"]["total"] += specified
                target["sram"]["total"] += specified
                target["total"]["total"] += specified
        if group == "clock":
            add(clock_masters.setdefault(master_name, empty()), values)
        if group == "sequential" and not CLOCK_GATE.match(master_name):
            entry = registers[register_group(name)]
            entry["flops"] += 1
            entry["total"] += values[3] * 1e3
            entry["zones"][zone] += values[3] * 1e3

    # against the sign-off's own figures
    checks = []
    for key, figure in FIGURES.items():
        checks.append((key, groups[key]["total"], figures[figure]))
    for column, figure in COLUMN_FIGURES.items():
        checks.append((column, groups["total"][column], figures[figure]))
    if figures.get("pad_power_mw", 0.0):
        checks.append(("pad", 0.0, figures["pad_power_mw"]))

    top = sorted(registers.items(), key=lambda item: -item[1]["total"])[:args.registers]
    return {
        "run": args.run,
        "def": args.def_file,
        "zones": {name: [west, east] for name, west, east in zones},
        "physical_cells": physical,
        "groups": groups,
        "by_zone": by_zone,
        "clock_masters": clock_masters,
        "registers": [{"group": group, "flops": entry["flops"], "total": entry["total"],
                       "zone": entry["zones"].most_common(1)[0][0]} for group, entry in top],
        "register_groups": len(registers),
        "checks": [{"item": item, "measured": measured, "signoff": signoff,
                    "passed": abs(measured - signoff) <= TOLERANCE_MW} for item, measured, signoff in checks],
    }


def write_text(result):
    groups = result["groups"]
    lines = [f"Power of {os.path.basename(os.path.normpath(result['run']))} by group, zone and register group",
             f"generated by lowpower/power_groups.py from {result['run']}/power/instances.tsv "
             f"and {result['def']}", ""]

    lines.append("By group, mW (each group's total includes its leakage)")
    lines.append(f"{'group':24} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'sign-off':>9}")
    signoff = {check["item"]: check["signoff"] for check in result["checks"]}
    for key, label, parent in ROWS + [("total", "total", None)]:
        entry = groups[key]
        name = ("  " + label) if parent else label
        if key == "sram_specified":
            lines.append(f"{name:24} {entry['cells']:7d} {'':>9} {'':>9} {'':>9} {entry['total']:9.3f}")
            continue
        reference = f"{signoff[key]:9.3f}" if key in signoff else ""
        lines.append(f"{name:24} {entry['cells']:7d} {entry['internal']:9.3f} {entry['switching']:9.3f} "
                     f"{entry['leakage']:9.3f} {entry['total']:9.3f} {reference:>9}".rstrip())
    lines.append(f"{'leakage, all cells':24} {'':7} {'':9} {'':9} {groups['total']['leakage']:9.3f} "
                 f"{'':9} {signoff['leakage']:9.3f}")
    lines.append(f"physical cells (fill, taps, end caps): {result['physical_cells']}, no power")
    lines.append("")

    zones = list(result["zones"])
    lines.append("By zone, mW")
    spans = "  ".join(f"{zone} {west:g}-{east:g}" for zone, (west, east) in result["zones"].items())
    lines.append(f"zones in um of core x: {spans}")
    lines.append(f"{'group':24} " + " ".join(f"{zone:>10}" for zone in zones) + f" {'all':>10}")
    for key, label, parent in ROWS + [("total", "total", None)]:
        name = ("  " + label) if parent else label
        values = [result["by_zone"][zone][key]["total"] for zone in zones]
        lines.append(f"{name:24} " + " ".join(f"{value:10.3f}" for value in values) + f" {groups[key]['total']:10.3f}")
    values = [result["by_zone"][zone]["total"]["leakage"] for zone in zones]
    lines.append(f"{'leakage, in the above':24} " + " ".join(f"{value:10.3f}" for value in values)
                 + f" {groups['total']['leakage']:10.3f}")
    values = [result["by_zone"][zone]["total"]["cells"] for zone in zones]
    lines.append(f"{'cells':24} " + " ".join(f"{value:10d}" for value in values) + f" {groups['total']['cells']:10d}")
    lines.append("")

    sequential = groups["sequential"]["total"]
    lines.append(f"Register groups by power, top {len(result['registers'])} of {result['register_groups']}, mW")
    lines.append(f"{'register group':44} {'flops':>6} {'total':>9} {'of seq.':>8}  zone")
    for entry in result["registers"]:
        share = 100 * entry["total"] / sequential if sequential else 0.0
        lines.append(f"{entry['group']:44} {entry['flops']:6d} {entry['total']:9.3f} {share:7.1f}%  {entry['zone']}")
    lines.append("")

    lines.append(f"Against the sign-off's figures (within {TOLERANCE_MW} mW)")
    for check in result["checks"]:
        verdict = "PASS" if check["passed"] else "FAIL"
        lines.append(f"{verdict}  {check['item']:14} {check['measured']:9.3f} {check['signoff']:9.3f} "
                     f"{check['measured'] - check['signoff']:+9.4f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="folder of a sign-off run (power/instances.tsv, report.json)")
    parser.add_argument("def_file", help="the layout's DEF")
    parser.add_argument("--limits", required=True, help="sign-off limits with [power] macro_mw")
    parser.add_argument("--registers", type=int, default=20, help="register groups listed")
    parser.add_argument("-o", "--output", required=True, help="report path without extension")
    args = parser.parse_args()

    for path in (args.output + ".txt", args.output + ".json"):
        if os.path.exists(path):
            os.remove(path)
    try:
        result = measure(args)
    except (Failure, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power groups: FAIL, {error}", file=sys.stderr)
        return 1
    result["generated_by"] = "lowpower/power_groups.py"
    text = write_text(result)
    with open(args.output + ".txt", "w") as handle:
        handle.write(text)
    with open(args.output + ".json", "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    failed = [check["item"] for check in result["checks"] if not check["passed"]]
    if failed:
        print(f"power groups: FAIL, {len(failed)} of {len(result['checks'])} sums miss the sign-off's figures "
              f"by more than {TOLERANCE_MW} mW ({', '.join(failed)})", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
