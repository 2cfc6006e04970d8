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
BUFFER = re.compile(r"sg13g2_buf_\d+$")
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
MASK_BITS = [rf"u_masks\.(count\[({'|'.join(str(10 * mask + bit) for bit in range(10))})\]\$|g_count\[{mask}\]\.)"
             for mask in range(4)]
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
    (r"u_fft\.u_stage(\d)\.g_file\.g_word\[\d+\]\.word\[", "fft stage {0} register file words"),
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


# FIXES OF THE POWER RECOVERY WITH THE ESTIMATED SAVING IN MW
FIXES = [
    ("delay lines, stages 4 to 6", 9.67, r"u_fft\.u_stage[4-6]\.(g_shift\.line\[|g_file\.|tail\[)", None),
    ("readout buffer", 1.468, r"u_readout\.buffer\[", None),
    ("readout control and port", 0.320, r"u_readout\.(?!buffer)", None),
    ("readout data in the pipe", 0.175, r"u_hist\.u_pipe\.rdo_rdata\[", None),
    ("mask counts", 0.186, r"u_masks\.(count\[|g_count\[)", None),
    ("ingest samples", 0.074, r"u_ingest\.sample_data\[", None),
    ("ingest writes", 0.103, r"u_ingest\.write_(data|address)\[", None),
    ("sweeper position", 0.072, r"u_hist\.u_sweep\.(addr|bank)\[", None),
    ("sweeper timer", 0.027, r"u_hist\.u_sweep\.timer\[", None),
    ("pipe sweep lane", 0.959, r"u_hist\.u_pipe\.(s\d|sh\d)_(key|data|bank_select)", None),
    ("ring image", 0.365, r"u_ring_node\.image\[", None),
    ("SRAM selects, banks", 0.49, None, r"u_hist\.u_bank\d\."),
    ("SRAM selects, u_ovl", 0.03, None, r"u_ingest\.u_ovl\."),
    ("twiddle table", 1.73, r"u_fft\.u_twiddle\d\.", None),
    ("rotator half products", 3.39, r"u_fft\.u_rotator\d\.", None),
    ("stage 7 and 9 write data", 0.44, r"u_fft\.u_stage[79]\.write_point\[", None),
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
    name = re.sub(r"^u_fft\.u_stage(\d)\.g_file\.g_word(\[\d+\])\.u_gate$", r"stage\1 word\2", name)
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

    def source(self, net):
        for _ in range(64):
            driver = self.drivers.get(net)
            if not driver or not BUFFER.match(self.cells[driver[0]]):
                break
            upstream = self.net(driver[0], "A")
            if not upstream:
                break
            net = upstream
        return net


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
FIGURE = re.compile(r"([-+]?[\d.,]+%?|-)?(( / | to )([-+]?[\d.,]+%?|-))*")


def table(title, header, rows, note=None):
    print()
    print(title)
    print("=" * len(title))
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    figures = [column > 0 and all(FIGURE.fullmatch(row[column]) for row in text[1:])
               for column in range(len(header))]
    for index, row in enumerate(text):
        if index:
            cells = [value.rjust(width) if figure else value.ljust(width)
                     for value, width, figure in zip(row, widths, figures)]
        else:
            cells = [value.ljust(width) for value, width in zip(row, widths)]
        print("  ".join(cells).rstrip())
    if note:
        print(note)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def change(watts):
    return f"{watts * 1e3:+.3f}"


def pair(before, after):
    return f"{'-' if before is None else before} / {'-' if after is None else after}"


def family(name):
    found = list(re.finditer(r"\[(\d+)\]", name))
    if not found:
        return name, None
    last = found[-1]
    return name[:last.start()] + "[#]" + name[last.end():], int(last.group(1))


def spanned(key, indices):
    indices = sorted(index for index in indices if index is not None)
    if not indices:
        return key
    if len(indices) == 1:
        return key.replace("[#]", f"[{indices[0]}]")
    return key.replace("[#]", f"[{indices[0]}..{indices[-1]}]")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def collapse(counts):
    merged = collections.OrderedDict()
    for name, count in sorted(counts.items(), key=lambda item: natural(item[0])):
        key, index = family(name)
        entry = merged.setdefault(key, [[], 0])
        entry[0].append(index)
        entry[1] += count
    return [(spanned(key, indices), total) for key, (indices, total) in merged.items()]


def stage_span(stages):
    if len(stages) == 1:
        return f"stage {stages[0]}"
    if len(stages) == 2:
        return f"stages {stages[0]} and {stages[1]}"
    return f"stages {stages[0]} to {stages[-1]}"


KINDS = ["SRAM", "register", "clock tree", "combinational", "other"]


class Missing(Exception):
    pass


# ONE RUN
class Run:
    def __init__(self, instances, netlist, activity):
        self.instances = instances
        self.netlist_path = netlist
        self.activity_path = activity
        self.power, self.power_lines = read_power(instances)
        self.activity, self.activity_lines = read_activity(activity)
        self.netlist = Netlist(netlist)

    def describe(self, note=""):
        print(f"  {self.instances} ({self.power_lines} lines, {len(self.power)} instances){note}")
        print(f"  {self.netlist_path} ({len(self.netlist.cells)} instances){note}")
        print(f"  {self.activity_path} ({self.activity_lines} lines, {len(self.activity)} pins and ports){note}")

    def analyse(self):
        power = self.power
        netlist = self.netlist

        # CROSS-CHECKS
        missing = [instance for instance in netlist.cells if instance not in power]
        if missing:
            raise InputError(f"{self.instances}: {len(missing)} netlist instances have no power row, "
                             f"for example {missing[0]}")
        extra = [name for name, row in power.items() if name not in netlist.cells and not PHYSICAL.match(row[0])]
        if extra:
            raise InputError(f"{self.instances}: {len(extra)} rows name no netlist instance, "
                             f"for example {extra[0]}")
        wrong = [instance for instance, cell in netlist.cells.items() if power[instance][0] != cell]
        if wrong:
            raise InputError(f"{self.instances}: {wrong[0]} is a {power[wrong[0]][0]} there and a "
                             f"{netlist.cells[wrong[0]]} in the netlist")
        self.clocks = clocks = ClockNetwork(netlist)
        if clocks.strays:
            domain, instance, pin = clocks.strays[0]
            raise InputError(f"{self.netlist_path}: the clock of {domain} reaches {instance} pin {pin}, "
                             f"which is no buffer, gate, flop or SRAM clock ({len(clocks.strays)} such pins)")
        self.flops = [instance for instance, cell in netlist.cells.items() if FLOP.match(cell)]
        unclocked = [instance for instance in self.flops if instance not in clocks.domain]
        if unclocked:
            raise InputError(f"{self.netlist_path}: {len(unclocked)} flops are not reached from a clock port, "
                             f"for example {unclocked[0]}")

        self.frequency = {port: self.toggles(port) / 2 for port in CLOCK_PORTS}
        self.units, self.guessed = assign_units(netlist, clocks)
        self.total = sum(row[4] for row in power.values())

        # KINDS AND UNITS
        self.by_kind = collections.Counter()
        self.count_kind = collections.Counter()
        self.by_unit = collections.defaultdict(collections.Counter)
        for instance, row in power.items():
            kind = kind_of(instance, row[0], clocks)
            self.by_kind[kind] += row[4]
            self.count_kind[kind] += 1
            self.by_unit[self.units.get(instance, "(fill)")][kind] += row[4]

        self.group_flops()
        self.share_clock_tree()
        self.fit_flop_cost()

    def toggles(self, pin):
        if pin not in self.activity:
            raise InputError(f"{self.activity_path}: no activity for {pin}")
        return self.activity[pin][0]

    def output_toggles(self, instance):
        return self.toggles(f"{instance}.Q") if self.netlist.pins[instance].get("Q") else 0.0

    def root_of(self, instance):
        return self.clocks.root[self.clocks.domain[instance]]

    def edges(self, instance, pin="CLK"):
        return self.toggles(f"{instance}.{pin}") / 2 / self.frequency[self.root_of(instance)]

    def flop_named(self, name):
        found = [instance for instance in self.flops if instance == name or instance.startswith(name + "$")]
        if len(found) != 1:
            raise Missing(name)
        self.toggles(f"{found[0]}.Q")
        return f"{found[0]}.Q"

    def watts(self, instances):
        return sum(self.power[instance][4] for instance in instances)

    # REGISTER GROUPS
    def group_flops(self):
        # A stage that holds its line in a register file reads it through its tail register.
        files = {found.group(1) for found in (re.match(r"u_fft\.u_stage(\d)\.g_file\.", name)
                                              for name in self.flops) if found}
        self.groups = collections.OrderedDict()
        for instance in sorted(self.flops):
            name = None
            found = re.match(r"u_fft\.u_stage(\d)\.tail\[", instance)
            if found and found.group(1) in files:
                name = f"fft stage {found.group(1)} read register"
            for pattern, label in GROUPS:
                found = name is None and re.match(pattern, instance)
                if found:
                    name = label.format(*found.groups())
                    break
            self.groups.setdefault(name or "other", []).append(instance)

    def group_rows(self):
        rows = collections.OrderedDict()
        for label, members in self.groups.items():
            rates = [self.output_toggles(instance) / self.frequency[self.root_of(instance)] for instance in members]
            clock_edges = [self.edges(instance) for instance in members]
            domains = collections.Counter(short_domain(self.clocks.domain[instance]) for instance in members)
            gates = ", ".join(f"{name} {count}" for name, count in
                              sorted(collapse(domains), key=lambda item: (-item[1], item[0])))
            rows[label] = {"flops": len(members), "watts": self.watts(members),
                           "edges": sum(clock_edges) / len(clock_edges), "mean": sum(rates) / len(rates),
                           "max": max(rates), "clock": gates}
        return rows

    # CLOCK TREE
    def share_clock_tree(self):
        # Each domain's buffers and gate, with the gate's own share of the tree ahead of it, are split
        # equally over the domain's sinks, down to the flops and SRAM clock pins.
        clocks = self.clocks
        per_sink = {}

        def share(domain):
            if domain not in per_sink:
                watts = self.watts(clocks.buffers.get(domain, []))
                if domain in clocks.gates:
                    watts += self.power[domain][4] + share(clocks.gates[domain])
                sinks = len(clocks.sinks.get(domain, []))
                per_sink[domain] = watts / sinks if sinks else 0.0
            return per_sink[domain]

        self.charge = collections.Counter()
        for domain, sinks in clocks.sinks.items():
            for instance, _ in sinks:
                if instance not in clocks.gates:
                    self.charge[instance] += share(domain)

        self.leaves = {}

        def leaves(domain):
            if domain not in self.leaves:
                found = set()
                for instance, _ in clocks.sinks.get(domain, []):
                    found |= leaves(instance) if instance in clocks.gates else {instance}
                self.leaves[domain] = found
            return self.leaves[domain]

        for gate in clocks.gates:
            leaves(gate)

    def behind(self, gates):
        return [instance for gate in gates for instance in self.clocks.buffers.get(gate, [])]

    def domain_rows(self):
        clocks = self.clocks
        netlist = self.netlist
        merged = collections.OrderedDict()
        for domain in sorted(clocks.root, key=lambda name: (name not in CLOCK_PORTS, family(name)[0], name)):
            key, index = family(domain.replace(".u_icg", ""))
            buffers = clocks.buffers.get(domain, [])
            sinks = clocks.sinks.get(domain, [])
            row = merged.setdefault(key, {"indices": [], "root": set(), "rates": [], "gate": 0.0, "buffers": 0,
                                          "buffer watts": 0.0, "flops": 0, "srams": 0, "gates": 0})
            row["indices"].append(index)
            row["root"].add(clocks.root[domain])
            row["rates"].append(self.edges(domain, "GCLK") if domain in self.power else 1.0)
            row["gate"] += self.power[domain][4] if domain in self.power else 0.0
            row["buffers"] += len(buffers)
            row["buffer watts"] += self.watts(buffers)
            row["flops"] += sum(1 for instance, _ in sinks if FLOP.match(netlist.cells[instance]))
            row["srams"] += sum(1 for instance, _ in sinks if SRAM.match(netlist.cells[instance]))
            row["gates"] += sum(1 for instance, _ in sinks if CLOCK_GATE.match(netlist.cells[instance]))
            row["port"] = domain in CLOCK_PORTS
        for key, row in merged.items():
            row["label"] = spanned(key, row["indices"])
            low, high = min(row["rates"]), max(row["rates"])
            row["rate"] = f"{low:.3f}" if f"{low:.3f}" == f"{high:.3f}" else f"{low:.3f} to {high:.3f}"
            row["watts"] = row["gate"] + row["buffer watts"]
        return merged

    def selects_on_enable(self, srams):
        following = ports = 0
        for instance in srams:
            for port in SRAM_PORTS:
                enable = self.netlist.net(instance, f"{port}_MEN")
                if not enable:
                    continue
                ports += 1
                selects = [self.netlist.net(instance, f"{port}_{pin}") for pin in ("REN", "WEN")]
                if any(net and self.netlist.source(net) == self.netlist.source(enable) for net in selects):
                    following += 1
        return following, ports

    def clock_total(self):
        return self.watts(self.clocks.buffers_all) + self.watts(self.clocks.gates)

    # FLOP COST MODEL
    def fit_flop_cost(self):
        samples = []
        for instance in self.flops:
            if self.netlist.cells[instance] != "sg13g2_sdfrbpq_1":
                continue
            samples.append((self.toggles(f"{instance}.CLK") / 2, self.output_toggles(instance),
                            self.power[instance][4]))
        self.samples = samples
        self.base, self.per_edge, self.per_toggle, self.spread = fit_flops(samples)


# TABLES OF ONE RUN
def print_kinds(run):
    table("Power by kind", ["kind", "cells", "mW", "share"],
          [[kind, run.count_kind[kind], mw(run.by_kind[kind]), f"{run.by_kind[kind] / run.total:.1%}"]
           for kind in KINDS]
          + [["total", sum(run.count_kind.values()), mw(run.total), "100.0%"]],
          "clock tree: clock gates and the buffers traced from clk and ring_clk; "
          "other: tie, fill and antenna cells")


def print_units(run):
    order = sorted(run.by_unit, key=lambda unit: -sum(run.by_unit[unit].values()))
    table("Power by unit (mW)", ["unit"] + KINDS + ["total"],
          [[unit] + [mw(run.by_unit[unit][kind]) for kind in KINDS] + [mw(sum(run.by_unit[unit].values()))]
           for unit in order],
          f"{run.guessed} cells without a hierarchical name take the unit of most of their neighbours "
          f"on nets of up to {LOCAL_NET_LOADS} pins; clock buffers go to the unit of their gate, or to the "
          "tree of their port")


def group_order(label):
    number = re.search(r"stage (\d)", label)
    return (0, int(number.group(1)), label) if number else (1, 0, label)


def print_groups(run):
    rows = []
    for label, row in sorted(run.group_rows().items(), key=lambda item: group_order(item[0])):
        rows.append([label, row["flops"], mw(row["watts"]), f"{row['watts'] / row['flops'] * 1e6:.2f}",
                     f"{row['edges']:.3f}", f"{row['mean']:.3f}", f"{row['max']:.3f}", row["clock"]])
    table("Register power by group", ["group", "flops", "mW", "uW/flop", "edges/cycle", "mean change",
                                      "max change", "clock"], rows,
          f"registers {mw(run.watts(run.flops))} mW in {len(run.flops)} flops; edges/cycle: clock edges at the "
          "flops per cycle of their root clock; change: output toggles per cycle of that clock, the mean and the "
          "largest over the group's bits (the share of cycles in which any bit changes is at least the largest); "
          "clock: a family of gates that differ only in an index is shown as one, [first..last]")


def print_domains(run):
    rows = []
    for row in run.domain_rows().values():
        rows.append([row["label"], "/".join(sorted(row["root"])), row["rate"],
                     "-" if row["port"] else mw(row["gate"]), row["buffers"], mw(row["buffer watts"]),
                     mw(row["watts"]), row["flops"], row["srams"], row["gates"]])
    table("Clock tree by domain", ["domain", "root", "edges/cycle", "gate mW", "buffers", "buffers mW", "mW",
                                   "flops", "SRAM pins", "gates"], rows,
          f"clock tree {mw(run.clock_total())} mW; a gate's row holds the gate and the buffers behind it, "
          "the port rows hold the buffers ahead of the gates; edges/cycle is the gate's output edges "
          "per cycle of its root clock; gates that differ only in an index share a row, [first..last]")


def print_srams(run):
    netlist = run.netlist
    activity = run.activity
    rows = []
    macros = collections.defaultdict(list)
    for instance, cell in sorted(netlist.cells.items()):
        if not SRAM.match(cell):
            continue
        counts = {"read": 0.0, "write": 0.0}
        approximate = set()
        for port in SRAM_PORTS:
            if f"{port}_CLK" not in netlist.pins[instance]:
                continue
            rate = run.edges(instance, f"{port}_CLK")
            enable = activity.get(f"{instance}.{port}_MEN")
            enable_net = netlist.net(instance, f"{port}_MEN")
            for access, pin in (("read", "REN"), ("write", "WEN")):
                level = activity.get(f"{instance}.{port}_{pin}")
                if enable is None or level is None:
                    raise InputError(f"{run.activity_path}: no activity for the enables of {instance} port {port}")
                # A select driven from the memory enable itself adds nothing to the enable's duty.
                select_net = netlist.net(instance, f"{port}_{pin}")
                follows = bool(enable_net and select_net and netlist.source(enable_net) == netlist.source(select_net))
                if enable[0] and level[0] and not follows:
                    approximate.add(port)
                counts[access] += rate * enable[1] * (1.0 if follows else level[1])
        clock = run.clocks.domain[instance]
        accesses = (counts["read"] + counts["write"]) * run.frequency[run.root_of(instance)]
        watts = run.power[instance][4]
        macros[cell].append((counts["read"], counts["write"], watts))
        rows.append([instance, cell.replace("RM_IHPSG13_", ""), clock if clock in CLOCK_PORTS else clock + " (gated)",
                     f"{counts['read']:.3f}", f"{counts['write']:.3f}", mw(watts),
                     f"{watts / accesses * 1e12:.1f}" if accesses else "-",
                     "yes" if approximate else ""])
    table("SRAMs", ["instance", "macro", "clock", "reads/cycle", "writes/cycle", "mW", "pJ/access", "approx."], rows,
          "accesses per cycle of clk = clock edges per cycle x enable duty (MEN) x duty of REN or WEN, or the "
          "enable duty alone where the select is driven from the enable; approx. marks a port whose enable and "
          "read or write select both toggle on nets of their own")

    # The idle share comes from a straight line through the macros of one kind, so it needs a few of them.
    rows = []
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
        rows.append([cell.replace("RM_IHPSG13_", ""), len(samples),
                     f"{slope / run.frequency['clk'] * 1e12:.1f}", mw(idle), mw(saving)])
    table("SRAM cost per access and when idle (fit over the macros of one kind)",
          ["macro", "macros", "pJ/access", "mW at no access", "idle ports gated saves mW"], rows,
          "mW at no access: the power of one macro with its clocks running and no port enabled; the saving "
          "takes half of it per port, for the share of cycles in which that port is not enabled")


def print_flop_cost(run):
    idle = [sample[2] for sample in run.samples
            if sample[1] == 0 and abs(sample[0] - run.frequency["clk"]) < 1e-3 * run.frequency["clk"]]
    table("Flop cost (sg13g2_sdfrbpq_1, least squares over the flops)",
          ["term", "value"],
          [["per flop, constant", f"{run.base * 1e6:.3f} uW"],
           ["per clock edge", f"{run.per_edge * 1e15:.1f} fJ"],
           ["per output toggle", f"{run.per_toggle * 1e15:.1f} fJ"],
           ["rms residual", f"{run.spread * 1e6:.3f} uW"],
           ["flops on the free clk with a still output", f"{len(idle)}, median "
            f"{sorted(idle)[len(idle) // 2] * 1e6:.2f} uW" if idle else "none"]],
          f"{len(run.samples)} flops; an output toggle includes the load of the flop's output net")


# CANDIDATE FIXES
def enable_share(run, terms, root):
    total_share = 0.0
    for how, name in terms:
        if how == "port":
            run.toggles(name)
            total_share += run.activity[name][1]
        elif how == "duty":
            total_share += run.activity[run.flop_named(name)][1]
        elif how == "edges":
            if name not in run.clocks.gates:
                raise Missing(name)
            total_share += run.edges(name, "GCLK")
        elif how == "rate":
            total_share += run.toggles(run.flop_named(name)) / run.frequency[root]
        elif how == "sum":
            total_share += sum(run.output_toggles(instance) / run.frequency[root] for instance in run.flops
                               if re.match(name, instance))
    return min(1.0, total_share)


def print_estimates(run):
    clocks = run.clocks
    power = run.power
    per_edge, per_toggle, base = run.per_edge, run.per_toggle, run.base
    per_sink = {port: run.watts(clocks.buffers[port]) / len(clocks.sinks[port]) for port in CLOCK_PORTS}
    free_per_sink = per_sink["clk"]
    gate_cost = sorted(power[gate][4] for gate in clocks.gates if "g_read" in gate)
    if not gate_cost:
        raise InputError(f"{run.netlist_path}: no bank read clock gates to price a new gate by")
    gate_cost = gate_cost[len(gate_cost) // 2]

    estimates = collections.OrderedDict()
    for label, pattern, terms in GATING:
        members = [instance for instance in run.flops if re.match(pattern, instance)]
        row = estimates.setdefault(label, {"count": 0, "watts": 0.0, "shares": [], "saved": 0.0, "tree": 0.0,
                                           "gates": 0, "state": None})
        row["count"] += len(members)
        row["watts"] += run.watts(members)
        if not members:
            row["state"] = "no such flops"
            continue
        root = run.root_of(members[0])
        free = [instance for instance in members if clocks.domain[instance] == root]
        if not free:
            row["state"] = "gated in this run"
            continue
        try:
            share_on = enable_share(run, terms, root)
        except Missing as name:
            row["state"] = f"no flop {name}"
            continue
        clocked = sum(per_edge * run.toggles(f"{instance}.CLK") / 2 for instance in members)
        row["shares"].append(share_on)
        row["saved"] += clocked * (1 - share_on) - gate_cost * run.frequency[root] / run.frequency["clk"]
        row["tree"] += len(free) * per_sink[root] * (1 - share_on)
        row["gates"] += 1
    rows = []
    for label, row in estimates.items():
        if row["state"] and not row["gates"]:
            rows.append([label, row["count"], mw(row["watts"]), row["state"], "", "", "", ""])
            continue
        rows.append([label, row["count"], mw(row["watts"]), "/".join(f"{value:.3f}" for value in row["shares"]),
                     row["gates"], mw(row["saved"]), mw(row["tree"]), mw(row["saved"] + row["tree"])])
    table("Clock gates on existing enables (estimates, not tried)",
          ["flops", "count", "mW now", "enable share", "gates", "flops save mW", "tree saves mW", "total mW"],
          rows,
          f"saving = clock edges that the gate removes at {per_edge * 1e15:.1f} fJ each, less "
          f"{gate_cost * 1e6:.2f} uW a gate on clk (the median of the bank read gates, scaled to ring_clk), plus "
          f"the tree of the port at {per_sink['clk'] * 1e6:.2f} uW a sink on clk and "
          f"{per_sink['ring_clk'] * 1e6:.2f} uW on ring_clk for the share of cycles the gate is shut")

    rows = []
    step = run.edges("u_fft.u_gate_stage1.u_icg", "GCLK")
    summed = [0.0, 0.0]
    priced = []
    for stage in range(2, 7):
        members = run.groups.get(f"fft stage {stage} delay line")
        if not members:
            rows.append([f"stage {stage}", "", "", "", "", "", "", "", "", "no shift line in this run"])
            continue
        span = len(members) // (2 * FFT_WIDTH)
        gate = f"u_fft.u_gate_stage{stage}.u_icg"
        before = run.watts(members)
        tree_share = run.watts(clocks.buffers[gate]) * len(members) / len(clocks.sinks[gate])
        rate = run.frequency["clk"]
        clock_part = sum(per_edge * run.toggles(f"{instance}.CLK") / 2 for instance in members)
        data_part = sum(per_toggle * run.output_toggles(instance) for instance in members)
        flops_after = len(members) * base + (clock_part + data_part) / span
        read = 2 * FFT_WIDTH * (1 + math.log2(span)) * step * rate * per_toggle * MUX_NODE
        write = 2 * FFT_WIDTH * 0.5 * span * step * rate * per_toggle * WRITE_LOAD
        after = flops_after + span * gate_cost + read + write + tree_share / span + span * free_per_sink
        summed[0] += before + tree_share
        summed[1] += after
        priced.append(stage)
        rows.append([f"stage {stage}", span, len(members), mw(before), mw(tree_share), mw(flops_after),
                     mw(span * gate_cost), mw(read + write), mw(tree_share / span + span * free_per_sink),
                     mw(before + tree_share - after)])
    if priced:
        rows.append([stage_span(priced), "", "", "", "", "", "", "", "", mw(summed[0] - summed[1])])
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
        watts = run.by_unit[unit]["combinational"]
        try:
            busy = enable_share(run, terms, "clk")
        except Missing as name:
            rows.append([unit, mw(watts), f"no flop {name}", "-"])
            continue
        rows.append([unit, mw(watts), f"{busy:.3f}", mw(watts * (1 - busy))])
    table("Operand isolation, upper bound (estimates, not tried)",
          ["unit", "combinational mW", "busy share", "bound mW"], rows,
          "bound: the unit's combinational power in the cycles in which its valid is low; the activity "
          "comes from a zero-delay run, so glitches are not in it")


# BEFORE AND AFTER
def compare_kinds(before, after):
    rows = [[kind, pair(before.count_kind[kind], after.count_kind[kind]),
             pair(mw(before.by_kind[kind]), mw(after.by_kind[kind])),
             change(after.by_kind[kind] - before.by_kind[kind])] for kind in KINDS]
    rows.append(["total", pair(sum(before.count_kind.values()), sum(after.count_kind.values())),
                 pair(mw(before.total), mw(after.total)), change(after.total - before.total)])
    table("Power by kind, before / after", ["kind", "cells", "mW", "change mW"], rows,
          "clock tree: clock gates and the buffers traced from clk and ring_clk; "
          "other: tie, fill and antenna cells")


def compare_units(before, after):
    units = sorted(set(before.by_unit) | set(after.by_unit),
                   key=lambda unit: -sum(before.by_unit.get(unit, {}).values()))
    rows = []
    for unit in units:
        old = before.by_unit.get(unit, collections.Counter())
        new = after.by_unit.get(unit, collections.Counter())
        rows.append([unit] + [pair(mw(old[kind]), mw(new[kind])) for kind in KINDS[:4]]
                    + [pair(mw(sum(old.values())), mw(sum(new.values()))),
                       change(sum(new.values()) - sum(old.values()))])
    table("Power by unit, before / after (mW)", ["unit"] + KINDS[:4] + ["total", "change"], rows,
          f"{before.guessed} and {after.guessed} cells without a hierarchical name take the unit of most of their "
          f"neighbours on nets of up to {LOCAL_NET_LOADS} pins, so the combinational column is an estimate; "
          "clock buffers go to the unit of their gate, or to the tree of their port")


def compare_groups(before, after):
    old = before.group_rows()
    new = after.group_rows()
    rows = []
    for label in sorted(set(old) | set(new), key=group_order):
        first = old.get(label)
        second = new.get(label)
        rows.append([label, pair(first and first["flops"], second and second["flops"]),
                     pair(first and mw(first["watts"]), second and mw(second["watts"])),
                     change((second["watts"] if second else 0.0) - (first["watts"] if first else 0.0)),
                     second["clock"] if second else "-"])
    table("Register power by group, before / after", ["group", "flops", "mW", "change mW", "clock after"], rows,
          f"registers {pair(mw(before.watts(before.flops)), mw(after.watts(after.flops)))} mW in "
          f"{pair(len(before.flops), len(after.flops))} flops")


def compare_domains(before, after):
    old = before.domain_rows()
    new = after.domain_rows()
    keys = list(old) + [key for key in new if key not in old]
    rows = []
    for key in keys:
        first = old.get(key)
        second = new.get(key)
        label = (second or first)["label"]
        if first and second and first["label"] != second["label"]:
            label = f"{first['label']} / {second['label']}"
        rows.append([label, pair(first and first["rate"], second and second["rate"]),
                     pair(first and first["buffers"], second and second["buffers"]),
                     pair(first and first["flops"], second and second["flops"]),
                     pair(first and mw(first["watts"]), second and mw(second["watts"])),
                     change((second["watts"] if second else 0.0) - (first["watts"] if first else 0.0))])
    table("Clock tree by domain, before / after", ["domain", "edges/cycle", "buffers", "flops", "mW", "change mW"],
          rows,
          f"clock tree {pair(mw(before.clock_total()), mw(after.clock_total()))} mW; a gate's row holds the gate "
          "and the buffers behind it, the port rows hold the buffers ahead of the gates; gates that differ only "
          "in an index share a row, [first..last]")


def fix_cost(run, pattern, macros):
    flops = [instance for instance in run.flops if pattern and re.match(pattern, instance)]
    members = set(flops)
    srams = [instance for instance, cell in run.netlist.cells.items()
             if macros and SRAM.match(cell) and re.match(macros, instance)]
    whole = [gate for gate, leaves in run.leaves.items() if leaves and leaves <= members]
    return {"flops": flops, "flop watts": run.watts(flops), "clock watts": sum(run.charge[f] for f in flops),
            "srams": srams, "sram watts": run.watts(srams), "selects": run.selects_on_enable(srams),
            "gates": whole, "buffers": run.behind(whole)}


def print_fixes(before, after):
    rows = []
    counted = []
    measured_sum = estimate_sum = 0.0
    for label, estimate, pattern, macros in FIXES:
        old = fix_cost(before, pattern, macros)
        new = fix_cost(after, pattern, macros)
        spent = [cost["flop watts"] + cost["clock watts"] + cost["sram watts"] for cost in (old, new)]
        measured = (spent[0] - spent[1]) * 1e3
        gap = (measured - estimate) / estimate
        estimate_sum += estimate
        measured_sum += measured
        made = len(old["flops"]) != len(new["flops"]) or len(new["gates"]) > len(old["gates"]) or \
            old["selects"][0] != new["selects"][0]
        flags = (["over 20%"] if abs(gap) > 0.2 else []) + ([] if made else ["not made in this run"])
        rows.append([label, f"{estimate:.3f}", f"{measured:.3f}", f"{gap:+.0%}", ", ".join(flags),
                     pair(len(old["flops"]), len(new["flops"])),
                     pair(mw(old["flop watts"]), mw(new["flop watts"])),
                     pair(mw(old["clock watts"]), mw(new["clock watts"])),
                     pair(mw(old["sram watts"]), mw(new["sram watts"])) if macros else "",
                     pair(len(old["gates"]), len(new["gates"])), pair(len(old["buffers"]), len(new["buffers"]))])
        gates = collections.Counter(gate.replace(".u_icg", "") for gate in new["gates"])
        srams = sorted(set(re.sub(r"\.g_\d+\.u_sram$", "", name) for name in new["srams"]))
        counted.append([label, pattern or "-", ", ".join(name for name, _ in collapse(gates)) or "-",
                        ", ".join(srams) or "-",
                        pair(*(f"{cost['selects'][0]} of {cost['selects'][1]}" for cost in (old, new)))
                        if macros else ""])
    rows.append(["sum of the rows", f"{estimate_sum:.3f}", f"{measured_sum:.3f}",
                 f"{(measured_sum - estimate_sum) / estimate_sum:+.0%}", "", "", "", "", "", "", ""])
    table("Fixes: estimated saving against measured saving (mW)",
          ["fix", "estimate", "measured", "gap", "flag", "flops", "flops mW", "clock mW", "SRAM mW", "gates whole",
           "buffers behind"], rows,
          "pairs are before / after; measured = before minus after of the fix's flops, their share of the "
          "clock tree and, for the SRAM selects, the macros; clock: every domain's gate and buffers, with the "
          "gate's own share of the tree ahead of it, split equally over the domain's sinks, so a gate whose "
          "every flop belongs to the fix counts whole (gates whole, with the buffers behind them); the "
          "estimates of the last three rows are not in the tables of runs/power.rst; flag: a gap over 20%, "
          "and a fix with no new gate, no SRAM port newly on its enable and the same flop count after")

    table("Cells counted in each measured saving", ["fix", "flops matched", "gates whole, after", "SRAMs",
                                                    "ports with a select on the enable"], counted)
    outside = (after.total - before.total) * 1e3 + measured_sum
    comb = (after.by_kind["combinational"] - before.by_kind["combinational"]) * 1e3
    fft = (after.by_unit["u_fft"]["combinational"] - before.by_unit["u_fft"]["combinational"]) * 1e3
    print(f"block {pair(mw(before.total), mw(after.total))} mW, {change(after.total - before.total)} mW; the rows "
          f"measure {measured_sum:.3f} mW of saving, and the cells outside them changed by {outside:+.3f} mW, "
          f"combinational cells by {comb:+.3f} mW ({fft:+.3f} mW in u_fft)")
    print("no row counts combinational cells, because they carry no hierarchical name, so the read and write "
          "logic that the delay-line estimate includes is outside its measured saving")


def report(args):
    run = Run(args.instances, args.netlist, args.activity)
    print("power_breakdown: read")
    run.describe()
    layouts = load_ir(args, run.power) if args.ir else None
    previous = None
    if args.before:
        previous = Run(args.before / "power" / "instances.tsv", args.before / "layout" / "final.v",
                       args.before / "activity" / "activity.tcl")
        previous.describe(" (before)")
    run.analyse()
    if previous:
        previous.analyse()

    if previous:
        compare_kinds(previous, run)
        compare_units(previous, run)
    else:
        print_kinds(run)
        print_units(run)
    print_srams(run)
    print_flop_cost(run)
    if previous:
        compare_groups(previous, run)
        compare_domains(previous, run)
        print_fixes(previous, run)
    else:
        print_groups(run)
        print_domains(run)
    print_estimates(run)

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
    parser.add_argument("--before", type=pathlib.Path, help="sign-off run folder of the design before the "
                        "power fixes, to print the tables side by side and measure each fix")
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
