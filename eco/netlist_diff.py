#!/usr/bin/env python3
"""Finds the logic that a patched synthesis adds to a released one.

Both netlists are simulated from the same random values at ports, registers and macro
outputs (matched by instance name), 2,048 patterns at once, with the cells' Liberty
functions. A register, macro or output port whose input differs is changed. The patched
cells behind its changed inputs are brought in, back to nets that have a twin in the
released netlist: the same values on every pattern and enough of both values to tell
functions apart, or the same structure. The result is a Tcl plan for the layout stage.
The final netlist is proved against the patched RTL afterwards, so a wrong twin cannot
pass unseen.
"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
STATE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
FUNCTION = re.compile(r"^(.*?)x(p?\d+)[a-z]*_ASAP7")


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_bits(expression):
    """Bits of a connection, most significant first: a net, a bit, a constant or a list."""
    expression = expression.strip()
    if expression.startswith("{"):
        items = []
        for item in expression[1:-1].split(","):
            items.extend(split_bits(item))
        return items
    match = re.fullmatch(r"(\d+)'b([01]+)", expression)
    if match:
        return ["1'b" + bit for bit in match.group(2)]
    return [unescape(expression)]


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = {}
        text = open(path).read()
        module = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
        for direction, width, names in re.findall(
                r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = unescape(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(high, low - 1, -1)]
                for bit in bits:
                    self.ports[bit] = direction
        body = text[module.end():]
        pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);\s*$",
                             re.S | re.M)
        for master, name, connections in pattern.findall(body):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            name = unescape(name)
            if not connections.strip():
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
                bits = split_bits(expression) if expression else []
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            name = f"assign {unescape(target)}"
            self.cells[name] = ("BUF_assign", {"A": unescape(source), "Y": unescape(target)})
            self.driver[unescape(target)] = (name, "Y")
            self.loads.setdefault(unescape(source), []).append((name, "A"))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads.setdefault(port, []).append(("", port))


def function(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def base_name(name):
    return REGISTER_SUFFIX.sub("", name)


class Keys:
    """Structural keys shared by both netlists, as small integers."""

    def __init__(self):
        self.ids = {}

    def intern(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def of_netlist(self, netlist):
        keys = {}
        for net in list(netlist.driver) + list(netlist.loads):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in keys:
                    stack.pop()
                    continue
                if current.startswith("1'b"):
                    keys[current] = self.intern(("const", current[3]))
                    stack.pop()
                    continue
                if current not in netlist.driver:
                    keys[current] = self.intern(("undriven", current))
                    stack.pop()
                    continue
                cell, pin = netlist.driver[current]
                if cell == "":
                    keys[current] = self.intern(("port", current))
                    stack.pop()
                    continue
                master, pins = netlist.cells[cell]
                if TIE_CELL.match(master):
                    keys[current] = self.intern(("const", "1" if "HI" in master else "0"))
                    stack.pop()
                    continue
                if STATE_CELL.match(master):
                    keys[current] = self.intern(("state", base_name(cell), pin))
                    stack.pop()
                    continue
                inputs = sorted((name, value) for name, value in pins.items() if name not in OUTPUT_PINS)
                missing = [value for _, value in inputs if value not in keys]
                if missing:
                    stack.extend(missing)
                    continue
                if BUFFER_CELL.match(master):
                    keys[current] = keys[inputs[0][1]]
                else:
                    keys[current] = self.intern((function(master), pin,
                                                 tuple((name, keys[value]) for name, value in inputs)))
                stack.pop()
        return keys


def liberty_functions(paths, masters):
    """Output functions of the masters in use, as Python expressions of their input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            master = match.group(1)
            if master not in masters or master in functions:
                continue
            following = text.find("\n  cell ", match.end())
            following = len(text) if following < 0 else following
            body = text[match.end():following]
            pins = {}
            for pin, function_text in re.findall(
                    r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?"
                    r"\bfunction\s*:\s*\"([^\"]*)\"", body):
                expression = function_text.replace("!", "~").replace("*", "&").replace("+", "|")
                pins[pin] = compile(expression, master, "eval")
            functions[master] = pins
    return functions


class Signatures:
    """Values of every net on the same random patterns in both netlists."""

    def __init__(self, functions, width=2048):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1

    def leaf(self, key):
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
        return random.Random(seed).getrandbits(self.width)

    def of_netlist(self, netlist):
        values = {}
        for net in list(netlist.driver) + list(netlist.loads):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current.startswith("1'b"):
                    values[current] = self.mask if current == "1'b1" else 0
                    stack.pop()
                    continue
                if current not in netlist.driver:
                    values[current] = self.leaf(("undriven", current))
                    stack.pop()
                    continue
                cell, pin = netlist.driver[current]
                if cell == "":
                    values[current] = self.leaf(("port", current))
                    stack.pop()
                    continue
                master, pins = netlist.cells[cell]
                if TIE_CELL.match(master):
                    values[current] = self.mask if "HI" in master else 0
                    stack.pop()
                    continue
                if STATE_CELL.match(master):
                    values[current] = self.leaf(("state", base_name(cell), pin))
                    stack.pop()
                    continue
                inputs = {name: value for name, value in pins.items() if name not in OUTPUT_PINS}
                missing = [value for value in inputs.values() if value not in values]
                if missing:
                    stack.extend(missing)
                    continue
                if BUFFER_CELL.match(master):
                    values[current] = values[next(iter(inputs.values()))]
                    stack.pop()
                    continue
                scope = {name: values[value] for name, value in inputs.items()}
                values[current] = eval(self.functions[master][pin], {}, scope) & self.mask
                stack.pop()
        return values

    def distinct(self, value):
        """True where both values occur often enough that a twin is not a coincidence."""
        ones = bin(value).count("1")
        return 64 <= ones <= self.width - 64


def sinks(netlist, ignored):
    """Input pins of registers, macros and clock gates, and output ports, by stable name."""
    found = {}
    for cell, (master, pins) in netlist.cells.items():
        if STATE_CELL.match(master):
            for pin, net in pins.items():
                if pin.split("[")[0] not in OUTPUT_PINS:
                    found[(base_name(cell), pin)] = (cell, net)
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored):
            found[("", port)] = ("", port)
    return found


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("-o", "--plan", required=True, help="Tcl plan for the layout stage")
    parser.add_argument("--summary", required=True, help="JSON summary of the change")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--ignore-ports", nargs="*", default=[],
                        help="output ports that the layout adds or rewires, such as scan outputs")
    parser.add_argument("--layout-pins", nargs="*", default=[],
                        help="register pins that only the layout has, such as scan inputs")
    parser.add_argument("--patterns", type=int, default=2048,
                        help="random patterns; a change under a rare condition needs many")
    parser.add_argument("--layout-cells", nargs="*", default=[],
                        help="cells that only the layout has, such as spare cells (name patterns)")
    arguments = parser.parse_args()

    released = Netlist(arguments.released)
    patched = Netlist(arguments.patched)
    masters = {master for master, _ in list(released.cells.values()) + list(patched.cells.values())}
    functions = liberty_functions(arguments.liberty, masters)
    unknown = sorted(master for master in masters
                     if not STATE_CELL.match(master) and not TIE_CELL.match(master)
                     and not BUFFER_CELL.match(master) and master not in functions)
    if unknown:
        print("FAIL  no Liberty function for " + ", ".join(unknown))
        return 1
    simulation = Signatures(functions, arguments.patterns)
    released_values = simulation.of_netlist(released)
    patched_values = simulation.of_netlist(patched)
    keys = Keys()
    released_keys = keys.of_netlist(released)
    patched_keys = keys.of_netlist(patched)

    # released twins: by value where the value tells functions apart, else by structure;
    # a net that a cell or port drives directly is preferred to a buffered copy
    by_value = {}
    by_key = {}
    for net in released_keys:
        if net.startswith("1'b") or net not in released.driver:
            continue
        cell, _ = released.driver[net]
        rank = 0 if cell == "" or not BUFFER_CELL.match(released.cells[cell][0]) else 1
        value = released_values[net]
        if simulation.distinct(value) and (value not in by_value or rank < by_value[value][0]):
            by_value[value] = (rank, net)
        key = released_keys[net]
        if key not in by_key or rank < by_key[key][0]:
            by_key[key] = (rank, net)

    def twin(net):
        value = patched_values[net]
        if simulation.distinct(value) and value in by_value:
            return by_value[value][1]
        if patched_keys[net] in by_key:
            return by_key[patched_keys[net]][1]
        return None

    released_sinks = {name: value for name, value in sinks(released, arguments.ignore_ports).items()
                      if not any(fnmatch.fnmatchcase(name[0], pattern) for pattern in arguments.layout_cells)}
    patched_sinks = sinks(patched, arguments.ignore_ports)
    problems = []
    for name in sorted(set(patched_sinks) - set(released_sinks)):
        problems.append(f"sink only in the patched netlist: {name}")
    for name in sorted(set(released_sinks) - set(patched_sinks)):
        if name[1] not in arguments.layout_pins:
            problems.append(f"sink only in the released netlist: {name}")

    changed = []
    undecided = []
    for name in sorted(set(released_sinks) & set(patched_sinks)):
        old_cell, old_net = released_sinks[name]
        new_cell, new_net = patched_sinks[name]
        if released_values[old_net] != patched_values[new_net]:
            changed.append((name, old_cell, new_net))
        elif released_keys[old_net] != patched_keys[new_net] and not simulation.distinct(patched_values[new_net]):
            undecided.append(name)

    # constants get tie cells of their own beside their loads
    constant_keys = {keys.intern(("const", value)): value for value in "01"}

    # patched cells behind the changed sinks, back to nets the released netlist has
    new_cells = {}
    new_nets = {}
    constants = {}
    stack = [net for _, _, net in changed]
    while stack:
        net = stack.pop()
        if net in new_nets or net in constants:
            continue
        if patched_keys[net] in constant_keys:
            constants[net] = constant_keys[patched_keys[net]]
            continue
        if twin(net) is not None:
            continue
        cell, pin = patched.driver[net]
        if cell == "":
            problems.append(f"new port in the patched netlist: {net}")
            continue
        master, pins = patched.cells[cell]
        if STATE_CELL.match(master):
            problems.append(f"state cell driving a changed sink without a released match: {cell}")
            continue
        if BUFFER_CELL.match(master):
            source = next(value for name, value in pins.items() if name not in OUTPUT_PINS)
            new_nets[net] = ("alias", source)
            stack.append(source)
            continue
        new_nets[net] = ("cell", cell)
        new_cells[cell] = (master, pins)
        stack.extend(value for name, value in pins.items() if name not in OUTPUT_PINS)

    def reference(net):
        """How the layout finds the net that a patched net stands for."""
        if net in constants:
            return ["const", constants[net]]
        kind = new_nets.get(net)
        if kind and kind[0] == "alias":
            return reference(kind[1])
        if kind:
            return ["new", net]
        released_name = twin(net)
        cell, pin = released.driver[released_name]
        if cell == "":
            return ["port", released_name]
        return ["pin", cell, pin, released_name]

    # released logic that the change leaves without loads, as the layout stage will find it
    moved_pins = {(old_cell, name[1]) for name, old_cell, _ in changed}
    dead_cells = set()
    queue = sorted({released_sinks[name][1] for name, _, _ in changed})
    while queue:
        net = queue.pop()
        loads = [load for load in released.loads.get(net, []) if load not in moved_pins
                 and load[0] not in dead_cells]
        if loads or net not in released.driver:
            continue
        cell, _ = released.driver[net]
        if cell == "" or STATE_CELL.match(released.cells[cell][0]) or cell in dead_cells:
            continue
        dead_cells.add(cell)
        queue.extend(value for name, value in released.cells[cell][1].items() if name not in OUTPUT_PINS)

    # buffers that the patched synthesis put on the new nets
    new_buffers = sum(1 for net, kind in new_nets.items() if kind[0] == "alias")

    # bounds of the layout change: every new cell and tie, one repair buffer for each changed
    # input at most, the released cells left without loads, and the nets of all of these with
    # as many neighbours again for the router to move aside
    touched_nets = {released_sinks[name][1] for name, _, _ in changed}
    for cell, (master, pins) in new_cells.items():
        for pin, net in pins.items():
            reference_net = net
            while new_nets.get(reference_net, ("", ""))[0] == "alias":
                reference_net = new_nets[reference_net][1]
            touched_nets.add(reference_net if reference_net in new_nets else ("released", twin(reference_net)))
    constant_inputs = sum(1 for _, _, net in changed if net in constants)
    for cell in dead_cells:
        touched_nets.update(released.cells[cell][1].values())
    bounds = {
        "cells_added": len(new_cells) + constant_inputs + len(changed),
        "cells_removed": len(dead_cells),
        "cells_moved": 0,
        "nets_rerouted": 2 * (len(touched_nets) + constant_inputs + len(changed)),
    }

    plan = []
    names = {}
    for index, cell in enumerate(sorted(new_cells)):
        names[cell] = f"{arguments.prefix}{index}"
    for cell in sorted(new_cells):
        master, pins = new_cells[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            connections.append(tcl_list([pin] + [tcl_word(item) for item in reference(net)]))
        plan.append(f"eco_cell {names[cell]} {master} {tcl_list(connections)}")
    for (name, pin), old_cell, net in changed:
        plan.append(f"eco_sink {tcl_word(old_cell)} {pin} {tcl_list([tcl_word(item) for item in reference(net)])}")

    with open(arguments.plan, "w") as handle:
        handle.write("# generated by eco/netlist_diff.py from the released and patched netlists\n")
        handle.write("\n".join(plan) + "\n")
    summary = {
        "released_cells": len(released.cells),
        "patched_cells": len(patched.cells),
        "changed_sinks": [f"{cell}/{pin}" if cell else pin for (_, pin), cell, _ in changed],
        "new_cells": {names[cell]: new_cells[cell][0] for cell in sorted(new_cells)},
        "constant_sinks": sum(1 for net in constants),
        "undecided_sinks": undecided,
        "released_cells_left_without_loads": sorted(dead_cells),
        "buffers_on_new_nets": new_buffers,
        "constant_inputs": constant_inputs,
        "touched_nets": len(touched_nets),
        "bounds": bounds,
        "problems": problems,
    }
    with open(arguments.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"netlist diff: {len(changed)} changed sinks, {len(new_cells)} new cells, "
          f"{len(undecided)} sinks that simulation leaves undecided, {len(problems)} problems")
    for problem in problems[:20]:
        print("FAIL  " + problem)
    return 1 if problems or not changed else 0


if __name__ == "__main__":
    sys.exit(main())
