#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys

SETTINGS = ["common", "floorplan", "scan"]
SPARE_SETTINGS = ["spare"]

# the settings are Tcl; tclsh flattens the ones the checks need into lines of words
DUMP = r"""
source flow/kit.tcl
load_settings {*}$argv
foreach name {site_width row_height core_sites core_rows core_margin target_utilization
              utilization_tolerance target_aspect zone_density_limit macro_halo scan_chains
              map_master queue_master store_master signal_layers top_signal_layer
              slvt_limit} {
  puts "value $name [set $name]"
}
foreach {name span} $zones { puts "zone $name $span" }
if {[info exists spare_group]} {
  puts "value spare_reach $spare_reach"
  puts "value spare_area_limit $spare_area_limit"
  foreach {master count} $spare_group { puts "spare $master $count" }
}
foreach {ports edge span} $pin_regions { puts "pins $edge $span $ports" }
foreach lef [concat $cell_lefs $sram_lefs] { puts "lef $lef" }
"""

SIDES = {"top": "north", "bottom": "south", "left": "west", "right": "east"}


def read_settings(names):
    script = subprocess.run(["tclsh"], input=DUMP.replace("$argv", "{" + " ".join(names) + "}"),
                            capture_output=True, text=True, check=True)
    settings = {"zones": {}, "pins": [], "lefs": [], "spare": {}}
    for line in script.stdout.splitlines():
        words = line.split()
        if words[0] == "value":
            value = " ".join(words[2:])
            try:
                settings[words[1]] = float(value)
            except ValueError:
                settings[words[1]] = value
        elif words[0] == "zone":
            settings["zones"][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == "pins":
            settings["pins"].append((SIDES[words[1]], float(words[2]), float(words[3]), words[4:]))
        elif words[0] == "lef":
            settings["lefs"].append(words[1])
        elif words[0] == "spare":
            settings["spare"][words[1]] = int(words[2])
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r"^\s*- ", match.group(1), flags=re.M) if part.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = box
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step))
    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            components[unescape(words[0])] = (words[1], None, None, None)
            continue
        components[unescape(words[0])] = (words[1], int(place.group(2)), int(place.group(3)), place.group(4))
        if place.group(1) == "FIXED":
            design.setdefault("fixed", set()).add(unescape(words[0]))
    design["components"] = components
    pins = {}
    for entry in statements(text, "PINS"):
        name = unescape(entry.split()[0])
        net = re.search(r"\+ NET (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry
        shape = None
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            corners = [int(value) for value in layer.groups()[1:]]
            shape = (x + corners[0], y + corners[1], x + corners[2], y + corners[3])
        pins[name] = {
            "net": unescape(net.group(1)) if net else None,
            "layer": layer.group(1) if layer else None,
            "shape": shape,
            "special": special,
        }
    design["pins"] = pins
    nets = {}
    routed_layers = set()
    for entry in statements(text, "NETS"):
        name = unescape(entry.split()[0])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)
                      if not re.match(r"-?\d+$", inst)]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    special_layers = {}
    for entry in statements(text, "SPECIALNETS"):
        name = unescape(entry.split()[0])
        special_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    design["special_layers"] = special_layers
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print("%-5s %-18s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def pattern_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")


def layer_number(layer):
    return int(layer[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--spares", action="store_true", help="the layout must hold the spare-cell groups")
    arguments = parser.parse_args()

    settings = read_settings(SETTINGS + (SPARE_SETTINGS if arguments.spares else []))
    sizes = read_lef_sizes(settings["lefs"])
    design = read_def(arguments.def_file)
    check = Checker()
    dbu = design["dbu"]

    def microns(value):
        return value / dbu

    margin = settings["core_margin"]
    core_width = settings["core_sites"] * settings["site_width"]
    core_height = settings["core_rows"] * settings["row_height"]
    core = (margin, margin, margin + core_width, margin + core_height)
    die = [microns(value) for value in design["die"]]
    expected_die = [0, 0, core[2] + margin, core[3] + margin]
    check.report("outline", all(abs(a - b) < 0.002 for a, b in zip(die, expected_die)),
                 "die %.3f x %.3f um, core %.3f x %.3f um" % (die[2], die[3], core_width, core_height))
    rows = design["rows"]
    row_box = (microns(min(row[0] for row in rows)), microns(min(row[1] for row in rows)),
               microns(max(row[2] for row in rows)), microns(max(row[1] for row in rows)) + settings["row_height"])
    check.report("rows", all(abs(a - b) < 0.002 for a, b in zip(row_box, core)),
                 "rows span %.3f..%.3f x %.3f..%.3f um" % (row_box[0], row_box[2], row_box[1], row_box[3]))

    aspect = core_width / core_height
    check.report("aspect", abs(aspect / settings["target_aspect"] - 1) <= 0.01,
                 "%.3f against %.1f" % (aspect, settings["target_aspect"]))

    macros = {}
    cells = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            check.report("library", False, "%s has no LEF size" % master)
            continue
        if x is None:
            check.report("placed", False, "%s is not placed" % name)
            continue
        if re.match(r"(FILLER|DECAP)", master):
            continue
        width, height = sizes[master]
        entry = (master, microns(x), microns(y), width, height, orient)
        if master.startswith("fakeram"):
            macros[name] = entry
        else:
            cells[name] = entry
    macro_area = sum(entry[3] * entry[4] for entry in macros.values())
    cell_area = sum(entry[3] * entry[4] for entry in cells.values())
    utilization = 100 * (macro_area + cell_area) / (core_width * core_height)
    check.report("utilization", abs(utilization - settings["target_utilization"]) <= settings["utilization_tolerance"],
                 "%.2f%% (cells %.0f um2, macros %.0f um2) against %.0f%% +- %.0f" %
                 (utilization, cell_area, macro_area, settings["target_utilization"], settings["utilization_tolerance"]))

    # macro zones, edges and orientations
    def zone_span(zone):
        low, high = settings["zones"][zone]
        return core[0] + low, core[0] + high

    def on_site_grid(x):
        steps = (x - core[0]) / settings["site_width"]
        return abs(steps - round(steps)) < 1e-3

    def place_group(label, master, zone, count, edge, orientations, facing):
        group = sorted((entry[1], name, entry) for name, entry in macros.items() if entry[0] == master)
        if len(group) != count:
            check.report(label, False, "%d %s found, %d expected" % (len(group), master, count))
            return
        west, east = zone_span(zone)
        problems = []
        for index, (x, name, (_, _, y, width, height, orient)) in enumerate(group):
            if x < west - 0.001 or x + width > east + 0.001:
                problems.append("%s outside the %s zone" % (name, zone))
            if edge == "south" and abs(y - core[1]) > 0.001:
                problems.append("%s not flush with the south edge" % name)
            if edge == "north" and abs(y + height - core[3]) > 0.001:
                problems.append("%s not flush with the north edge" % name)
            if orient != orientations[index % len(orientations)]:
                problems.append("%s is %s, not %s" % (name, orient, orientations[index % len(orientations)]))
            if not on_site_grid(x):
                problems.append("%s off the site grid" % name)
        for index in range(count - 1):
            gap = group[index + 1][0] - (group[index][0] + group[index][2][3])
            pins_between = index % 2 == 0 if facing else index % 2 == 1
            if gap < -0.001:
                problems.append("%s overlaps %s" % (group[index][1], group[index + 1][1]))
            elif pins_between and gap < 2 * settings["macro_halo"]:
                problems.append("pin channel after %s is %.2f um" % (group[index][1], gap))
            elif not pins_between and gap > settings["site_width"] + 0.001:
                problems.append("%s and %s are not back to back (%.2f um)" % (group[index][1], group[index + 1][1], gap))
        check.report(label, not problems, "; ".join(problems) or "%d %s in the %s zone on the %s edge" %
                     (count, master, zone, edge))

    # DEF orientation FN is MY: the left-edge pins then face east
    place_group("map banks", settings["map_master"], "map", 8, "south", ["FN", "N"], True)
    place_group("queue RAMs", settings["queue_master"], "queue", 2, "south", ["FN", "N"], True)
    place_group("track store", settings["store_master"], "engine", 2, "north", ["N", "FN"], False)

    # keep-outs: no cell and no row within the halo of a macro
    halo = settings["macro_halo"] - 0.001
    blocked = [(x - halo, y - halo, x + width + halo, y + height + halo)
               for _, x, y, width, height, _ in macros.values()]
    intruders = [name for name, (_, x, y, width, height, _) in cells.items()
                 if any(x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1] for box in blocked)]
    row_intrusions = [row for row in rows if any(
        microns(row[0]) < box[2] and microns(row[2]) > box[0] and
        microns(row[1]) < box[3] and microns(row[1]) + settings["row_height"] > box[1] for box in blocked)]
    check.report("keep-outs", not intruders and not row_intrusions,
                 "%d cells and %d rows inside %.2f um of a macro%s" %
                 (len(intruders), len(row_intrusions), settings["macro_halo"],
                  (": " + ", ".join(sorted(intruders)[:5])) if intruders else ""))

    # pin sides
    misplaced = []
    for side, low, high, patterns in settings["pins"]:
        regexes = [pattern_regex(pattern) for pattern in patterns]
        offset = core[0] if side in ("north", "south") else core[1]
        for name, pin in design["pins"].items():
            if pin["special"] or not any(regex.match(name) for regex in regexes):
                continue
            if pin["shape"] is None:
                misplaced.append("%s unplaced" % name)
                continue
            left, bottom, right, upper = (microns(value) for value in pin["shape"])
            actual = ("west" if left <= 0.001 else "east" if right >= die[2] - 0.001 else
                      "south" if bottom <= 0.001 else "north" if upper >= die[3] - 0.001 else "inside")
            along = (left + right) / 2 if side in ("north", "south") else (bottom + upper) / 2
            if actual != side or not offset + low - 0.001 <= along <= offset + high + 0.001:
                where = (left + right) / 2 if actual in ("north", "south") else (bottom + upper) / 2
                misplaced.append("%s on the %s edge at %.2f" % (name, actual, where))
    signal_pins = [name for name, pin in design["pins"].items() if not pin["special"]]
    covered = [name for name in signal_pins
               if any(pattern_regex(pattern).match(name) for _, _, _, patterns in settings["pins"] for pattern in patterns)]
    check.report("pin sides", not misplaced and len(covered) == len(signal_pins),
                 "; ".join(misplaced[:5]) or "%d pins on their edges" % len(covered))

    # zone densities, with scan flops counted at the plain flop's area as before scan
    plain_area = {master: size for master, size in sizes.items()}
    densities = []
    over = []
    for zone, (low, high) in settings["zones"].items():
        west, east = core[0] + low, core[0] + high
        area = 0.0
        for name, (master, x, y, width, height, _) in cells.items():
            centre = x + width / 2
            if west <= centre < east:
                flop = re.match(r"SDFHx(\d+)_ASAP7_75t_(\w+)$", master)
                if flop:
                    width, height = plain_area.get("DFFHQNx%s_ASAP7_75t_%s" % flop.groups(), (width, height))
                area += width * height
        free = (east - west) * core_height
        for box in blocked:
            overlap_x = max(0.0, min(east, box[2]) - max(west, box[0]))
            overlap_y = max(0.0, min(core[3], box[3]) - max(core[1], box[1]))
            free -= overlap_x * overlap_y
        density = 100 * area / free
        densities.append("%s %.0f%%" % (zone, density))
        if density > settings["zone_density_limit"]:
            over.append(zone)
    check.report("zone density", not over, ", ".join(densities) + " (limit %.0f%%)" % settings["zone_density_limit"])

    # scan chains: scan_in[N] through SI and QN, and through buffers that repair added, to scan_out[N]
    loads = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def scan_flop(inst):
        return inst in cells and cells[inst][0].startswith("SDFH")

    def follow(net, depth=0):
        """the next scan flop, or the scan output, that a net reaches"""
        for inst, pin in loads.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                return ("port", pin)
            if pin == "SI" and scan_flop(inst):
                return ("flop", inst)
        if depth < 64:
            for inst, pin in loads.get(net, []):
                passes = re.match(r"(BUF|HB|INV)", cells[inst][0]) if inst in cells else None
                gate = inst.startswith("scan_out_gate_") and inst in cells and cells[inst][0].startswith("AND2")
                if (passes or gate) and pin == "A":
                    found = follow(net_of.get((inst, "Y")), depth + 1)
                    if found:
                        return found
        return None

    chains = []
    problems = []
    seen = set()
    for chain in range(int(settings["scan_chains"])):
        start = port_net.get("scan_in[%d]" % chain)
        length = 0
        step = follow(start) if start else None
        while step and step[0] == "flop":
            if step[1] in seen:
                problems.append("chain %d loops at %s" % (chain, step[1]))
                step = None
                break
            seen.add(step[1])
            length += 1
            step = follow(net_of.get((step[1], "QN")))
        if not step or step[1] != "scan_out[%d]" % chain:
            problems.append("chain %d does not end at scan_out[%d]" % (chain, chain))
        chains.append(length)
    flops = [name for name in cells if scan_flop(name)]
    if len(seen) != len(flops):
        problems.append("%d of %d scan flops are in no chain" % (len(flops) - len(seen), len(flops)))
    extra = [name for name in design["pins"] if re.match(r"scan_in\[(\d+)\]", name)
             and int(re.match(r"scan_in\[(\d+)\]", name).group(1)) >= settings["scan_chains"]]
    if extra:
        problems.append("scan inputs beyond the chain count: %s" % ", ".join(extra))
    check.report("scan chains", not problems, "; ".join(problems[:5]) or
                 "%d chains of %d to %d flops" % (len(chains), min(chains), max(chains)))

    # threshold flavours
    slvt = sum(1 for entry in cells.values() if entry[0].endswith("_SL"))
    share = 100.0 * slvt / max(1, len(cells))
    check.report("vt mix", share <= settings["slvt_limit"],
                 "SLVT on %.1f%% of %d cells (limit %.0f%%)" % (share, len(cells), settings["slvt_limit"]))

    # routing layers: signals on M1 to M7, supplies alone above
    top = settings["top_signal_layer"]
    low, high = settings["signal_layers"].split("-")
    layer_problems = []
    if top != "M7" or layer_number(high) > 7 or layer_number(low) < 1 or high != top:
        layer_problems.append("signal layers %s, top %s" % (settings["signal_layers"], top))
    for name, pin in design["pins"].items():
        if not pin["special"] and pin["layer"] and layer_number(pin["layer"]) > 7:
            layer_problems.append("pin %s on %s" % (name, pin["layer"]))
    for layer in design["routed_layers"]:
        if layer_number(layer) > 7:
            layer_problems.append("signal wiring on %s" % layer)
    for net, layers in design["special_layers"].items():
        if net not in ("VDD", "VSS") and any(layer_number(layer) > 7 for layer in layers):
            layer_problems.append("net %s on %s" % (net, ", ".join(sorted(layers))))
    check.report("routing layers", not layer_problems, "; ".join(layer_problems[:5]) or
                 "signals on %s, M8 and M9 for VDD and VSS alone" % settings["signal_layers"])

    if arguments.spares:
        check_spares(check, settings, design, cells, rows, microns)

    if check.failures:
        print("floorplan check: %d failed" % check.failures)
        return 1
    print("floorplan check: passed")
    return 0


def check_spares(check, settings, design, cells, rows, microns):
    """spare groups complete, fixed and unresized, and within reach of every row point"""
    wanted = settings["spare"]
    groups = {}
    for name, entry in cells.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            groups.setdefault(match.group(1), []).append((name, entry))
    problems = []
    fixed = design.get("fixed", set())
    boxes = []
    for group, members in sorted(groups.items()):
        found = {}
        for name, (master, x, y, width, height, _) in members:
            found[master] = found.get(master, 0) + 1
            if name not in fixed:
                problems.append("%s is not fixed" % name)
        if found != wanted:
            odd = ["%s %d of %d" % (master, found.get(master, 0), wanted.get(master, 0))
                   for master in sorted(set(found) | set(wanted)) if found.get(master, 0) != wanted.get(master, 0)]
            problems.append("group %s holds %s" % (group, ", ".join(odd)))
        boxes.append((min(entry[1] for _, entry in members), min(entry[2] for _, entry in members),
                      max(entry[1] + entry[3] for _, entry in members), max(entry[2] + entry[4] for _, entry in members)))
    if not groups:
        problems.append("no spare group")
    spare_area = sum(entry[3] * entry[4] for name, entry in cells.items() if name.startswith("spare_"))
    share = 100 * spare_area / sum(entry[3] * entry[4] for entry in cells.values())
    if share > settings["spare_area_limit"]:
        problems.append("spare cells take %.2f%% of the cell area" % share)
    check.report("spare groups", not problems, "; ".join(problems[:5]) or
                 "%d groups of %d cells, %.1f um2 (%.2f%% of the cells, limit %.1f%%), fixed and of their masters" %
                 (len(groups), sum(wanted.values()), spare_area, share, settings["spare_area_limit"]))

    # every row point, every half micron along the row edges, against the nearest group box
    worst = (0.0, None)
    heights = sorted({microns(row[1]) for row in rows} | {microns(row[1]) + settings["row_height"] for row in rows})
    for row in rows:
        left, right = microns(row[0]), microns(row[2])
        bottom = microns(row[1])
        for y in (value for value in heights if bottom - 1e-6 <= value <= bottom + settings["row_height"] + 1e-6):
            steps = int((right - left) / 0.5)
            for x in [left + 0.5 * step for step in range(steps + 1)] + [right]:
                nearest = min((max(0.0, box[0] - x, x - box[2]) ** 2 + max(0.0, box[1] - y, y - box[3]) ** 2) ** 0.5
                              for box in boxes) if boxes else float("inf")
                if nearest > worst[0]:
                    worst = (nearest, (x, y))
    reach = settings["spare_reach"]
    where = "at (%.1f, %.1f) um" % worst[1] if worst[1] else ""
    check.report("spare reach", worst[0] <= reach,
                 "farthest row point %s is %.1f um from a group (limit %.0f um)" % (where, worst[0], reach))


if __name__ == "__main__":
    sys.exit(main())
