#!/usr/bin/env python3
import argparse
import collections
import csv
import hashlib
import math
import pathlib
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
CLOCK_PORTS = ("clk", "ring_clk")
SRAM_PORTS = ("A", "B")
REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_[a-z]*lgcp_\d+$")
FLOP = re.compile(r"sg13g2_(s?dfr\w*|dlh\w*|dll\w*)$")
SRAM = re.compile(r"RM_IHPSG13_")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tie)\w*$")
FILLER = re.compile(r"sg13g2_fill_(\d+)$")
UNIT = re.compile(r"(u_[A-Za-z0-9_]+)\.")
LOCAL_NET_LOADS = 16
RAIL_SNAP = 2.0
FFT_WIDTH = 13
MUX_NODE = 0.5
WRITE_LOAD = 0.125

# CLOCK GATES ON ENABLES THAT THE RTL ALREADY HAS
MASK_BITS = [rf"u_masks\.count\[({'|'.join(str(10 * mask + bit) for bit in range(10))})\]\$" for mask in range(4)]
GATING = [
    ("readout buffer", r"u_readout\.buffer\[", [("duty", "u_hist.u_pipe.rdo_rvalid")]),
    ("readout control and port", r"u_readout\.(?!buffer)", [("duty", "u_readout.active")]),
    ("readout data in the pipe", r"u_hist\.u_pipe\.rdo_rdata\[", [("duty", "u_hist.u_pipe.rdo_rvalid")]),
] + [
    ("mask counts", pattern, [("rate", f"u_masks.count[{10 * mask}]"), ("duty", "u_magnitude.upd_first")])
    for mask, pattern in enumerate(MASK_BITS)
] + [
    ("ingest samples", r"u_ingest\.sample_data\[", [("port", "smp_valid")]),
    ("ingest writes", r"u_ingest\.write_(data|address)\[", [("duty", "u_ingest.sample_valid")]),
    ("sweeper position", r"u_hist\.u_sweep\.(addr|bank)\[", [("rate", "u_hist.u_sweep.bank[0]")]),
    ("sweeper timer", r"u_hist\.u_sweep\.timer\[", [("rate", "u_hist.u_sweep.timer[0]")]),
    ("pipe sweep lane", r"u_hist\.u_pipe\.(s\d|sh\d)_(key|data|bank_select)", [("duty", "u_hist.u_pipe.s0_valid")]),
    ("ring image", r"u_ring_node\.image\[", [("sum", r"u_ring_node\.image\[")]),
]

# BUSY SHARE OF EACH UNIT FOR OPERAND ISOLATION
BUSY = [
    ("u_fft", [("edges", "u_fft.u_gate_stage1.u_icg")]),
    ("u_window", [("duty", "u_window.win_valid")]),
    ("u_magnitude", [("duty", "u_magnitude.valid_pipe[0]")]),
    ("u_hist", [("duty", "u_hist.u_pipe.u0_valid"), ("duty", "u_hist.u_pipe.s0_valid")]),
    ("u_ingest", [("duty", "u_ingest.read_enable")]),
    ("u_readout", [("duty", "u_readout.active")]),
]

# REGISTER GROUPS, FIRST MATCH WINS
GROUPS = [
    (r"u_fft\.u_stage(\d)\.g_shift\.line\[", "fft stage {0} delay line"),
    (r"u_fft\.u_stage(1)\.tail\[", "fft stage {0} delay line"),
    (r"u_fft\.u_stage(\d)\.", "fft stage {0} pipeline"),
    (r"u_fft\.u_rotator\d\.", "fft rotators"),
    (r"u_fft\.u_twiddle\d\.", "fft twiddle generators"),
    (r"u_fft\.", "fft input and output"),
    (r"u_hist\.u_pipe\.", "histogram pipe"),
    (r"u_hist\.(g_read|read_pending)", "histogram bank read registers"),
    (r"u_hist\.u_sweep\.", "histogram sweeper"),
    (r"u_hist\.", "histogram control and clear"),
    (r"u_readout\.buffer\[", "readout buffer"),
    (r"u_readout\.", "readout control and port"),
    (r"u_masks\.", "masks"),
    (r"u_ingest\.", "ingest"),
    (r"u_window\.", "window"),
    (r"u_magnitude\.", "magnitude"),
    (r"u_(cfg_cdc|ring_node|\w+_reset_sync)\.", "configuration, ring and resets"),
]


class InputError(Exception):
    pass


def fail(path, line, text):
    where = f"{path}:{line}" if line else str(path)
    raise InputError(f"{where}: {text}")


def opened(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    return path


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def short_domain(domain):
    name = domain.removesuffix(".u_icg")
    name = re.sub(r"^u_fft\.u_gate_", "", name)
    name = re.sub(r"^u_hist\.g_read(\[\d+\])\.u_gate$", r"read\1", name)
    return re.sub(r"^u_cfg_cdc\.u_(\w+)_transfer\.u_(\w+)_gate$", r"\1 \2", name)


def unit_of(name):
    found = UNIT.match(name)
    return found.group(1) if found else None


# POWER REPORT
def read_power(path):
    path = opened(path)
    rows = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(path, 1, "not a per-instance power table")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(path, number, f"{len(fields)} fields, 6 expected")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(path, number, "a power that is not a number")
            if not all(math.isfinite(value) for value in values):
                fail(path, number, "a power that is not finite")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(path, 0, "no instance rows")
    return rows, number


# ACTIVITY
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    path = opened(path)
    pins = {}
    lines = 0
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            lines = number
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            found = ACTIVITY.match(line)
            if not found:
                fail(path, number, "an activity line that does not parse")
            try:
                pins[plain(found.group(1))] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                fail(path, number, "an activity that is not a number")
    if not pins:
        fail(path, 0, "no activity lines")
    for port in CLOCK_PORTS:
        if port not in pins or pins[port][0] <= 0:
            fail(path, 0, f"no toggling activity on the clock port {port}")
    return pins, lines


# NETLIST
STATEMENT = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
SKIP = ("module", "input", "output", "inout", "wire", "endmodule", "//")


class Netlist:
    def __init__(self, path):
        path = opened(path)
        self.path = path
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        text = path.read_text()
        if "endmodule" not in text:
            fail(path, 0, "no endmodule, the netlist is cut short")
        modules = re.findall(r"^\s*module\s", text, re.M)
        if len(modules) != 1:
            fail(path, 0, f"{len(modules)} modules, a flat netlist expected")
        line = 1
        for statement in text.split(";"):
            start = line
            line += statement.count("\n")
            body = statement.strip()
            if not body or body.startswith(SKIP):
                continue
            if body.startswith("assign"):
                fail(path, start, "assign statements are not read")
            found = STATEMENT.match(body)
            if not found:
                fail(path, start, "a statement that does not parse")
            cell, instance, connections = found.groups()
            instance = plain(instance)
            pins = {}
            for pin, nets in CONNECTION.findall(connections):
                nets = [plain(net) for net in nets.strip().strip("{}").split(",") if net.strip()]
                pins[pin] = nets
                for net in nets:
                    if pin in OUTPUT_PINS:
                        if net in self.drivers:
                            fail(path, start, f"net {net} has two drivers")
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
            if not pins and not cell.startswith("sg13g2_fill"):
                fail(path, start, f"instance {instance} has no connections")
            self.cells[instance] = cell
            self.pins[instance] = pins
        if not self.cells:
            fail(path, 0, "no instances")

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        return nets[0] if len(nets) == 1 else None


# CLOCK NETWORK
class ClockNetwork:
    def __init__(self, netlist):
        self.domain = {}
        self.root = {}
        self.buffers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.gates = {}
        self.strays = []
        for port in CLOCK_PORTS:
            self.trace(netlist, port, port, port)
        self.buffers_all = {instance for buffers in self.buffers.values() for instance in buffers}

    def trace(self, netlist, net, domain, root):
        self.root[domain] = root
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.loads.get(net, []):
                cell = netlist.cells[instance]
                if REPEATER.match(cell):
                    self.domain[instance] = domain
                    self.buffers[domain].append(instance)
                    out = netlist.net(instance, "X") or netlist.net(instance, "Y")
                    if out:
                        stack.append(out)
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    self.domain[instance] = domain
                    self.sinks[domain].append((instance, pin))
                    self.gates[instance] = domain
                    out = netlist.net(instance, "GCLK")
                    if out:
                        self.trace(netlist, out, instance, root)
                elif (FLOP.match(cell) and pin == "CLK") or (SRAM.match(cell) and pin.endswith("_CLK")):
                    self.domain.setdefault(instance, domain)
                    self.sinks[domain].append((instance, pin))
                else:
                    self.strays.append((domain, instance, pin))


# KINDS AND UNITS
def kind_of(instance, cell, clocks):
    if SRAM.match(cell):
        return "SRAM"
    if CLOCK_GATE.match(cell) or (REPEATER.match(cell) and instance in clocks.buffers_all):
        return "clock tree"
    if FLOP.match(cell):
        return "register"
    if PHYSICAL.match(cell):
        return "other"
    return "combinational"


def assign_units(netlist, clocks):
    units = {}
    for instance, cell in netlist.cells.items():
        unit = "(fill)" if FILLER.match(cell) else unit_of(instance)
        if unit:
            units[instance] = unit
    for domain, buffers in clocks.buffers.items():
        owner = unit_of(domain) if domain not in CLOCK_PORTS else None
        for instance in buffers:
            units[instance] = owner or f"{domain} tree"

    # Cells without a hierarchical name take the unit of most of their neighbours on local nets.
    neighbours = collections.defaultdict(set)
    for net, loads in netlist.loads.items():
        ends = list(loads)
        if net in netlist.drivers:
            ends.append(netlist.drivers[net])
        if len(ends) > LOCAL_NET_LOADS:
            continue
        members = {instance for instance, _ in ends}
        for instance in members:
            neighbours[instance] |= members - {instance}
    open_cells = sorted(instance for instance in netlist.cells if instance not in units)
    for _ in range(50):
        found = {}
        for instance in open_cells:
            votes = collections.Counter(units[other] for other in neighbours[instance] if other in units)
            if votes:
                found[instance] = max(votes.items(), key=lambda vote: (vote[1], vote[0]))[0]
        if not found:
            break
        units.update(found)
        open_cells = [instance for instance in open_cells if instance not in units]
    for instance in open_cells:
        units[instance] = "(no unit)"
    guessed = len([instance for instance, cell in netlist.cells.items()
                   if not unit_of(instance) and not FILLER.match(cell)])
    return units, guessed


# FLOP COST MODEL
def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[row]) + [vector[row]] for row in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(rows[row][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        if abs(rows[column][column]) < 1e-30:
            raise InputError("the flop power does not separate into clock and data terms")
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                rows[row] = [a - factor * b for a, b in zip(rows[row], rows[column])]
    return [rows[row][size] / rows[row][row] for row in range(size)]


def fit_flops(samples):
    # power = leakage + energy per clock edge * edges/s + energy per output toggle * toggles/s
    normal = [[0.0] * 3 for _ in range(3)]
    right = [0.0] * 3
    for edges, toggles, power in samples:
        terms = (1.0, edges, toggles)
        for row in range(3):
            right[row] += terms[row] * power
            for column in range(3):
                normal[row][column] += terms[row] * terms[column]
    base, per_edge, per_toggle = solve(normal, right)
    residual = [power - base - per_edge * edges - per_toggle * toggles for edges, toggles, power in samples]
    spread = math.sqrt(sum(value * value for value in residual) / len(residual))
    return base, per_edge, per_toggle, spread


# IR DROP AT THE WORST POINT
class Grid:
    def __init__(self, folder, net):
        self.voltage = opened(pathlib.Path(folder) / f"{net}.voltage.csv")
        self.current = opened(pathlib.Path(folder) / f"{net}.current.csv")
        self.points = []
        with self.voltage.open() as handle:
            reader = csv.reader(handle)
            if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(self.voltage, 1, "not a voltage table")
            for number, row in enumerate(reader, 2):
                try:
                    self.points.append((plain(row[0]), float(row[3]), float(row[4]), float(row[5])))
                except (ValueError, IndexError):
                    fail(self.voltage, number, "a row that does not parse")
        self.stacks = []
        self.rail_ends = collections.defaultdict(lambda: [math.inf, -math.inf])
        with self.current.open() as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if not header or header[-1] != "Current" or len(header) != 7:
                fail(self.current, 1, "not a segment current table")
            for number, row in enumerate(reader, 2):
                try:
                    first, x0, y0, second, x1, y1, amps = row
                    x0, y0, x1, y1, amps = float(x0), float(y0), float(x1), float(y1), float(amps)
                except ValueError:
                    fail(self.current, number, "a row that does not parse")
                if {first, second} == {"Metal1", "Metal2"}:
                    # The Metal1 end can sit on a cell pin off the rail. The Metal2 end is on the via.
                    self.stacks.append((x1, y1, amps) if second == "Metal2" else (x0, y0, amps))
                elif first == second == "Metal1" and y0 == y1:
                    ends = self.rail_ends[y0]
                    ends[0] = min(ends[0], x0, x1)
                    ends[1] = max(ends[1], x0, x1)
        if not self.points or not self.stacks:
            fail(self.current, 0, "no rail via stacks found")
        self.rail_ys = {y for _, y, _ in self.stacks}

    def worst(self, supply):
        return max(self.points, key=lambda point: abs(supply - point[3]))

    def rail(self, y):
        rails = [rail for rail in self.rail_ys if abs(rail - y) <= RAIL_SNAP]
        if not rails:
            raise InputError(f"{self.current}: no Metal1 rail within {RAIL_SNAP} um of y = {y}")
        return min(rails, key=lambda rail: abs(rail - y))

    def section(self, x, y):
        rail = self.rail(y)
        stacks = sorted((sx, amps) for sx, sy, amps in self.stacks if sy == rail)
        west = [stack for stack in stacks if stack[0] <= x]
        east = [stack for stack in stacks if stack[0] > x]
        return rail, (west[-1] if west else None), (east[0] if east else None), self.rail_ends[rail]

    def drop(self, x, y, radius, supply):
        found = [abs(supply - point[3]) for point in self.points
                 if abs(point[1] - x) <= radius and abs(point[2] - y) <= 1.0]
        return max(found) if found else 0.0


class Placement:
    def __init__(self, path):
        self.path = opened(path)
        self.rows = []
        self.cells = {}
        self.grid = hashlib.sha256()
        section = None
        with self.path.open() as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("ROW "):
                    fields = line.split()
                    try:
                        self.rows.append((float(fields[3]) / 1000, float(fields[4]) / 1000,
                                          int(fields[7]), float(fields[11]) / 1000))
                    except (ValueError, IndexError):
                        fail(self.path, number, "a ROW that does not parse")
                elif line.startswith(("COMPONENTS ", "SPECIALNETS ")):
                    section = line.split()[0]
                elif line.startswith("END "):
                    section = None
                elif section == "SPECIALNETS":
                    self.grid.update(line.encode())
                elif section == "COMPONENTS" and line.lstrip().startswith("- "):
                    found = re.match(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if found:
                        name, cell, x, y = found.groups()
                        self.cells[plain(name)] = (cell, int(x) / 1000, int(y) / 1000)
        if not self.rows or not self.cells:
            fail(self.path, 0, "no rows or no placed components")
        self.height = min(abs(a[1] - b[1]) for a, b in zip(self.rows, self.rows[1:]) if a[1] != b[1])

    def usage(self, x0, x1, y0, y1):
        sites = filled = 0.0
        for rx, ry, count, step in self.rows:
            if ry < y0 - 1e-6 or ry + self.height > y1 + 1e-6:
                continue
            sites += max(0.0, min(x1, rx + count * step) - max(x0, rx)) / step
        cells = 0
        for cell, x, y in self.cells.values():
            if SRAM.match(cell) or not (x0 - 1e-6 <= x < x1 - 1e-6 and y0 - 1e-6 <= y < y1 - 1e-6):
                continue
            found = FILLER.match(cell)
            if found:
                filled += int(found.group(1))
            else:
                cells += 1
        return sites, (1 - filled / sites) if sites else None, cells


# REPORT
def table(title, header, rows, note=None):
    print()
    print(title)
    print("=" * len(title))
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    for index, row in enumerate(text):
        if index:
            cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        else:
            cells = [value.ljust(width) for value, width in zip(row, widths)]
        print("  ".join(cells).rstrip())
    if note:
        print(note)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def report(args):
    power, power_lines = read_power(args.instances)
    activity, activity_lines = read_activity(args.activity)
    netlist = Netlist(args.netlist)
    print("power_breakdown: read")
    print(f"  {args.instances} ({power_lines} lines, {len(power)} instances)")
    print(f"  {args.netlist} ({len(netlist.cells)} instances)")
    print(f"  {args.activity} ({activity_lines} lines, {len(activity)} pins and ports)")
    layouts = load_ir(args, power) if args.ir else None

    # CROSS-CHECKS
    missing = [instance for instance in netlist.cells if instance not in power]
    if missing:
        raise InputError(f"{args.instances}: {len(missing)} netlist instances have no power row, "
                         f"for example {missing[0]}")
    extra = [name for name, row in power.items() if name not in netlist.cells and not PHYSICAL.match(row[0])]
    if extra:
        raise InputError(f"{args.instances}: {len(extra)} rows name no netlist instance, for example {extra[0]}")
    wrong = [instance for instance, cell in netlist.cells.items() if power[instance][0] != cell]
    if wrong:
        raise InputError(f"{args.instances}: {wrong[0]} is a {power[wrong[0]][0]} there and a "
                         f"{netlist.cells[wrong[0]]} in the netlist")
    clocks = ClockNetwork(netlist)
    if clocks.strays:
        domain, instance, pin = clocks.strays[0]
        raise InputError(f"{args.netlist}: the clock of {domain} reaches {instance} pin {pin}, "
                         f"which is no buffer, gate, flop or SRAM clock ({len(clocks.strays)} such pins)")
    flops = [instance for instance, cell in netlist.cells.items() if FLOP.match(cell)]
    unclocked = [instance for instance in flops if instance not in clocks.domain]
    if unclocked:
        raise InputError(f"{args.netlist}: {len(unclocked)} flops are not reached from a clock port, "
                         f"for example {unclocked[0]}")

    def toggles(pin):
        if pin not in activity:
            raise InputError(f"{args.activity}: no activity for {pin}")
        return activity[pin][0]

    def output_toggles(instance):
        return toggles(f"{instance}.Q") if netlist.pins[instance].get("Q") else 0.0

    frequency = {port: toggles(port) / 2 for port in CLOCK_PORTS}
    units, guessed = assign_units(netlist, clocks)
    total = sum(row[4] for row in power.values())

    def root_of(instance):
        return clocks.root[clocks.domain[instance]]

    def edges(instance, pin="CLK"):
        return toggles(f"{instance}.{pin}") / 2 / frequency[root_of(instance)]

    # POWER BY KIND AND UNIT
    kinds = ["SRAM", "register", "clock tree", "combinational", "other"]
    by_kind = collections.Counter()
    count_kind = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    for instance, row in power.items():
        cell = row[0]
        kind = kind_of(instance, cell, clocks)
        by_kind[kind] += row[4]
        count_kind[kind] += 1
        by_unit[units.get(instance, "(fill)")][kind] += row[4]
    table("Power by kind", ["kind", "cells", "mW", "share"],
          [[kind, count_kind[kind], mw(by_kind[kind]), f"{by_kind[kind] / total:.1%}"] for kind in kinds]
          + [["total", sum(count_kind.values()), mw(total), "100.0%"]],
          "clock tree: clock gates and the buffers traced from clk and ring_clk; "
          "other: tie, fill and antenna cells")
    order = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    table("Power by unit (mW)", ["unit"] + kinds + ["total"],
          [[unit] + [mw(by_unit[unit][kind]) for kind in kinds] + [mw(sum(by_unit[unit].values()))]
           for unit in order],
          f"{guessed} cells without a hierarchical name take the unit of most of their neighbours "
          f"on nets of up to {LOCAL_NET_LOADS} pins; clock buffers go to the unit of their gate, or to the "
          "tree of their port")

    # SRAMS
    rows = []
    macros = collections.defaultdict(list)
    for instance, cell in sorted(netlist.cells.items()):
        if not SRAM.match(cell):
            continue
        counts = {"read": 0.0, "write": 0.0}
        gated = set()
        for port in SRAM_PORTS:
            if f"{port}_CLK" not in netlist.pins[instance]:
                continue
            rate = edges(instance, f"{port}_CLK")
            enable = activity.get(f"{instance}.{port}_MEN")
            for access, pin in (("read", "REN"), ("write", "WEN")):
                level = activity.get(f"{instance}.{port}_{pin}")
                if enable is None or level is None:
                    raise InputError(f"{args.activity}: no activity for the enables of {instance} port {port}")
                if enable[0] and level[0]:
                    gated.add(port)
                counts[access] += rate * enable[1] * level[1]
        clock = clocks.domain[instance]
        accesses = (counts["read"] + counts["write"]) * frequency[root_of(instance)]
        macros[cell].append((counts["read"], counts["write"], power[instance][4]))
        rows.append([instance, cell.replace("RM_IHPSG13_", ""), clock if clock in CLOCK_PORTS else clock + " (gated)",
                     f"{counts['read']:.3f}", f"{counts['write']:.3f}", mw(power[instance][4]),
                     f"{power[instance][4] / accesses * 1e12:.1f}" if accesses else "-",
                     "yes" if gated else ""])
    table("SRAMs", ["instance", "macro", "clock", "reads/cycle", "writes/cycle", "mW", "pJ/access", "approx."], rows,
          "accesses per cycle of clk = clock edges per cycle x enable duty (MEN) x duty of REN or WEN; "
          "approx. marks a port whose enable and read or write select both toggle")

    # The idle share comes from a straight line through the macros of one kind, so it needs a few of them.
    rows = []
    idle_saving = 0.0
    for cell, samples in sorted(macros.items()):
        if len(samples) < 3:
            continue
        points = [(read + write, watts) for read, write, watts in samples]
        mean_x = sum(x for x, _ in points) / len(points)
        mean_y = sum(y for _, y in points) / len(points)
        spread_x = sum((x - mean_x) ** 2 for x, _ in points)
        if spread_x <= 0:
            continue
        slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread_x
        idle = mean_y - slope * mean_x
        saving = sum(idle / 2 * ((1 - read) + (1 - write)) for read, write, _ in samples)
        idle_saving += saving
        rows.append([cell.replace("RM_IHPSG13_", ""), len(samples),
                     f"{slope / frequency['clk'] * 1e12:.1f}", mw(idle), mw(saving)])
    table("SRAM cost per access and when idle (fit over the macros of one kind)",
          ["macro", "macros", "pJ/access", "mW at no access", "idle ports gated saves mW"], rows,
          "mW at no access: the power of one macro with its clocks running and no port enabled; the saving "
          "takes half of it per port, for the share of cycles in which that port is not enabled")

    # FLOP COST MODEL
    samples = []
    for instance in flops:
        if netlist.cells[instance] != "sg13g2_sdfrbpq_1":
            continue
        rate = toggles(f"{instance}.CLK") / 2
        out = output_toggles(instance)
        samples.append((rate, out, power[instance][4]))
    base, per_edge, per_toggle, spread = fit_flops(samples)
    idle = [sample[2] for sample in samples
            if sample[1] == 0 and abs(sample[0] - frequency["clk"]) < 1e-3 * frequency["clk"]]
    table("Flop cost (sg13g2_sdfrbpq_1, least squares over the flops)",
          ["term", "value"],
          [["per flop, constant", f"{base * 1e6:.3f} uW"],
           ["per clock edge", f"{per_edge * 1e15:.1f} fJ"],
           ["per output toggle", f"{per_toggle * 1e15:.1f} fJ"],
           ["rms residual", f"{spread * 1e6:.3f} uW"],
           ["flops on the free clk with a still output", f"{len(idle)}, median "
            f"{sorted(idle)[len(idle) // 2] * 1e6:.2f} uW" if idle else "none"]],
          f"{len(samples)} flops; an output toggle includes the load of the flop's output net")

    # REGISTER GROUPS
    groups = collections.OrderedDict()
    for instance in sorted(flops):
        name = None
        for pattern, label in GROUPS:
            found = re.match(pattern, instance)
            if found:
                name = label.format(*found.groups())
                break
        groups.setdefault(name or "other", []).append(instance)
    rows = []
    register_total = sum(power[instance][4] for instance in flops)

    def sort_key(item):
        label = item[0]
        number = re.search(r"stage (\d)", label)
        return (0, int(number.group(1)), label) if number else (1, 0, label)

    for label, members in sorted(groups.items(), key=sort_key):
        watts = sum(power[instance][4] for instance in members)
        rates = []
        for instance in members:
            rates.append(output_toggles(instance) / frequency[root_of(instance)])
        clock_edges = [edges(instance) for instance in members]
        domains = collections.Counter(clocks.domain[instance] for instance in members)
        gates = ", ".join(f"{short_domain(domain)} {count}"
                          for domain, count in sorted(domains.items(), key=lambda item: (-item[1], item[0])))
        rows.append([label, len(members), mw(watts), f"{watts / len(members) * 1e6:.2f}",
                     f"{sum(clock_edges) / len(clock_edges):.3f}",
                     f"{sum(rates) / len(rates):.3f}", f"{max(rates):.3f}", gates])
    table("Register power by group", ["group", "flops", "mW", "uW/flop", "edges/cycle", "mean change",
                                      "max change", "clock"], rows,
          f"registers {mw(register_total)} mW in {len(flops)} flops; edges/cycle: clock edges at the flops per cycle "
          "of their root clock; change: output toggles per cycle of that clock, the mean and the largest over "
          "the group's bits (the share of cycles in which any bit changes is at least the largest)")

    # CLOCK TREE BY DOMAIN
    rows = []
    for domain in sorted(clocks.root, key=lambda name: (name not in CLOCK_PORTS, name)):
        buffers = clocks.buffers.get(domain, [])
        sinks = clocks.sinks.get(domain, [])
        flop_sinks = sum(1 for instance, pin in sinks if FLOP.match(netlist.cells[instance]))
        sram_pins = sum(1 for instance, pin in sinks if SRAM.match(netlist.cells[instance]))
        gate_sinks = sum(1 for instance, pin in sinks if CLOCK_GATE.match(netlist.cells[instance]))
        gate_watts = power[domain][4] if domain in power else 0.0
        buffer_watts = sum(power[instance][4] for instance in buffers)
        rate = edges(domain, "GCLK") if domain in power else 1.0
        rows.append([domain.replace(".u_icg", ""), clocks.root[domain], f"{rate:.3f}",
                     "-" if domain in CLOCK_PORTS else mw(gate_watts), len(buffers), mw(buffer_watts),
                     mw(gate_watts + buffer_watts), flop_sinks, sram_pins, gate_sinks])
    clock_total = sum(power[instance][4] for instance in clocks.buffers_all) + \
        sum(power[gate][4] for gate in clocks.gates)
    table("Clock tree by domain", ["domain", "root", "edges/cycle", "gate mW", "buffers", "buffers mW", "mW",
                                   "flops", "SRAM pins", "gates"], rows,
          f"clock tree {mw(clock_total)} mW; a gate's row holds the gate and the buffers behind it, "
          "the port rows hold the buffers ahead of the gates; edges/cycle is the gate's output edges "
          "per cycle of its root clock")

    # CANDIDATE FIXES
    def flop_named(name):
        if f"{name}.Q" in activity:
            return f"{name}.Q"
        found = [pin for pin in activity if pin.startswith(name + "$") and pin.endswith(".Q")]
        if len(found) != 1:
            raise InputError(f"{args.activity}: no single flop output for {name}")
        return found[0]

    def enable_share(terms, root):
        total_share = 0.0
        for how, name in terms:
            if how == "port":
                toggles(name)
                total_share += activity[name][1]
            elif how == "duty":
                total_share += activity[flop_named(name)][1]
            elif how == "edges":
                total_share += edges(name, "GCLK")
            elif how == "rate":
                total_share += toggles(flop_named(name)) / frequency[root]
            elif how == "sum":
                total_share += sum(output_toggles(instance) / frequency[root] for instance in flops
                                   if re.match(name, instance))
        return min(1.0, total_share)

    per_sink = {port: sum(power[instance][4] for instance in clocks.buffers[port]) / len(clocks.sinks[port])
                for port in CLOCK_PORTS}
    free_per_sink = per_sink["clk"]
    gate_cost = sorted(power[gate][4] for gate in clocks.gates if "g_read" in gate)
    if not gate_cost:
        raise InputError(f"{args.netlist}: no bank read clock gates to price a new gate by")
    gate_cost = gate_cost[len(gate_cost) // 2]
    estimates = collections.OrderedDict()
    for label, pattern, terms in GATING:
        members = [instance for instance in flops if re.match(pattern, instance)]
        if not members:
            raise InputError(f"{args.netlist}: no flops match {pattern} for {label}")
        root = root_of(members[0])
        share_on = enable_share(terms, root)
        before = sum(power[instance][4] for instance in members)
        clocked = sum(per_edge * toggles(f"{instance}.CLK") / 2 for instance in members)
        free = [instance for instance in members if clocks.domain[instance] == root]
        row = estimates.setdefault(label, [0, 0.0, [], 0.0, 0.0, 0])
        row[0] += len(members)
        row[1] += before
        row[2].append(share_on)
        row[3] += clocked * (1 - share_on) - gate_cost * frequency[root] / frequency["clk"]
        row[4] += len(free) * per_sink[root] * (1 - share_on)
        row[5] += 1
    rows = []
    for label, (count, before, shares, saved, tree, gates) in estimates.items():
        rows.append([label, count, mw(before), "/".join(f"{value:.3f}" for value in shares), gates,
                     mw(saved), mw(tree), mw(saved + tree)])
    table("Clock gates on existing enables (estimates, not tried)",
          ["flops", "count", "mW now", "enable share", "gates", "flops save mW", "tree saves mW", "total mW"],
          rows,
          f"saving = clock edges that the gate removes at {per_edge * 1e15:.1f} fJ each, less "
          f"{gate_cost * 1e6:.2f} uW a gate on clk (the median of the bank read gates, scaled to ring_clk), plus "
          f"the tree of the port at {per_sink['clk'] * 1e6:.2f} uW a sink on clk and "
          f"{per_sink['ring_clk'] * 1e6:.2f} uW on ring_clk for the share of cycles the gate is shut")

    rows = []
    step = edges("u_fft.u_gate_stage1.u_icg", "GCLK")
    summed = [0.0, 0.0]
    for stage in range(2, 7):
        members = groups[f"fft stage {stage} delay line"]
        span = len(members) // (2 * FFT_WIDTH)
        gate = f"u_fft.u_gate_stage{stage}.u_icg"
        before = sum(power[instance][4] for instance in members)
        tree_share = sum(power[instance][4] for instance in clocks.buffers[gate]) * len(members) / \
            len(clocks.sinks[gate])
        rate = frequency["clk"]
        clock_part = sum(per_edge * toggles(f"{instance}.CLK") / 2 for instance in members)
        data_part = sum(per_toggle * output_toggles(instance) for instance in members)
        flops_after = len(members) * base + (clock_part + data_part) / span
        read = 2 * FFT_WIDTH * (1 + math.log2(span)) * step * rate * per_toggle * MUX_NODE
        write = 2 * FFT_WIDTH * 0.5 * span * step * rate * per_toggle * WRITE_LOAD
        after = flops_after + span * gate_cost + read + write + tree_share / span + span * free_per_sink
        summed[0] += before + tree_share
        summed[1] += after
        rows.append([f"stage {stage}", span, len(members), mw(before), mw(tree_share), mw(flops_after),
                     mw(span * gate_cost), mw(read + write), mw(tree_share / span + span * free_per_sink),
                     mw(before + tree_share - after)])
    rows.append(["stages 2 to 6", "", "", "", "", "", "", "", "", mw(summed[0] - summed[1])])
    table("Delay lines as register files behind word clock gates (estimates, not tried)",
          ["line", "words", "flops", "flops mW", "tree mW", "flops after", "word gates", "read and write",
           "tree after", "saving mW"], rows,
          "each word is written once in as many steps as the line has words; read and write: a one-hot AND-OR read of "
          f"1 + log2(words) node toggles per bit per step at {MUX_NODE:.2f} of a flop output toggle, and the "
          f"write bus toggling half its bits each step into every word at {WRITE_LOAD:.3f} of a flop output "
          "toggle per load; tree: the stage tree's share of the line, and after it the word gates as new sinks "
          "of the free clk tree")

    rows = []
    for unit, terms in BUSY:
        watts = by_unit[unit]["combinational"]
        busy = enable_share(terms, "clk")
        rows.append([unit, mw(watts), f"{busy:.3f}", mw(watts * (1 - busy))])
    table("Operand isolation, upper bound (estimates, not tried)",
          ["unit", "combinational mW", "busy share", "bound mW"], rows,
          "bound: the unit's combinational power in the cycles in which its valid is low; the activity "
          "comes from a zero-delay run, so glitches are not in it")

    # IR DROP
    if layouts:
        trace_ir(args, layouts)


def load_ir(args, power):
    runs = [("this run", args.ir, args.def_file, power)]
    if args.reference:
        reference = pathlib.Path(args.reference)
        reference_power, _ = read_power(reference / "power" / "instances.tsv")
        print(f"  {reference / 'power' / 'instances.tsv'} (reference)")
        runs.append(("reference", reference / "ir", reference / "layout" / "final.def", reference_power))
    loaded = []
    for label, folder, def_file, cells in runs:
        grid = Grid(folder, args.net)
        placement = Placement(def_file)
        named = {point[0] for point in grid.points}
        missing = [name for name in placement.cells if name not in named]
        if missing:
            raise InputError(f"{grid.voltage}: {len(missing)} placed instances have no voltage, "
                             f"for example {missing[0]}")
        loaded.append((label, grid, placement, cells))
        print(f"  {grid.voltage}, {grid.current}, {placement.path}" + (" (reference)" if label != "this run" else ""))
    return loaded


def trace_ir(args, loaded):
    worst = loaded[0][1].worst(args.supply)
    points = [("worst point of this run", worst[1], worst[2])]
    if len(loaded) > 1:
        other = loaded[1][1].worst(args.supply)
        points.append(("worst point of the reference", other[1], other[2]))
    rows = []
    details = []
    for title, x, y in points:
        for label, grid, placement, cells in loaded:
            rail, west, east, ends = grid.section(x, y)
            low = west[0] if west else ends[0]
            high = east[0] if east else ends[1]
            feeds = [stack[0] for stack in (west, east) if stack]
            members = [(name, px) for name, px, py, _ in grid.points
                       if abs(py - rail) <= 1.0 and low < px <= high and name in cells]
            watts = sum(cells[name][4] for name, _ in members)
            moment = sum(cells[name][4] * min(abs(px - feed) for feed in feeds) for name, px in members)
            drop = grid.drop(x, y, 3.0, args.supply)
            feed_drop = [grid.drop(feed, rail, 3.0, args.supply) for feed in feeds]
            _, used, placed = placement.usage(low, high, rail - placement.height, rail + placement.height)
            _, around, _ = placement.usage(low, high, rail - 5 * placement.height, rail + 5 * placement.height)
            rows.append([title, label, f"({x:.1f}, {rail:.2f})", f"{drop * 1e3:.3f}",
                         f"{low:.2f}" + ("" if west else " end"), f"{high:.2f}" + ("" if east else " end"),
                         ", ".join(f"{stack[1] * 1e6:.1f}" for stack in (west, east) if stack),
                         ", ".join(f"{value * 1e3:.3f}" for value in feed_drop),
                         f"{watts * 1e6:.1f}", f"{moment * 1e6:.0f}", placed,
                         f"{used:.0%}" if used is not None else "-", f"{around:.0%}" if around is not None else "-"])
            ranked = sorted((item for item in members if cells[item[0]][4] > 0),
                            key=lambda item: (-cells[item[0]][4], item[0]))[:args.top]
            details.append((f"{title}, {label}: cells between x = {low:.2f} and {high:.2f} on the rail "
                            f"at y = {rail:.2f}",
                            [[name, cells[name][0], f"{px:.2f}", f"{cells[name][4] * 1e6:.2f}"]
                             for name, px in ranked]))
    table(f"IR drop on {args.net} at the worst points",
          ["point", "run", "rail", "drop mV", "from x", "to x", "stack uA", "drop at stack mV",
           "cells uW", "uW x um", "cells", "used", "used +-5 rows"], rows,
          "section: the stretch of the Metal1 rail between the via stacks on either side of the point, or "
          "between a stack and the end of the rail (end); stack uA: current down each stack that feeds it; "
          "uW x um: the cells' power times their distance to the nearer feeding stack; cells: placed cells "
          "other than fillers in the two rows on the stretch; used: share of those rows' sites taken by them")
    for title, members in details:
        table(title, ["instance", "cell", "x", "uW"], members)

    # Every section is ranked by its lowest pin voltage, one row per section.
    for label, grid, placement, cells in loaded:
        rows = []
        seen = set()
        for name, x, y, volts in sorted(grid.points, key=lambda point: -abs(args.supply - point[3])):
            rail, west, east, ends = grid.section(x, y)
            low = west[0] if west else ends[0]
            high = east[0] if east else ends[1]
            if (rail, low) in seen:
                continue
            seen.add((rail, low))
            watts = sum(cells[other][4] for other, px, py, _ in grid.points
                        if abs(py - rail) <= 1.0 and low < px <= high and other in cells)
            rows.append([f"({x:.1f}, {rail:.2f})", f"{abs(args.supply - volts) * 1e3:.3f}",
                         f"{low:.2f}" + ("" if west else " end"), f"{high:.2f}" + ("" if east else " end"),
                         ", ".join(f"{stack[1] * 1e6:.1f}" for stack in (west, east) if stack),
                         f"{watts * 1e6:.1f}"])
            if len(rows) == args.sections:
                break
        table(f"Worst {args.sections} rail sections, {label}", ["point", "drop mV", "from x", "to x", "stack uA",
                                                               "cells uW"], rows)
    same = loaded[0][2].grid.hexdigest() == loaded[-1][2].grid.hexdigest()
    if len(loaded) > 1:
        print()
        print(f"supply grid (SPECIALNETS) of the two layouts: {'identical' if same else 'different'}; "
              f"via stacks on Metal1 rails: {len(loaded[0][1].stacks)} and {len(loaded[1][1].stacks)}")


def main():
    parser = argparse.ArgumentParser(description="Power of the psm block by kind, unit, register group "
                                     "and clock domain, from a sign-off run's power and activity.")
    parser.add_argument("--run", type=pathlib.Path, help="sign-off run folder that holds power/, activity/, "
                        "layout/ and ir/")
    parser.add_argument("--instances", type=pathlib.Path)
    parser.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--activity", type=pathlib.Path)
    parser.add_argument("--ir", type=pathlib.Path, help="folder of the IR CSV files")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path)
    parser.add_argument("--no-ir", action="store_true")
    parser.add_argument("--reference", type=pathlib.Path, help="sign-off run folder of another layout, "
                        "for the IR comparison")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--supply", type=float, default=1.2, help="volts on the net, 0 for a ground net")
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--sections", type=int, default=8)
    args = parser.parse_args()
    if args.run:
        args.instances = args.instances or args.run / "power" / "instances.tsv"
        args.netlist = args.netlist or args.run / "layout" / "final.v"
        args.activity = args.activity or args.run / "activity" / "activity.tcl"
        if not args.no_ir:
            args.ir = args.ir or args.run / "ir"
            args.def_file = args.def_file or args.run / "layout" / "final.def"
    if args.no_ir:
        args.ir = None
    if not (args.instances and args.netlist and args.activity):
        parser.error("give --run, or --instances, --netlist and --activity")
    if args.ir and not args.def_file:
        parser.error("the IR section needs --def")
    try:
        report(args)
    except InputError as error:
        print(f"power_breakdown: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
