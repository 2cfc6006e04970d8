#!/usr/bin/env python3
import argparse
import csv
import itertools
import json
import math
import pathlib
import re
import sys

TOOL = "sram_power"
NOTE = ("Only the internal power of the SRAM clock pins is corrected. "
        "Every other figure is the sign-off run's own.")


class InputError(Exception):
    pass


def fail(path, line, text):
    where = f"{path}:{line}" if line else str(path)
    raise InputError(f"{where}: {text}")


def opened(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(path, 0, "missing")
    if path.stat().st_size == 0:
        fail(path, 0, "empty")
    return path


# LIBERTY
LIBERTY_TOKEN = re.compile(r"""
    (?P<skip>/\*.*?\*/|//[^\n]*|\\\r?\n|[ \t\r]+)
  | (?P<newline>\n)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
  | (?P<stray>.)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path, text):
    tokens = []
    line = 1
    for found in LIBERTY_TOKEN.finditer(text):
        kind = found.lastgroup
        value = found.group()
        if kind == "stray":
            fail(path, line, f"unexpected character {value!r}")
        if kind == "newline":
            tokens.append(("newline", value, line))
        elif kind == "string":
            tokens.append(("string", value[1:-1], line))
        elif kind != "skip":
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


def parse_liberty(path):
    path = opened(path)
    tokens = liberty_tokens(path, path.read_text(errors="replace"))
    position = 0

    def peek(keep_newlines=False):
        nonlocal position
        while position < len(tokens) and tokens[position][0] == "newline" and not keep_newlines:
            position += 1
        return tokens[position] if position < len(tokens) else ("end", "", tokens[-1][2] if tokens else 0)

    def take(keep_newlines=False):
        nonlocal position
        token = peek(keep_newlines)
        position += 1
        return token

    def body(group, outermost=False):
        while True:
            kind, name, line = take()
            if kind == "punct" and name == "}" and not outermost:
                return
            if kind == "end":
                if outermost:
                    return
                fail(path, line, f"group {group.kind} ({', '.join(group.args)}) is not closed, the file is cut short")
            if kind not in ("word", "string"):
                fail(path, line, f"unexpected {name!r}")
            separator = take()
            if separator[1] == ":":
                parts = []
                while True:
                    token = peek(keep_newlines=True)
                    if token[0] in ("newline", "end") or (token[0] == "punct" and token[1] in (";", "}")):
                        break
                    parts.append(take(keep_newlines=True)[1])
                if peek(keep_newlines=True)[1] == ";":
                    take()
                group.attrs[name] = " ".join(parts)
            elif separator[1] == "(":
                args, current = [], ""
                while True:
                    token = take()
                    if token[0] == "end":
                        fail(path, line, f"{name} ( is not closed")
                    if token[:2] == ("punct", ")"):
                        break
                    if token[:2] == ("punct", ","):
                        args.append(current)
                        current = ""
                    else:
                        current += token[1]
                if current or args:
                    args.append(current)
                after = peek()
                if after[1] == "{":
                    take()
                    child = Group(name, args, line)
                    body(child)
                    group.groups.append(child)
                else:
                    if after[1] == ";":
                        take()
                    group.attrs[name] = args
            else:
                fail(path, line, f"{name} is followed by {separator[1]!r}")

    top = Group("file", [], 0)
    body(top, outermost=True)
    libraries = top.children("library")
    if len(libraries) != 1:
        fail(path, 0, f"{len(libraries)} library groups, one expected")
    return libraries[0]


# BOOLEAN EXPRESSIONS
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'&*|+^()]))")


def parse_expression(text, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = EXPRESSION_TOKEN.match(text, position)
        if not found or found.end() == position:
            fail(where, 0, f"expression {text!r} does not parse at {text[position:]!r}")
        name, constant, operator = found.groups()
        tokens.append(("port", name) if name else ("const", int(constant)) if constant else ("op", operator))
        position = found.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else ("end", None)

    def advance():
        nonlocal index
        token = peek()
        index += 1
        return token

    def either():
        node = both()
        while peek() in (("op", "|"), ("op", "+")):
            advance()
            node = ("or", node, both())
        return node

    def both():
        node = exclusive()
        while True:
            token = peek()
            if token in (("op", "&"), ("op", "*")):
                advance()
            elif not (token[0] in ("port", "const") or token in (("op", "!"), ("op", "("))):
                return node
            node = ("and", node, exclusive())

    def exclusive():
        node = unary()
        while peek() == ("op", "^"):
            advance()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == ("op", "!"):
            advance()
            return ("not", unary())
        token = advance()
        if token == ("op", "("):
            node = either()
            if advance() != ("op", ")"):
                fail(where, 0, f"expression {text!r} has an unclosed bracket")
        elif token[0] in ("port", "const"):
            node = token
        else:
            fail(where, 0, f"expression {text!r} does not parse")
        while peek() == ("op", "'"):
            advance()
            node = ("not", node)
        return node

    if not tokens:
        fail(where, 0, "empty expression")
    tree = either()
    if index != len(tokens):
        fail(where, 0, f"expression {text!r} has text after its end")
    return tree


def ports_of(tree):
    if tree[0] == "port":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(ports_of(node) for node in tree[1:]))


def independent_duty(tree, duty):
    # The timer multiplies the duties at every node, as if each input were independent.
    kind = tree[0]
    if kind == "port":
        return duty(tree[1])
    if kind == "const":
        return float(tree[1])
    if kind == "not":
        return 1.0 - independent_duty(tree[1], duty)
    left = independent_duty(tree[1], duty)
    right = independent_duty(tree[2], duty)
    if kind == "and":
        return left * right
    if kind == "or":
        return 1.0 - (1.0 - left) * (1.0 - right)
    return left * (1.0 - right) + right * (1.0 - left)


def evaluate(tree, values):
    kind = tree[0]
    if kind == "port":
        return values[tree[1]]
    if kind == "const":
        return bool(tree[1])
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


# CELL MODELS
BUS_PIN = re.compile(r"^(.*)\[(\d+):(\d+)\]$")


def expand_pins(name):
    found = BUS_PIN.match(name)
    if not found:
        return [name]
    base, first, last = found.group(1), int(found.group(2)), int(found.group(3))
    step = -1 if first > last else 1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def table_value(group, where, slew):
    values = group.attrs.get("values")
    if values is None:
        fail(where, group.line, f"{group.kind} has no values")
    try:
        rows = [[float(number) for number in row.split(",")] for row in values]
    except ValueError:
        fail(where, group.line, f"{group.kind} values do not parse")
    index = group.attrs.get("index_1")
    if len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0], "scalar"
    # A table that depends on the slew is read at the index nearest to the given slew, not interpolated.
    column = 0
    if index:
        try:
            points = [float(number) for number in index[0].split(",")]
        except ValueError:
            fail(where, group.line, f"{group.kind} index does not parse")
        column = min(range(len(points)), key=lambda position: abs(points[position] - slew))
    flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
    if column >= len(flat):
        fail(where, group.line, f"{group.kind} index and values disagree")
    return flat[column], f"index {column}"


class PowerGroup:
    def __init__(self, when, energy):
        self.when = when
        self.energy = energy


class Cell:
    def __init__(self, name, library, group, slew, energy_unit):
        self.name = name
        self.energy_unit = energy_unit
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.power = {}
        self.lookups = set()
        self.memory = bool(group.children("memory"))
        pins = [(pin, None) for pin in group.children("pin")]
        for bus in group.children("bus"):
            pins.extend((pin, bus.attrs.get("direction")) for pin in bus.children("pin"))
        for pin, inherited in pins:
            for argument in pin.args:
                for bit in expand_pins(argument):
                    direction = pin.attrs.get("direction", inherited)
                    if direction:
                        self.directions[bit] = direction.strip()
                    if "function" in pin.attrs:
                        self.functions[bit] = pin.attrs["function"].strip()
                    if pin.attrs.get("clock", "").strip() == "true":
                        self.clocks.add(bit)
                    groups = []
                    for power in pin.children("internal_power"):
                        energies = []
                        for edge in ("rise_power", "fall_power"):
                            for table in power.children(edge):
                                value, lookup = table_value(table, library, slew)
                                self.lookups.add(lookup)
                                energies.append(value)
                        if not energies:
                            continue
                        when = power.attrs.get("when")
                        tree = parse_expression(when, library) if when else None
                        # A missing edge counts as zero energy in the average of the two edges.
                        groups.append(PowerGroup(tree, sum(energies) / 2))
                    if groups:
                        self.power[bit] = groups

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def kind(self):
        # Buffers, inverters and ties are told apart by their Liberty function alone.
        outputs, inputs = self.outputs(), self.inputs()
        if len(outputs) != 1:
            return None, None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        if not inputs and function in ("0", "1"):
            return "tie", int(function)
        if len(inputs) == 1:
            if function in (inputs[0], f"({inputs[0]})"):
                return "buffer", inputs[0]
            if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
                return "inverter", inputs[0]
        return None, None


class Library:
    def __init__(self, paths, slew):
        self.cells = {}
        for path in paths:
            library = parse_liberty(path)
            unit = library.attrs.get("capacitive_load_unit")
            voltage = library.attrs.get("voltage_unit", '"1V"').strip().strip('"')
            if voltage != "1V":
                fail(path, library.line, f"voltage unit {voltage}, 1V expected")
            if unit is None or len(unit) != 2:
                fail(path, library.line, "no capacitive_load_unit")
            scale = {"pf": 1e-12, "ff": 1e-15}.get(unit[1].strip().lower())
            if scale is None:
                fail(path, library.line, f"capacitive load unit {unit[1]} is not read")
            for group in library.children("cell"):
                if not group.args:
                    fail(path, group.line, "a cell without a name")
                cell = Cell(group.args[0], path, group, slew, float(unit[0]) * scale)
                self.cells[cell.name] = cell
        if not self.cells:
            fail(paths[0], 0, "no cells in the libraries")


# NETLIST
VERILOG_TOKEN = re.compile(r"""
    (?P<skip>//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\s+)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBdDhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
  | (?P<stray>.)
""", re.S | re.X)


class Netlist:
    def __init__(self, path, library, top):
        path = opened(path)
        self.path = path
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.ports = {}
        self.assigns = {}
        text = path.read_text(errors="replace")
        tokens = []
        line = 1
        for found in VERILOG_TOKEN.finditer(text):
            kind, value = found.lastgroup, found.group()
            if kind == "stray":
                fail(path, line, f"unexpected character {value!r}")
            if kind == "escaped":
                tokens.append(("name", value[1:], line))
            elif kind != "skip":
                tokens.append((kind, value, line))
            line += value.count("\n")
        self.tokens = tokens
        self.position = 0
        found_top = False
        while self.position < len(tokens):
            kind, value, line = self.take()
            if value != "module":
                fail(path, line, f"{value!r} outside a module")
            name = self.take()[1]
            if name == top:
                found_top = True
                self.module(library, top)
            else:
                self.skip_module()
        if not found_top:
            fail(path, 0, f"no module {top}")

    def peek(self):
        if self.position >= len(self.tokens):
            fail(self.path, self.tokens[-1][2] if self.tokens else 0, "the netlist ends early, cut short")
        return self.tokens[self.position][1]

    def take(self):
        if self.position >= len(self.tokens):
            fail(self.path, self.tokens[-1][2] if self.tokens else 0, "the netlist ends early, cut short")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            fail(self.path, token[2], f"{value!r} expected, {token[1]!r} found")

    def skip_module(self):
        while self.take()[1] != "endmodule":
            pass

    def range_(self):
        self.expect("[")
        first = int(self.take()[1])
        self.expect(":")
        last = int(self.take()[1])
        self.expect("]")
        return first, last

    def reference(self):
        # One net or constant per bit, most significant first.
        kind, value, line = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.reference())
                token = self.take()
                if token[1] == "}":
                    return bits
                if token[1] != ",":
                    fail(self.path, token[2], f"{token[1]!r} in a concatenation")
        if kind == "constant":
            width, digits = value.split("'")
            digits = digits.lstrip("sS")
            base = {"b": 2, "d": 10, "h": 16}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            width = int(width) if width else 1
            return [("const", (number >> bit) & 1) for bit in reversed(range(width))]
        if kind != "name":
            fail(self.path, line, f"{value!r} where a net was expected")
        if self.peek() == "[":
            self.take()
            bit = self.take()[1]
            token = self.take()
            if token[1] == ":":
                fail(self.path, line, f"part select of {value} is not read")
            return [("net", f"{value}[{bit}]")]
        if value in self.ports and self.ports[value][1]:
            first, last = self.ports[value][1]
            step = -1 if first > last else 1
            return [("net", f"{value}[{bit}]") for bit in range(first, last + step, step)]
        return [("net", value)]

    def module(self, library, top):
        while self.take()[1] != ";":
            pass
        while True:
            kind, value, line = self.take()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                span = self.range_() if self.peek() == "[" else None
                while True:
                    name = self.take()[1]
                    if value != "wire":
                        self.ports[name] = (value, span)
                    token = self.take()
                    if token[1] == ";":
                        break
                continue
            if value == "assign":
                target = self.reference()
                self.expect("=")
                source = self.reference()
                self.expect(";")
                if len(target) != len(source):
                    fail(self.path, line, "assign of unequal widths")
                for bit, driver in zip(target, source):
                    self.assigns[bit[1]] = driver
                continue
            cell = library.cells.get(value)
            if cell is None:
                fail(self.path, line, f"cell {value} is in no library given")
            if self.peek() == "#":
                fail(self.path, line, "parameters on an instance are not read")
            instance = self.take()[1]
            self.expect("(")
            pins = {}
            while True:
                token = self.take()
                if token[1] == ")":
                    break
                if token[1] == ",":
                    continue
                if token[1] != ".":
                    fail(self.path, token[2], "only named connections are read")
                pin = self.take()[1]
                self.expect("(")
                if self.peek() == ")":
                    self.take()
                    continue
                bits = self.reference()
                self.expect(")")
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for name, bit in zip(names, bits):
                    pins[name] = bit
                    if cell.directions.get(name) == "output" and bit[0] == "net":
                        if bit[1] in self.drivers:
                            fail(self.path, line, f"net {bit[1]} has two drivers")
                        self.drivers[bit[1]] = (instance, name)
            self.expect(";")
            if instance in self.cells:
                fail(self.path, line, f"instance {instance} appears twice")
            self.cells[instance] = cell
            self.pins[instance] = pins

    def trace(self, instance, pin):
        # Follow a pin back through buffers and inverters to a tie, a port or a logic output.
        bit = self.pins[instance].get(pin)
        if bit is None:
            return ("open", None, 0)
        inverted = 0
        for _ in range(256):
            if bit[0] == "const":
                return ("const", bit[1] ^ inverted, 0)
            net = bit[1]
            if net in self.assigns:
                bit = self.assigns[net]
                continue
            driver = self.drivers.get(net)
            if driver is None:
                if self.ports.get(net.split("[")[0], ("",))[0] == "input":
                    return ("port", net, inverted)
                return ("undriven", net, inverted)
            cell = self.cells[driver[0]]
            kind, detail = cell.kind()
            if kind == "tie":
                return ("const", detail ^ inverted, 0)
            if kind in ("buffer", "inverter"):
                upstream = self.pins[driver[0]].get(detail)
                if upstream is None:
                    return ("undriven", net, inverted)
                inverted ^= kind == "inverter"
                bit = upstream
                continue
            return ("driver", f"{driver[0]}.{driver[1]}", inverted)
        fail(self.path, 0, f"{instance}.{pin}: a loop of buffers")


# RUN INPUTS
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')


def read_activity(path):
    path = opened(path)
    activity = {}
    applied = False
    with path.open() as lines:
        for number, text in enumerate(lines, 1):
            if not text.startswith("set "):
                applied = applied or "set_power_pin_activity" in text
                continue
            found = ACTIVITY_LINE.match(text)
            if not found:
                fail(path, number, "an activity line that does not parse")
            name = found.group(1).replace("\\", "")
            try:
                density, duty = float(found.group(2)), float(found.group(3))
            except ValueError:
                fail(path, number, "activity figures that do not parse")
            if not (0.0 <= duty <= 1.0) or density < 0 or math.isnan(density):
                fail(path, number, f"activity of {name} out of range")
            activity[name] = (density, duty)
    if not activity:
        fail(path, 0, "no activity")
    if not applied:
        fail(path, 0, "the activity is never applied to the pins, the file is cut short")
    return activity


def read_power(path):
    path = opened(path)
    rows = {}
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    with path.open(newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != header:
            fail(path, 1, f"header {header} expected")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                fail(path, number, f"{len(row)} fields, {len(header)} expected")
            try:
                figures = [float(value) for value in row[2:]]
            except ValueError:
                fail(path, number, "figures that do not parse")
            rows[row[0]] = (row[1], *figures)
    if not rows:
        fail(path, 0, "no instances")
    return rows


def tcl_setting(text, name):
    found = re.search(rf"^set ::so::{name} (.*)$", text, re.M)
    return found.group(1).strip() if found else None


def run_inputs(run, libs):
    script = run / "power" / "power.tcl"
    text = opened(script).read_text()
    here = tcl_setting(text, "here")
    if not here:
        fail(script, 0, "no ::so::here")
    origin = str(pathlib.PurePath(here.strip('"')).parent)

    def local(path):
        # The run may have been moved since it was made: paths inside its old folder are taken from the new one.
        if path == origin or path.startswith(origin + "/"):
            return run / path[len(origin) + 1:]
        return pathlib.Path(path)

    if not libs:
        listed = tcl_setting(text, "libs")
        if not listed:
            fail(script, 0, "no ::so::libs, give --lib")
        libs = [local(path) for path in re.findall(r'"([^"]+)"', listed)]
    annotate = tcl_setting(text, "annotate")
    activity = local(annotate.strip('"')) if annotate else run / "activity" / "activity.tcl"
    return libs, activity


# SRAM CLOCK POWER
class Port:
    def __init__(self, clock):
        self.clock = clock
        self.selects = {}
        self.density = 0.0
        self.independent = 0.0
        self.joint = 0.0


class Sources:
    def __init__(self, netlist, activity, activity_path, unannotated, tolerance):
        self.netlist = netlist
        self.activity = activity
        self.activity_path = activity_path
        self.unannotated = unannotated
        self.tolerance = tolerance

    def duty(self, instance, pin):
        key = f"{instance}.{pin}"
        if key not in self.activity:
            fail(self.activity_path, 0, f"no activity for {key}")
        return self.activity[key][1]


def joint_duty(tree, selects):
    # Pins on one root are one variable (equal or complementary), ties are fixed, the rest stay independent.
    roots = sorted({select["root"] for select in selects.values() if select["kind"] != "const"})
    duty = {}
    for select in selects.values():
        if select["kind"] != "const":
            duty.setdefault(select["root"], select["root_duty"])
    total = 0.0
    for values in itertools.product((0, 1), repeat=len(roots)):
        state = dict(zip(roots, values))
        weight = 1.0
        for root, value in state.items():
            weight *= duty[root] if value else 1.0 - duty[root]
        if weight == 0.0:
            continue
        pins = {}
        for pin, select in selects.items():
            pins[pin] = bool(select["value"] if select["kind"] == "const" else state[select["root"]] ^ select["inverted"])
        if evaluate(tree, pins):
            total += weight
    return total


def describe(select):
    if select["kind"] == "const":
        return f"{select['value']}"
    sign = "~" if select["inverted"] else ""
    return f"{sign}{select['root']}"


def trace_select(sources, instance, name):
    kind, root, inverted = sources.netlist.trace(instance, name)
    pin_duty = sources.duty(instance, name)
    select = {"kind": kind, "root": root, "inverted": inverted, "value": root if kind == "const" else None,
              "duty": pin_duty}
    where = f"{instance}.{name}"
    if kind == "const":
        if abs(pin_duty - root) > sources.tolerance:
            fail(sources.activity_path, 0, f"{where} is tied to {root} but its duty is {pin_duty:.4f}")
        return select
    if kind in ("open", "undriven"):
        fail(sources.netlist.path, 0, f"{where} is driven from net {root}, which has no driver and no activity")
    if root not in sources.activity:
        fail(sources.activity_path, 0, f"{where} is driven from {root}, which has no activity")
    root_duty = sources.activity[root][1]
    if abs((1.0 - root_duty if inverted else root_duty) - pin_duty) > sources.tolerance:
        fail(sources.activity_path, 0, f"{where} has duty {pin_duty:.4f} but its source {root} has "
             f"{root_duty:.4f}{' before an inverter' if inverted else ''}")
    select["root_duty"] = 1.0 - pin_duty if inverted else pin_duty
    return select


def share_roots(sources, instance, selects):
    # Pins on one source take one duty, so that the joint states stay a distribution.
    shared = {}
    for select in selects.values():
        if select["kind"] != "const":
            shared.setdefault(select["root"], []).append(select)
    for root, members in shared.items():
        duties = [member["root_duty"] for member in members]
        if max(duties) - min(duties) > sources.tolerance:
            fail(sources.activity_path, 0, f"{instance}: the pins on {root} have duties {duties} that disagree")
        for member in members:
            member["root_duty"] = duties[0]


def analyse_sram(sources, instance, cell):
    ports = []
    other = 0.0
    for pin in cell.inputs():
        groups = cell.power.get(pin)
        if not groups:
            continue
        key = f"{instance}.{pin}"
        if key in sources.unannotated:
            fail("unannotated.txt", 0, f"{key} had no activity in the sign-off power run")
        if key not in sources.activity:
            if sources.netlist.pins[instance].get(pin, ("open",))[0] == "net":
                fail(sources.activity_path, 0, f"no activity for {key}")
            continue
        density = sources.activity[key][0]

        def duty(name):
            return sources.duty(instance, name)

        if pin not in cell.clocks or not any(group.when for group in groups):
            for group in groups:
                share = independent_duty(group.when, duty) if group.when else 1.0
                other += group.energy * cell.energy_unit * share * density
            continue

        port = Port(pin)
        port.density = density
        names = set().union(*(ports_of(group.when) for group in groups if group.when))
        port.selects = {name: trace_select(sources, instance, name) for name in sorted(names)}
        share_roots(sources, instance, port.selects)
        for group in groups:
            energy = group.energy * cell.energy_unit * density
            if group.when is None:
                port.independent += energy
                port.joint += energy
                continue
            port.independent += energy * independent_duty(group.when, duty)
            port.joint += energy * joint_duty(group.when, port.selects)
        ports.append(port)
    return ports, other


# REPORT
def mw(watts):
    return f"{watts * 1e3:.3f}"


def numeric(value):
    try:
        float(str(value).rstrip("%"))
        return True
    except ValueError:
        return False


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    right = [all(numeric(row[column]) for row in rows) for column in range(len(header))]
    for row in [header, ["-" * width for width in widths]] + rows:
        print("  ".join(str(value).rjust(width) if flush else str(value).ljust(width)
                        for value, width, flush in zip(row, widths, right)).rstrip())


def main():
    parser = argparse.ArgumentParser(
        description="Recompute the SRAM clock-pin internal power of a sign-off run with the selects' true joint states.")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--lib", nargs="+", help="Liberty files, in place of those of the run's power script")
    parser.add_argument("--netlist", help="netlist, in place of the run's layout/final.v")
    parser.add_argument("--clock-slew", type=float, default=0.1,
                        help="slew in ns at which a non-scalar energy table is read (nearest index)")
    parser.add_argument("--match", type=float, default=0.03,
                        help="largest relative gap between the reproduced and sign-off SRAM internal power")
    parser.add_argument("--duty-tolerance", type=float, default=0.01,
                        help="largest duty gap between pins found to share a source")
    parser.add_argument("--limit-mw", type=float, help="fail when the corrected block power is above this")
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    if not run.is_dir():
        raise InputError(f"{run}: no such run folder")
    report_path = opened(run / "report.json")
    try:
        report = json.loads(report_path.read_text())
        top = report["top"]
        signoff_watts = float(report["figures"]["power_mw"]) * 1e-3
    except (ValueError, KeyError, TypeError) as error:
        fail(report_path, 0, f"no power figure ({error})")

    libs, activity_path = run_inputs(run, args.lib)
    library = Library(libs, args.clock_slew)
    netlist = Netlist(args.netlist or run / "layout" / "final.v", library, top)
    activity = read_activity(activity_path)
    power_path = run / "power" / "instances.tsv"
    power = read_power(power_path)
    unannotated_path = run / "power" / "unannotated.txt"
    if not unannotated_path.is_file():
        fail(unannotated_path, 0, "missing")
    unannotated = set(unannotated_path.read_text().split())

    # Instance table against the run's figure
    table_watts = sum(row[4] for row in power.values())
    if abs(table_watts - signoff_watts) > 1e-3 * signoff_watts:
        fail(power_path, 0, f"the instances add up to {mw(table_watts)} mW, report.json gives "
             f"{mw(signoff_watts)} mW: the table is cut short or from another run")

    sources = Sources(netlist, activity, activity_path, unannotated, args.duty_tolerance)
    srams = sorted(instance for instance, cell in netlist.cells.items() if cell.memory)
    if not srams:
        fail(netlist.path, 0, "no SRAM instances")

    # Both models per SRAM
    rows = []
    connections = []
    lookups = set()
    total_delta = 0.0
    mismatches = []
    for instance in srams:
        cell = netlist.cells[instance]
        if instance not in power:
            fail(power_path, 0, f"no row for {instance}")
        if power[instance][0] != cell.name:
            fail(power_path, 0, f"{instance} is a {power[instance][0]} in the table and a {cell.name} in the netlist")
        ports, other = analyse_sram(sources, instance, cell)
        lookups |= cell.lookups
        independent = sum(port.independent for port in ports)
        joint = sum(port.joint for port in ports)
        internal, total = power[instance][1], power[instance][4]
        reproduced = independent + other
        gap = (reproduced - internal) / internal if internal else 0.0
        if abs(gap) > args.match:
            mismatches.append(f"{instance}: reproduced {mw(reproduced)} mW, sign-off {mw(internal)} mW")
        total_delta += joint - independent
        rows.append([instance, cell.name, mw(independent), mw(reproduced), mw(internal),
                     f"{round(100 * gap, 2) + 0.0:+.2f}%", mw(total), mw(joint), mw(joint - independent)])
        for port in ports:
            if port.density == 0.0:
                continue
            connections.append([instance, port.clock, f"{port.density / 2e6:.2f}",
                                "  ".join(f"{name}={describe(select)} ({select['duty']:.4f})"
                                          for name, select in sorted(port.selects.items())),
                                mw(port.independent), mw(port.joint)])

    # Printout
    print(f"Run {run}")
    print(f"Libraries: {', '.join(str(path) for path in libs)}")
    if lookups == {"scalar"}:
        print("Energy per clock edge: every table is scalar, so the clock slew does not enter.")
    else:
        print(f"Energy per clock edge: non-scalar tables read at the index nearest {args.clock_slew} ns "
              f"({', '.join(sorted(lookups))}).")
    print()
    print("Select connections (the source after buffers and inverters, ~ for an inverted one, and the pin's duty)")
    print_table(["instance", "clock", "edges MHz", "selects", "indep. mW", "joint mW"], connections)
    print()
    print("SRAM power in mW: (a) clock pins with independent selects, as sign-off computes them; "
          "(b) clock pins with the joint states")
    print_table(["instance", "macro", "clock (a)", "all pins (a)", "sign-off int.", "gap",
                 "sign-off total", "clock (b)", "(b) - (a)"], rows)
    print()
    if mismatches:
        print(f"{TOOL}: FAIL the independent model misses the sign-off internal power by more than "
              f"{100 * args.match:.0f}%:")
        for line in mismatches:
            print(f"  {line}")
        return 1

    corrected = signoff_watts + total_delta
    print(f"Sign-off block power      {mw(signoff_watts)} mW")
    print(f"SRAM clock correction     {total_delta * 1e3:+.3f} mW over {len(srams)} SRAMs")
    print(f"Corrected block power     {mw(corrected)} mW")
    print(NOTE)
    if args.limit_mw is not None:
        if corrected * 1e3 > args.limit_mw:
            print(f"{TOOL}: FAIL corrected power {mw(corrected)} mW is above the limit of {args.limit_mw} mW "
                  f"(sign-off {mw(signoff_watts)} mW)")
            return 1
        print(f"{TOOL}: PASS corrected power {mw(corrected)} mW is within {args.limit_mw} mW "
              f"(sign-off {mw(signoff_watts)} mW)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"{TOOL}: FAIL {error}", file=sys.stderr)
        sys.exit(1)
