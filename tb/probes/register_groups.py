#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

SCRIPT = "tb/probes/register_groups.py"
PROBE_MODULE = "register_groups_probe"
PREFIX = "REGISTER_PROBE"


class RegisterError(Exception):
    pass


# rtl reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d*\s*'[sS]?[bodhBODH]\s*[0-9a-fA-F_xXzZ?]+|'[01xXzZ]|\d+(?:\.\d+)?)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*|\\\S+)
  | (?P<op><<<|>>>|===|!==|<=|>=|==|!=|&&|\|\||<<|>>|\+:|-:|::|\*\*|->|.)
""", re.X | re.S)

COMMENT = re.compile(r'"(?:\\.|[^"\\])*"|//[^\n]*|/\*.*?\*/', re.S)

PROCEDURAL = {"always", "always_ff", "always_comb", "always_latch", "initial", "final"}
SKIPPED = {"wire", "assign", "localparam", "parameter", "genvar", "integer", "real", "input",
           "output", "inout", "tri", "supply0", "supply1", "defparam", "bit", "int", "typedef",
           "import", "assert", "assume", "cover", "restrict", "time", "realtime", "string"}
BOUNDARY = {";", "begin", "end", "else", ")", ":", "join", "fork"}


class Token:
    __slots__ = ("text", "kind", "line")

    def __init__(self, text, kind, line):
        self.text = text
        self.kind = kind
        self.line = line


def tokenize(path):
    with open(path) as handle:
        source = handle.read()
    source = COMMENT.sub(lambda m: m.group(0) if m.group(0).startswith('"')
                         else "\n" * m.group(0).count("\n"), source)
    tokens = []
    line = 1
    position = 0
    while position < len(source):
        match = TOKEN.match(source, position)
        if not match:
            raise RegisterError(f"{path}:{line}: unreadable text")
        kind = match.lastgroup
        text = match.group(0)
        if kind != "space":
            tokens.append(Token(text, kind, line))
        line += text.count("\n")
        position = match.end()
    return tokens


class Declaration:
    def __init__(self, name, packed, ascending, unpacked, where):
        self.name = name
        self.packed = packed
        self.ascending = ascending
        self.unpacked = unpacked
        self.where = where


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.registers = defaultdict(dict)
        self.instances = defaultdict(dict)
        self.loops = defaultdict(set)
        self.blocks = defaultdict(set)
        self.edge_assigned = set()

    def clocked(self, scope, name):
        # a register is seen from every scope below its declaration unless redeclared there
        for assigned_scope, assigned in self.edge_assigned:
            if assigned != name or assigned_scope[:len(scope)] != scope:
                continue
            hidden = any(name in self.registers.get(assigned_scope[:depth], {})
                         for depth in range(len(scope) + 1, len(assigned_scope) + 1))
            if not hidden:
                return True
        return False


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position].text if position < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise RegisterError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token.text != expected:
            raise RegisterError(f"{self.path}:{token.line}: expected '{expected}', found '{token.text}'")
        self.index += 1
        return token

    def line(self):
        position = min(self.index, len(self.tokens) - 1)
        return self.tokens[position].line

    def balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        start = self.index
        while depth:
            text = self.take().text
            if text == opening:
                depth += 1
            elif text == closing:
                depth -= 1
        return self.tokens[start:self.index - 1]

    def skip_statement(self):
        depth = 0
        while True:
            text = self.take().text
            if text in "([{":
                depth += 1
            elif text in ")]}":
                depth -= 1
            elif text == ";" and depth == 0:
                return

    def skip_until(self, closing):
        while self.take().text != closing:
            pass

    def modules(self):
        found = []
        while self.index < len(self.tokens):
            if self.peek() in ("module", "macromodule"):
                self.take()
                found.append(self.module())
            else:
                self.take()
        return found

    def module(self):
        module = Module(self.take().text, self.path)
        if self.peek() == "#":
            self.take()
            self.balanced("(", ")")
        if self.peek() == "(":
            self.ports(module, self.balanced("(", ")"))
        self.take(";")
        self.body(module)
        return module

    def ports(self, module, tokens):
        for position, token in enumerate(tokens):
            if token.text not in ("reg", "logic"):
                continue
            position += 1
            while position < len(tokens) and tokens[position].text in ("signed", "unsigned"):
                position += 1
            packed, ascending, position = packed_range(tokens, position)
            while position < len(tokens) and tokens[position].kind == "name":
                name = tokens[position]
                module.registers[()][name.text] = Declaration(
                    name.text, packed, ascending, 0, f"{self.path}:{name.line}")
                position += 1
                if position + 1 < len(tokens) and tokens[position].text == "," and \
                        tokens[position + 1].text not in ("input", "output", "inout"):
                    position += 1
                else:
                    break

    def body(self, module):
        scope = []
        while True:
            text = self.peek()
            if text is None:
                raise RegisterError(f"{self.path}: module {module.name} has no endmodule")
            if text == "endmodule":
                self.take()
                if scope:
                    raise RegisterError(f"{self.path}: unbalanced generate blocks in {module.name}")
                return
            here = tuple(label for label, _ in scope)
            if text in ("generate", "endgenerate", "else"):
                self.take()
            elif text == "end":
                self.take()
                if not scope:
                    raise RegisterError(f"{self.path}:{self.line()}: 'end' without 'begin' in {module.name}")
                scope.pop()
                if self.peek() == ":":
                    self.take()
                    self.take()
            elif text == "begin":
                self.take()
                scope.append((self.label(), "block"))
                if scope[-1][0]:
                    module.blocks[here].add(scope[-1][0])
            elif text in ("for", "if"):
                self.take()
                self.balanced("(", ")")
                line = self.line()
                if self.peek() != "begin":
                    raise RegisterError(f"{self.path}:{line}: a generate {text} without begin is not read")
                self.take()
                label = self.label()
                kind = "loop" if text == "for" else "block"
                scope.append((label, kind))
                if label:
                    (module.loops if kind == "loop" else module.blocks)[here].add(label)
            elif text in ("case", "casez", "casex"):
                raise RegisterError(f"{self.path}:{self.line()}: a generate case is not read")
            elif text in PROCEDURAL:
                self.procedural(module, here)
            elif text in ("function", "task"):
                self.skip_until("end" + text)
            elif text in ("property", "sequence"):
                self.skip_until("end" + text)
            elif text in ("reg", "logic"):
                self.declaration(module, here)
            elif text in ("output", "input", "inout") and self.peek(1) in ("reg", "logic"):
                self.take()
                self.declaration(module, here)
            elif text in SKIPPED:
                self.skip_statement()
            elif self.tokens[self.index].kind == "name" and self.peek(1) == ":":
                self.take()
                self.take()
            elif self.tokens[self.index].kind == "name":
                self.instance(module, here)
            else:
                self.skip_statement()

    def label(self):
        if self.peek() == ":":
            self.take()
            return self.take().text
        return None

    def declaration(self, module, scope):
        self.take()
        tokens = []
        depth = 0
        while True:
            token = self.take()
            if token.text in "([{":
                depth += 1
            elif token.text in ")]}":
                depth -= 1
            elif token.text == ";" and depth == 0:
                break
            tokens.append(token)
        position = 0
        while position < len(tokens) and tokens[position].text in ("signed", "unsigned"):
            position += 1
        packed, ascending, position = packed_range(tokens, position)
        while position < len(tokens):
            name = tokens[position]
            if name.kind != "name":
                raise RegisterError(f"{self.path}:{name.line}: unreadable register declaration")
            position += 1
            unpacked = 0
            while position < len(tokens) and tokens[position].text == "[":
                position = matching(tokens, position, "[", "]") + 1
                unpacked += 1
            module.registers[scope][name.text] = Declaration(
                name.text, packed, ascending, unpacked, f"{self.path}:{name.line}")
            depth = 0
            while position < len(tokens):
                text = tokens[position].text
                position += 1
                if text in "([{":
                    depth += 1
                elif text in ")]}":
                    depth -= 1
                elif text == "," and depth == 0:
                    break

    def instance(self, module, scope):
        start = self.index
        kind = self.take().text
        if self.peek() == "#":
            self.take()
            if self.peek() == "(":
                self.balanced("(", ")")
            else:
                self.take()
        if self.index < len(self.tokens) and self.tokens[self.index].kind == "name" and self.peek(1) == "(":
            while True:
                name = self.take().text
                self.balanced("(", ")")
                module.instances[scope][name] = kind
                if self.peek() != ",":
                    break
                self.take()
            self.take(";")
        else:
            self.index = start
            self.skip_statement()

    def procedural(self, module, scope):
        keyword = self.take().text
        edge = keyword == "always_ff"
        if self.peek() == "@":
            self.take()
            if self.peek() == "(":
                event = self.balanced("(", ")")
                edge = edge or any(t.text in ("posedge", "negedge") for t in event)
            else:
                self.take()
        start = self.index
        self.statement()
        if edge:
            for name in assigned_names(self.tokens[start:self.index]):
                module.edge_assigned.add((scope, name))

    def statement(self):
        text = self.peek()
        if text == "begin":
            self.take()
            self.label()
            depth = 1
            while depth:
                text = self.take().text
                if text in ("begin", "fork"):
                    depth += 1
                elif text in ("end", "join", "join_any", "join_none"):
                    depth -= 1
            self.label()
        elif text == "fork":
            self.take()
            depth = 1
            while depth:
                text = self.take().text
                if text in ("begin", "fork"):
                    depth += 1
                elif text in ("end", "join", "join_any", "join_none"):
                    depth -= 1
        elif text == "if":
            self.take()
            self.balanced("(", ")")
            self.statement()
            if self.peek() == "else":
                self.take()
                self.statement()
        elif text in ("unique", "unique0", "priority"):
            self.take()
            self.statement()
        elif text in ("case", "casez", "casex"):
            depth = 0
            while True:
                text = self.take().text
                if text in ("case", "casez", "casex"):
                    depth += 1
                elif text == "endcase":
                    depth -= 1
                    if depth == 0:
                        return
        elif text in ("for", "while", "repeat", "foreach"):
            self.take()
            self.balanced("(", ")")
            self.statement()
        elif text == "forever":
            self.take()
            self.statement()
        elif text in ("@", "#"):
            self.take()
            if self.peek() == "(":
                self.balanced("(", ")")
            else:
                self.take()
            self.statement()
        else:
            self.skip_statement()


def matching(tokens, position, opening, closing):
    depth = 0
    while position < len(tokens):
        if tokens[position].text == opening:
            depth += 1
        elif tokens[position].text == closing:
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise RegisterError(f"unbalanced '{opening}' at line {tokens[-1].line}")


def packed_range(tokens, position):
    packed = False
    ascending = False
    while position < len(tokens) and tokens[position].text == "[":
        end = matching(tokens, position, "[", "]")
        inside = [t.text for t in tokens[position + 1:end]]
        if ":" in inside:
            colon = inside.index(":")
            left, right = inside[:colon], inside[colon + 1:]
            if len(left) == 1 and len(right) == 1 and left[0].isdigit() and right[0].isdigit():
                ascending = int(left[0]) < int(right[0])
        packed = True
        position = end + 1
    return packed, ascending, position


def assigned_names(tokens):
    names = set()
    for position, token in enumerate(tokens):
        if token.text not in ("<=", "="):
            continue
        start = position - 1
        while start >= 0:
            text = tokens[start].text
            if text == "]":
                depth = 0
                while start >= 0:
                    if tokens[start].text == "]":
                        depth += 1
                    elif tokens[start].text == "[":
                        depth -= 1
                        if depth == 0:
                            break
                    start -= 1
                start -= 1
            elif text == "}":
                depth = 0
                while start >= 0:
                    if tokens[start].text == "}":
                        depth += 1
                    elif tokens[start].text == "{":
                        depth -= 1
                        if depth == 0:
                            break
                    start -= 1
                start -= 1
                break
            elif tokens[start].kind == "name" or text == ".":
                start -= 1
            else:
                break
        if start + 1 >= position:
            continue
        if start >= 0 and tokens[start].text not in BOUNDARY:
            continue
        depth = 0
        previous = None
        for token_in in tokens[start + 1:position]:
            if token_in.text == "[":
                depth += 1
            elif token_in.text == "]":
                depth -= 1
            elif depth == 0 and token_in.kind == "name" and previous != ".":
                names.add(token_in.text)
            previous = token_in.text
    return names


def read_rtl(files):
    modules = {}
    for path in files:
        for module in Parser(tokenize(path), path).modules():
            if module.name in modules:
                raise RegisterError(f"module {module.name} is defined twice "
                                    f"({modules[module.name].path} and {path})")
            modules[module.name] = module
    return modules


# netlist reading

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_netlist(path):
    with open(path) as handle:
        text = COMMENT.sub(lambda m: m.group(0) if m.group(0).startswith('"') else "", handle.read())
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise RegisterError(f"{path}: a flat netlist of one module is expected")
    if re.search(r"^\s*assign\b", text, re.M):
        raise RegisterError(f"{path}: assign statements would join clock nets, and they are not read")
    cells = []
    for match in CELL.finditer(text):
        kind, name, body = match.groups()
        if kind in NOT_CELLS:
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = dict(PIN.findall(body.strip()))
        cells.append((kind, name, pins))
    if not cells:
        raise RegisterError(f"{path}: no cells found")
    return cells


def split_path(name):
    parts = []
    depth = 0
    current = ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


PART = re.compile(r"^([A-Za-z_][\w$]*)((?:\[\d+\])*)$")


def split_part(part, whole):
    match = PART.match(part)
    if not match:
        raise RegisterError(f"{whole}: '{part}' is not a name with indices")
    return match.group(1), [int(i) for i in re.findall(r"\d+", match.group(2))]


class Mapper:
    def __init__(self, modules, top):
        if top not in modules:
            raise RegisterError(f"top module {top} is not in the RTL")
        self.modules = modules
        self.top = top

    def walk(self, whole, parts):
        module = self.modules[self.top]
        scope = ()
        concrete = []
        pattern = []
        for part in parts:
            base, indices = split_part(part, whole)
            if base in module.loops.get(scope, ()):
                if len(indices) != 1:
                    raise RegisterError(f"{whole} maps to no RTL register: generate loop {base} "
                                        f"of {module.name} takes one index")
                scope += (base,)
                pattern.append(base + "[*]")
            elif base in module.blocks.get(scope, ()):
                if indices:
                    raise RegisterError(f"{whole} maps to no RTL register: block {base} "
                                        f"of {module.name} takes no index")
                scope += (base,)
                pattern.append(base)
            elif base in module.instances.get(scope, {}):
                kind = module.instances[scope][base]
                if kind not in self.modules or indices:
                    raise RegisterError(f"{whole} maps to no RTL register: {base} in {module.name} "
                                        f"is a cell ({kind}) with nothing inside")
                module = self.modules[kind]
                scope = ()
                pattern.append(base)
            else:
                raise RegisterError(f"{whole} maps to no RTL register: {module.name} has no instance "
                                    f"or generate block {base}" + (f" in {'.'.join(scope)}" if scope else ""))
            concrete.append(part)
        return module, scope, concrete, pattern

    def flop(self, name):
        parts = split_path(name)
        module, scope, concrete, pattern = self.walk(name, parts[:-1])
        base, indices = split_part(parts[-1], name)
        registers = module.registers.get(scope, {})
        if base in registers:
            declaration = registers[base]
            if not module.clocked(scope, base):
                raise RegisterError(f"{name} maps to no RTL register: {base} in {module.name} "
                                    f"({declaration.where}) is not assigned on a clock edge")
            packed_indices = len(indices) - declaration.unpacked
            if packed_indices < 0 or packed_indices > 1 or (packed_indices == 1 and not declaration.packed):
                raise RegisterError(f"{name} maps to no RTL register: {base} in {module.name} "
                                    f"({declaration.where}) has other dimensions")
            element = tuple(indices[:declaration.unpacked])
            bit = indices[declaration.unpacked] if packed_indices else None
            return {
                "pattern": ".".join(pattern + [base]),
                "instance": ".".join(concrete + [base]),
                "element": element,
                "bit": bit,
                "declaration": declaration,
                "module": module.name,
                "scope": scope,
                "cell": False,
            }
        instances = module.instances.get(scope, {})
        if base in instances and instances[base] not in self.modules and not indices:
            return {
                "pattern": ".".join(pattern + [base]),
                "instance": ".".join(concrete + [base]),
                "element": (),
                "bit": None,
                "declaration": None,
                "module": module.name,
                "scope": scope,
                "cell": instances[base],
            }
        raise RegisterError(f"{name} maps to no RTL register: {module.name} has no register {base}"
                            + (f" in {'.'.join(scope)}" if scope else ""))

    def gate(self, name):
        parts = split_path(name)
        module, scope, concrete, pattern = self.walk(name, parts[:-1])
        base, indices = split_part(parts[-1], name)
        if indices or base not in module.instances.get(scope, {}) or \
                module.instances[scope][base] in self.modules:
            raise RegisterError(f"clock gate {name} maps to no cell instance of the RTL")
        return ".".join(concrete), ".".join(pattern)


# groups from the netlist

def is_flop(pins):
    return "CLK" in pins and ("QN" in pins or "Q" in pins) and "GCLK" not in pins


def is_gate(pins):
    return "GCLK" in pins and "CLK" in pins and "ENA" in pins


def bit_runs(bits):
    ordered = sorted(bits, reverse=True)
    runs = []
    for bit in ordered:
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return runs


def expression(dut, instance, element, bits, ascending):
    base = f"{dut}.{instance}" + "".join(f"[{i}]" for i in element)
    if bits == [None]:
        return base
    parts = []
    for high, low in bit_runs(bits):
        if high == low:
            parts.append(f"{base}[{high}]")
        elif ascending:
            parts.append(f"{base}[{low}:{high}]")
        else:
            parts.append(f"{base}[{high}:{low}]")
    return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"


def element_label(instance, element, bit):
    label = instance + "".join(f"[{i}]" for i in element)
    return label if bit is None else f"{label}[{bit}]"


def build_groups(cells, mapper, track_vectors):
    drivers = {}
    for kind, name, pins in cells:
        if is_gate(pins):
            drivers[pins["GCLK"]] = name
    gates = {}
    flops = defaultdict(lambda: defaultdict(lambda: defaultdict(list)))
    info = {}
    roots = defaultdict(int)
    for kind, name, pins in cells:
        if is_gate(pins):
            if pins["CLK"] in drivers:
                raise RegisterError(f"clock gate {name} is clocked by clock gate {drivers[pins['CLK']]}; "
                                    "gates in series are not read")
            gates[name] = mapper.gate(name)
        elif kind.startswith(("DHL", "DLL")) or ("CLK" in pins and "GCLK" not in pins and not is_flop(pins)):
            raise RegisterError(f"{name} ({kind}) is clocked but neither a flop nor a clock gate")
    for kind, name, pins in cells:
        if not is_flop(pins):
            continue
        flop = mapper.flop(name.split("$")[0] if "$" in name else name)
        gate = drivers.get(pins["CLK"])
        if gate is None:
            roots[pins["CLK"]] += 1
        pattern = flop["pattern"]
        if pattern not in info:
            info[pattern] = flop
        flops[pattern][flop["instance"]][flop["element"]].append((flop["bit"], gate))

    unknown = [name for name in track_vectors if name not in flops]
    if unknown:
        raise RegisterError("per-track vector " + ", ".join(unknown) + " is not a register group of the netlist")

    groups = []
    elements = []
    gate_index = {}
    for pattern in sorted(flops, key=lambda p: (split_path(p)[0], p)):
        first = info[pattern]
        declaration = first["declaration"]
        per_track = pattern in track_vectors
        if per_track and (declaration is None or declaration.unpacked or not declaration.packed):
            raise RegisterError(f"per-track vector {pattern} is not a packed vector")
        instances = flops[pattern]
        if "[*]" in pattern:
            kind = "instances" if not (declaration and declaration.unpacked) else "instance entries"
        elif declaration and declaration.unpacked:
            kind = "entries"
        elif per_track:
            kind = "bits"
        else:
            kind = "whole"
        ascending = declaration.ascending if declaration else False
        group = {
            "unit": split_path(pattern)[0],
            "group": pattern,
            "module": first["module"],
            "register": declaration.where if declaration else f"cell {first['cell']}",
            "instances": len(instances),
            "flops": sum(len(bits) for entries in instances.values() for bits in entries.values()),
            "element_kind": kind,
            "first_element": len(elements),
            "gates": [],
            "ungated_flops": 0,
        }
        for instance in sorted(instances, key=natural):
            for element in sorted(instances[instance]):
                placed = instances[instance][element]
                bits = sorted({bit for bit, _ in placed}, key=lambda b: -1 if b is None else b)
                gate_names = sorted({gate for _, gate in placed if gate is not None})
                ungated = sum(1 for _, gate in placed if gate is None)
                group["ungated_flops"] += ungated
                for gate in gate_names:
                    if gate not in gate_index:
                        gate_index[gate] = len(gate_index)
                    if gate not in group["gates"]:
                        group["gates"].append(gate)
                if per_track:
                    for bit in bits:
                        same = [g for b, g in placed if b == bit]
                        elements.append({
                            "name": element_label(instance, element, bit),
                            "expression": (instance, element, [bit], ascending, first["cell"]),
                            "flops": len(same),
                            "gate": same[0] if len(set(same)) == 1 else None,
                        })
                else:
                    elements.append({
                        "name": element_label(instance, element, None),
                        "expression": (instance, element, bits, ascending, first["cell"]),
                        "flops": len(placed),
                        "gate": gate_names[0] if len(gate_names) == 1 and not ungated else None,
                    })
        group["elements"] = len(elements) - group["first_element"]
        groups.append(group)

    gate_list = sorted(gate_index, key=lambda g: gate_index[g])
    gate_records = [{"name": gates[g][0], "pattern": gates[g][1], "cell": g} for g in gate_list]
    return groups, elements, gate_records, gate_index, dict(roots)


def natural(text):
    return [int(piece) if piece.isdigit() else piece for piece in re.split(r"(\d+)", text)]


def unclocked_registers(modules, groups, top):
    used = set()
    pending = [top]
    while pending:
        name = pending.pop()
        if name in used:
            continue
        used.add(name)
        for instances in modules[name].instances.values():
            pending.extend(kind for kind in instances.values() if kind in modules)
    mapped = set()
    for group in groups:
        mapped.add((group["module"], group["register"]))
    missing = []
    for name in sorted(used):
        module = modules[name]
        for scope, registers in module.registers.items():
            for register, declaration in registers.items():
                if module.clocked(scope, register) and (name, declaration.where) not in mapped:
                    missing.append(f"{name}." + ".".join(scope + (register,)))
    return missing


# probe writing

def write_probe(path, netlist, dut, groups, elements, gates, gate_index):
    lines = [
        f"// generated by {SCRIPT} from {netlist}",
        f"module {PROBE_MODULE} (",
        "  input wire clk,",
        "  input bit  measuring",
        ");",
        "",
        f"  localparam int GROUPS = {len(groups)};",
        f"  localparam int ELEMENTS = {len(elements)};",
        f"  localparam int GATES = {max(len(gates), 1)};",
        "",
        "  // a flop behind a gate can only change at an edge that the gate let through",
        "  localparam int GATE_OF [ELEMENTS] = '{",
    ]
    gate_of = [str(gate_index[e["gate"]]) if e["gate"] is not None else "-1" for e in elements]
    for start in range(0, len(gate_of), 24):
        last = start + 24 >= len(gate_of)
        lines.append("    " + ", ".join(gate_of[start:start + 24]) + ("" if last else ","))
    lines += [
        "  };",
        "",
        "  longint cycles = 0;",
        "  longint closed_changes = 0;",
        "  int first_closed = -1;",
        "  longint group_changes [GROUPS];",
        "  longint element_changes [ELEMENTS];",
        "  longint gate_open [GATES];",
        "  bit [ELEMENTS-1:0] changed;",
        "  bit [GATES-1:0] open_now = '0;",
        "  bit [GATES-1:0] open_before = '0;",
        "  bit sampled = 0;",
        "  bit window_seen = 0;",
        "  bit reported = 0;",
        "  realtime first_ns = 0;",
        "  realtime last_ns = 0;",
        "",
    ]
    for index, element in enumerate(elements):
        lines.append(f"  logic [{element['flops'] - 1}:0] last_{index};")
    lines += [
        "",
        "  initial begin",
        "    foreach (group_changes[i]) group_changes[i] = 0;",
        "    foreach (element_changes[i]) element_changes[i] = 0;",
        "    foreach (gate_open[i]) gate_open[i] = 0;",
        "  end",
        "",
        "  // values and enables are read on the falling edge, when the rising one has settled;",
        "  // an enable read there opens the gate at the next rising edge, so it is counted a cycle later",
        "  always @(negedge clk) begin",
    ]
    for index, element in enumerate(elements):
        instance, entry, bits, ascending, cell = element["expression"]
        if cell:
            value = f"{dut}.{instance}.QN"
        else:
            value = expression(dut, instance, entry, bits, ascending)
        lines.append(f"    changed[{index}] = {value} != last_{index};")
        lines.append(f"    last_{index} = {value};")
    for index, gate in enumerate(gates):
        cell = f"{dut}.{gate['cell']}"
        lines.append(f"    open_now[{index}] = {cell}.ENA | {cell}.SE;")
    lines += [
        "    if (measuring && sampled) begin",
        "      if (!window_seen) first_ns = $realtime;",
        "      window_seen = 1;",
        "      last_ns = $realtime;",
        "      cycles++;",
        "      for (int e = 0; e < ELEMENTS; e++) element_changes[e] += longint'(changed[e]);",
        "      for (int g = 0; g < GATES; g++) gate_open[g] += longint'(open_before[g]);",
    ]
    lines += [
        "      for (int e = 0; e < ELEMENTS; e++)",
        "        if (GATE_OF[e] >= 0 && changed[e] && !open_before[GATE_OF[e]]) begin",
        "          closed_changes++;",
        "          if (first_closed < 0) first_closed = e;",
        "        end",
    ]
    for index, group in enumerate(groups):
        low = group["first_element"]
        high = low + group["elements"] - 1
        lines.append(f"      if (changed[{high}:{low}] != '0) group_changes[{index}]++;")
    lines += [
        "    end",
        "    open_before = open_now;",
        "    sampled = 1;",
        "    if (window_seen && !measuring && !reported) begin",
        "      report();",
        "      reported = 1;",
        "    end",
        "  end",
        "",
        "  final begin",
        "    if (!window_seen)",
        f"      $display(\"{PREFIX} FAIL: the measurement window never opened\");",
        "    else if (!reported)",
        f"      $display(\"{PREFIX} FAIL: the measurement window never closed\");",
        "  end",
        "",
        "  task automatic report();",
        f"    $display(\"{PREFIX} window cycles %0d first_ns %0.3f last_ns %0.3f\", cycles, first_ns, last_ns);",
    ]
    lines.append(f"    $display(\"{PREFIX} closed_changes %0d first %0d\", closed_changes, first_closed);")
    for index, gate in enumerate(gates):
        lines.append(f"    $display(\"{PREFIX} gate {index} {gate['name']} %0d\", gate_open[{index}]);")
    for index, group in enumerate(groups):
        lines.append(f"    $display(\"{PREFIX} group {index} {group['group']} %0d\", group_changes[{index}]);")
    for index, element in enumerate(elements):
        lines.append(f"    $display(\"{PREFIX} element {index} {element['name']} %0d\", element_changes[{index}]);")
    lines += [
        f"    $display(\"{PREFIX} end\");",
        "  endtask",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def bench_instance(bench_files, top):
    pattern = re.compile(r"^\s*" + re.escape(top) + r"\s*(?:#\s*\(.*?\)\s*)?([A-Za-z_]\w*)\s*\(", re.M | re.S)
    for path in bench_files:
        with open(path) as handle:
            text = COMMENT.sub(lambda m: m.group(0) if m.group(0).startswith('"') else "", handle.read())
        found = pattern.findall(text)
        if found:
            return found[0]
    raise RegisterError(f"no instance of {top} found in the bench files")


def probe(arguments):
    with open(arguments.design) as handle:
        design = json.load(handle)
    for key in ("top", "files", "bench"):
        if key not in design:
            raise RegisterError(f"{arguments.design}: no '{key}'")
    bench = design["bench"]
    modules = read_rtl(design["files"])
    mapper = Mapper(modules, design["top"])
    cells = read_netlist(arguments.netlist)
    groups, elements, gates, gate_index, roots = build_groups(cells, mapper, arguments.track_vector or [])
    dut = bench_instance(bench["files"], design["top"])

    write_probe(arguments.probe, arguments.netlist, dut, groups, elements, gates, gate_index)
    with open(arguments.probe, "a") as handle:
        handle.write(f"bind {bench['top']} {PROBE_MODULE} u_{PROBE_MODULE} (\n"
                     "  .clk      (clk),\n"
                     "  .measuring(measuring)\n"
                     ");\n")
    for element in elements:
        element.pop("expression")
        element["gate"] = gates[gate_index[element["gate"]]]["name"] if element["gate"] else None
    mapping = {
        "generated_by": SCRIPT,
        "design": arguments.design,
        "netlist": arguments.netlist,
        "top": design["top"],
        "bench_top": bench["top"],
        "clock_roots": roots,
        "groups": groups,
        "elements": elements,
        "gates": gates,
        "without_flops": unclocked_registers(modules, groups, design["top"]),
    }
    for group in mapping["groups"]:
        group["gates"] = [gates[gate_index[g]]["name"] for g in group["gates"]]
    with open(arguments.map, "w") as handle:
        json.dump(mapping, handle, indent=1)
        handle.write("\n")
    flops = sum(group["flops"] for group in groups)
    print(f"register groups: {len(groups)} groups, {flops} flops, {len(elements)} elements, "
          f"{len(gates)} clock gates; probe {arguments.probe}")


# report

LINE = re.compile(PREFIX + r" (?:(window) cycles (\d+) first_ns ([\d.]+) last_ns ([\d.]+)"
                  r"|(gate|group|element) (\d+) (\S+) (\d+)|(end)|closed_changes (\d+) first (-?\d+))$")
FIGURE = re.compile(r"^FIGURE (\w+)_(from|to)_ns (\d+(?:\.\d+)?)$")


def read_log(path, test, mapping, period):
    try:
        handle = open(path)
    except OSError as error:
        raise RegisterError(f"{path}: {error.strerror}")
    window = None
    closed = None
    counts = {"gate": {}, "group": {}, "element": {}}
    figures = {}
    ended = False
    passed = False
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith(PREFIX):
                match = LINE.match(line)
                if not match:
                    raise RegisterError(f"{path}:{number}: unparsed line: {line}")
                if match.group(1):
                    if window:
                        raise RegisterError(f"{path}:{number}: a second probe report")
                    window = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
                elif match.group(5):
                    kind, index, name, value = match.group(5), int(match.group(6)), match.group(7), int(match.group(8))
                    records = mapping[kind + "s"]
                    key = "group" if kind == "group" else "name"
                    if index >= len(records) or records[index][key] != name:
                        raise RegisterError(f"{path}:{number}: {kind} {index} {name} is not in the map; "
                                            "the probe is older than the map")
                    if index in counts[kind]:
                        raise RegisterError(f"{path}:{number}: {kind} {index} reported twice")
                    counts[kind][index] = value
                elif match.group(9):
                    ended = True
                else:
                    closed = (int(match.group(10)), int(match.group(11)))
            match = FIGURE.match(line)
            if match and match.group(1) == test:
                figures[match.group(2)] = float(match.group(3))
            if line.startswith("BENCH PASS"):
                passed = True
    if not passed:
        raise RegisterError(f"{path}: the bench did not pass (no BENCH PASS line)")
    if "from" not in figures or "to" not in figures:
        raise RegisterError(f"{path}: no measurement window (FIGURE {test}_from_ns and {test}_to_ns)")
    if not window or not ended or closed is None:
        raise RegisterError(f"{path}: no complete probe report")
    for kind in counts:
        expected = len(mapping[kind + "s"])
        if len(counts[kind]) != expected:
            raise RegisterError(f"{path}: {len(counts[kind])} of {expected} {kind} counts reported")

    cycles, first_ns, last_ns = window
    from_ns, to_ns = figures["from"], figures["to"]
    span = (to_ns - from_ns) / period
    # the figures are printed to the nanosecond
    slack = 1.0 + period
    if cycles <= 0 or abs(cycles - span) > 2.0 or not (from_ns - 1.0 <= first_ns <= from_ns + slack) \
            or not (to_ns - slack <= last_ns <= to_ns + 1.0):
        raise RegisterError(f"{path}: probe window of {cycles} cycles from {first_ns:.1f} to {last_ns:.1f} ns "
                            f"does not match the bench's {from_ns:.0f} to {to_ns:.0f} ns at {period} ns")

    if closed[0]:
        name = mapping["elements"][closed[1]]["name"]
        raise RegisterError(f"{path}: {closed[0]} changes of gated flops at edges with the gate closed, first {name}: "
                            "values and enables are not read on the same edges")
    return {"cycles": cycles, "from_ns": from_ns, "to_ns": to_ns, "counts": counts}


def percent(value):
    return "" if value is None else f"{100.0 * value:.2f}"


def gate_text(group, unit):
    if not group["gates"]:
        return "none"
    patterns = defaultdict(int)
    for gate in group["gates"]:
        patterns[re.sub(r"\[\d+\]", "[*]", gate)] += 1
    names = []
    for pattern, count in sorted(patterns.items()):
        short = pattern[len(unit) + 1:] if pattern.startswith(unit + ".") else pattern
        names.append(short if count == 1 else f"{short} x{count}")
    text = ", ".join(names)
    if group["ungated_flops"]:
        text += f" + {group['ungated_flops']} ungated flops"
    return text


def report(arguments):
    with open(arguments.map) as handle:
        mapping = json.load(handle)
    tests = []
    for item in arguments.log:
        test, _, path = item.partition("=")
        if not path:
            raise RegisterError(f"log '{item}' is not given as TEST=PATH")
        tests.append((test, read_log(path, test, mapping, arguments.period_ns)))

    gate_of = {gate["name"]: index for index, gate in enumerate(mapping["gates"])}
    rows = []
    for index, group in enumerate(mapping["groups"]):
        row = {key: group[key] for key in ("unit", "group", "module", "register", "instances", "flops",
                                           "element_kind", "elements", "ungated_flops", "gates")}
        row["gate"] = gate_text(group, group["unit"])
        element_range = range(group["first_element"], group["first_element"] + group["elements"])
        row["element_list"] = [{"name": mapping["elements"][e]["name"], "flops": mapping["elements"][e]["flops"],
                                "gate": mapping["elements"][e]["gate"]} for e in element_range]
        for test, log in tests:
            cycles = log["counts"]
            total = log["cycles"]
            opened = [cycles["gate"][gate_of[g]] for g in group["gates"]]
            share = {
                "gate_open": sum(opened) / (len(opened) * total) if opened else None,
                "change": cycles["group"][index] / total,
                "element_mean_change": (sum(cycles["element"][e] for e in element_range) / (len(element_range) * total)
                                        if len(element_range) > 1 else None),
            }
            row[test] = share
            for position, e in enumerate(element_range):
                row["element_list"][position][test] = cycles["element"][e] / total
        rows.append(row)

    text = table(mapping, tests, rows)
    with open(arguments.text, "w") as handle:
        handle.write(text)
    result = {
        "generated_by": SCRIPT,
        "design": mapping["design"],
        "netlist": mapping["netlist"],
        "period_ns": arguments.period_ns,
        "windows": {test: {k: log[k] for k in ("cycles", "from_ns", "to_ns")} for test, log in tests},
        "groups": rows,
        "without_flops": mapping["without_flops"],
    }
    with open(arguments.json, "w") as handle:
        json.dump(result, handle, indent=1)
        handle.write("\n")
    sys.stdout.write(text)


def table(mapping, tests, rows):
    out = [f"Register groups of {mapping['top']}, generated by {SCRIPT}",
           f"design {mapping['design']}",
           f"netlist {mapping['netlist']}"]
    for test, log in tests:
        out.append(f"{test} window: {log['cycles']} cycles, {log['from_ns']:.0f} to {log['to_ns']:.0f} ns")
    out.append("Shares are percent of the window's cycles. Open is the share with the gate's enable high, the mean")
    out.append("over the group's gates. Change is the share in which any flop of the group changes, and element is")
    out.append("the mean over the group's elements (instances, entries or per-track bits) of each one's change share.")
    out.append("")
    header = ["group", "inst", "flops", "elements", "gate"]
    above = [""] * len(header)
    for test, _ in tests:
        above += [test, "", ""]
        header += ["open", "change", "element"]
    body = []
    unit = None
    for row in sorted(rows, key=lambda r: (r["unit"], natural(r["group"]))):
        if row["unit"] != unit:
            unit = row["unit"]
            body.append([unit] + [""] * (len(header) - 1))
        name = row["group"][len(unit) + 1:] if row["group"] != unit else row["group"]
        elements = "" if row["elements"] == 1 else f"{row['elements']} {row['element_kind']}"
        cells = ["  " + name, str(row["instances"]), str(row["flops"]), elements, row["gate"]]
        for test, _ in tests:
            share = row[test]
            cells += [percent(share["gate_open"]), percent(share["change"]), percent(share["element_mean_change"])]
        body.append(cells)
    total_flops = sum(row["flops"] for row in rows)
    gated_flops = sum(row["flops"] - row["ungated_flops"] for row in rows)
    numeric = {1, 2} | set(range(5, len(header)))
    widths = [max([len(line[i]) for line in [header] + body] + [6 if i >= 5 else 0]) for i in range(len(header))]

    def render(line):
        return "  ".join(cell.rjust(widths[i]) if i in numeric else cell.ljust(widths[i])
                         for i, cell in enumerate(line)).rstrip()

    # a test's name stands over its three columns
    first = len(header) - 3 * len(tests)
    spans = [" " * (sum(widths[:first]) + 2 * first)]
    for position in range(len(tests)):
        columns = widths[first + 3 * position:first + 3 * position + 3]
        spans.append(above[first + 3 * position].center(sum(columns) + 4, "-"))
    out.append("  ".join(spans).rstrip())
    out.append(render(header))
    out.append(render(["-" * w for w in widths]))
    out += [render(line) for line in body]
    out.append("")
    out.append(f"{len(rows)} groups, {total_flops} flops, {gated_flops} of them behind a clock gate")
    if mapping["without_flops"]:
        out.append("Registers of the RTL with no flop in the netlist: " + ", ".join(mapping["without_flops"]))
    out.append("")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="activity of the register groups in the bench's windows")
    commands = parser.add_subparsers(dest="command", required=True)
    make_probe = commands.add_parser("probe", help="map the netlist's flops to RTL registers and write the probe")
    make_probe.add_argument("--design", required=True)
    make_probe.add_argument("--netlist", required=True)
    make_probe.add_argument("--probe", required=True)
    make_probe.add_argument("--map", required=True)
    make_probe.add_argument("--track-vector", action="append", help="a vector with one bit per track")
    make_report = commands.add_parser("report", help="turn the probe's counts into the table")
    make_report.add_argument("--map", required=True)
    make_report.add_argument("--log", action="append", required=True, help="TEST=PATH of a run")
    make_report.add_argument("--period-ns", type=float, required=True)
    make_report.add_argument("--text", required=True)
    make_report.add_argument("--json", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "probe":
            probe(arguments)
        else:
            report(arguments)
    except (RegisterError, OSError, KeyError, json.JSONDecodeError) as error:
        message = error.args[0] if isinstance(error, RegisterError) else f"{type(error).__name__}: {error}"
        print(f"register groups: FAIL: {message}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
