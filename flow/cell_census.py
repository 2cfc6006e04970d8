import argparse
import collections
import hashlib
import json
import pathlib
import re
import sys

FIELDS = {"master": 6, "instance": 4, "pin": 5, "port": 4, "clock": 3, "placed": 2}
HOLD_NAME = re.compile(r"hold\d+$")
REPAIR_NAME = re.compile(r"([A-Za-z_]+?)_?\d+$")
# The design and timing repairs name each buffer by the reason it was added.
REPAIR_REASONS = {
    "load_slew": "slew",
    "max_cap": "capacitance",
    "fanout": "fanout limit",
    "max_length": "wire length",
    "wire": "wire length",
    "rebuffer": "setup",
    "split": "setup",
}

# KINDS, IN THE ORDER THEIR RULES ARE TRIED
KINDS = [
    ("added by ECO", "cells that first appear in the eco stage database"),
    ("antenna diodes", "cells of LEF class CORE ANTENNACELL"),
    ("tie cells", "cells with a constant output and no input in Liberty"),
    ("clock gates", "cells that Liberty marks as integrated clock gates"),
    ("flops", "other sequential cells"),
    ("clock tree buffers", "buffers and inverters on the clock network traced from the clock sources of the SDC"),
    ("port buffers", "frozen buffers added by a layout stage, joined to a port other than a clock by buffers"),
    ("hold buffers", "buffers added by a layout stage and named hold<N> by the timing repair"),
    ("scan_en tree", "buffers and inverters reached from the scan enable port through buffers and inverters"),
    ("repair buffers", "other buffers and inverters added by a layout stage"),
    ("logic added by layout", "other cells with a Liberty view added by a layout stage (remapped or cloned gates)"),
    ("logic from synthesis", "other cells with a Liberty view from the synthesized netlist, its own buffers included"),
    ("other", "cells that no rule above matches"),
]


class CensusError(Exception):
    pass


class Master:
    def __init__(self, lef_class, signals, flags, clock_pins):
        self.lef_class = lef_class
        self.signals = signals
        self.flags = flags
        self.clock_pins = clock_pins

    @property
    def placed(self):
        # Cells in rows with signal pins, as the sign-off placement check counts them.
        return self.lef_class.startswith("CORE") and self.signals > 0

    @property
    def diode(self):
        return self.lef_class == "CORE_ANTENNACELL"

    @property
    def repeater(self):
        return "buffer" in self.flags or "inverter" in self.flags


class Dump:
    def __init__(self, path, need_pins):
        self.path = path
        self.masters = {}
        self.instances = {}
        self.frozen = set()
        self.pins = collections.defaultdict(list)
        self.ports = {}
        self.clocks = []
        self.placed = None
        if not path.exists():
            raise CensusError(f"{path} does not exist")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if self.placed is not None or FIELDS.get(fields[0]) != len(fields):
                raise CensusError(f"{path}:{number}: unparsed line '{line[:80]}'")
            record = fields[0]
            if record == "master":
                name, lef_class, signals, flags, clock_pins = fields[1:]
                self.masters[name] = Master(lef_class, int(signals), set(filter(None, flags.split(","))),
                                            set(filter(None, clock_pins.split(","))))
            elif record == "instance":
                if fields[1] in self.instances:
                    raise CensusError(f"{path}:{number}: instance {fields[1]} appears twice")
                if fields[2] not in self.masters:
                    raise CensusError(f"{path}:{number}: master {fields[2]} was not described")
                self.instances[fields[1]] = fields[2]
                if fields[3] == "1":
                    self.frozen.add(fields[1])
            elif record == "pin":
                self.pins[fields[1]].append((fields[2], fields[3], fields[4]))
            elif record == "port":
                self.ports[fields[1]] = (fields[2], fields[3])
            elif record == "clock":
                self.clocks.append((fields[1], fields[2]))
            else:
                self.placed = int(fields[1])
        if self.placed is None:
            raise CensusError(f"{path} ends before its placed-cell count, so the dump is incomplete")
        if need_pins and not self.pins:
            raise CensusError(f"{path} holds no connections")
        unknown = set(self.pins) - set(self.instances)
        if unknown:
            raise CensusError(f"{path}: pins of {len(unknown)} unknown instances, such as {sorted(unknown)[0]}")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for instance, pins in self.pins.items():
            for pin, direction, net in pins:
                if direction == "output":
                    self.driver[net] = instance
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.masters[self.instances[instance]]

    def outputs(self, instance):
        return [net for pin, direction, net in self.pins[instance] if direction == "output"]

    def inputs(self, instance):
        return [net for pin, direction, net in self.pins[instance] if direction == "input"]


# SYNTHESIS BY UNIT

def unit_census(dump):
    """Only registers, clock gates and memories keep hierarchical names, so other cells follow their loads."""
    unit = {name: name.split(".")[0] for name in dump.instances if "." in name}

    def reach(start, step):
        # Units met through other unnamed cells, walked without recursion.
        found = {}
        for root in start:
            if root in found:
                continue
            stack = [(root, iter(step(root)))]
            seen = {root}
            units = {root: set()}
            while stack:
                cell, neighbours = stack[-1]
                advanced = False
                for other in neighbours:
                    if other in unit:
                        units[cell].add(unit[other])
                    elif other in found:
                        units[cell] |= found[other]
                    elif other not in seen:
                        seen.add(other)
                        units[other] = set()
                        stack.append((other, iter(step(other))))
                        advanced = True
                        break
                if not advanced:
                    stack.pop()
                    found[cell] = frozenset(units[cell])
                    if stack:
                        units[stack[-1][0]] |= found[cell]
        return found

    def fanout(cell):
        for net in dump.outputs(cell):
            for load, pin in dump.loads[net]:
                yield load

    def fanin(cell):
        for net in dump.inputs(cell):
            if net in dump.driver:
                yield dump.driver[net]

    unnamed = [name for name in dump.instances if name not in unit]
    feeds = reach(unnamed, fanout)
    fed_by = reach(unnamed, fanin)
    shared = collections.Counter()
    for cell in unnamed:
        loads, sources = feeds[cell], fed_by[cell]
        if len(loads) == 1:
            unit[cell] = next(iter(loads))
        elif len(loads & sources) == 1:
            unit[cell] = next(iter(loads & sources))
            shared["shared, given to the unit that also feeds it"] += 1
        elif not loads and len(sources) == 1:
            unit[cell] = next(iter(sources))
            shared["feeding only ports, given to the unit that feeds it"] += 1
        else:
            unit[cell] = "top level"
            shared["shared or feeding only ports, counted at top level"] += 1

    rows = collections.defaultdict(collections.Counter)
    for name, master_name in dump.instances.items():
        master = dump.masters[master_name]
        row = rows[unit[name]]
        if master.placed:
            row["cells"] += 1
            if "clock_gate" in master.flags:
                row["clock gates"] += 1
            elif "sequential" in master.flags:
                row["registers"] += 1
        elif "memory" in master.flags or master.lef_class.startswith("BLOCK"):
            row["macros"] += 1
    return rows, shared


# LAYOUT BY KIND

def first_stage(stages, dumps, name):
    """The earliest stage of the unbroken run of databases, up to the last, that hold the name."""
    origin = stages[-1]
    for stage in reversed(stages):
        if name not in dumps[stage].instances:
            break
        origin = stage
    return origin


def clock_network(dump):
    sources = [port for clock, port in dump.clocks]
    missing = [port for port in sources if port not in dump.ports]
    if not sources or missing:
        raise CensusError(f"clock sources {missing or 'none'} are not ports of the layout")
    repeaters, gates, sinks, other = set(), set(), set(), set()
    queue = [dump.ports[port][1] for port in sources]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for load, pin in dump.loads[net]:
            master = dump.master(load)
            if master.diode:
                continue
            if master.repeater:
                repeaters.add(load)
            elif "clock_gate" in master.flags and pin in master.clock_pins:
                gates.add(load)
            elif pin in master.clock_pins:
                sinks.add(load)
                continue
            else:
                other.add(f"{load}/{pin}")
                continue
            for output in dump.outputs(load):
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    return repeaters, gates, sinks, other


def repeater_tree(dump, port):
    if port not in dump.ports:
        raise CensusError(f"port {port} is not in the layout")
    tree, reached = set(), collections.Counter()
    queue = [dump.ports[port][1]]
    while queue:
        net = queue.pop()
        for load, pin in dump.loads[net]:
            if dump.master(load).diode:
                continue
            if dump.master(load).repeater:
                if load not in tree:
                    tree.add(load)
                    queue.extend(dump.outputs(load))
            else:
                reached[pin] += 1
    return tree, reached


def port_buffers(dump, added, clock_ports):
    """Repair freezes the buffer of each port, but a hold buffer may sit between the two."""
    buffers, bare = set(), []
    for port, (direction, net) in sorted(dump.ports.items()):
        if port in clock_ports:
            continue
        found = set()
        queue = [net]
        while queue:
            net = queue.pop()
            if direction == "input":
                cells = [load for load, pin in dump.loads[net]]
            else:
                cells = [dump.driver[net]] if net in dump.driver else []
            for cell in cells:
                if cell in added and "buffer" in dump.master(cell).flags and cell not in found:
                    found.add(cell)
                    queue += dump.outputs(cell) if direction == "input" else dump.inputs(cell)
        frozen = found & dump.frozen
        buffers |= frozen
        if not frozen:
            bare.append(port)
    return buffers, bare


def repair_reason(name):
    found = REPAIR_NAME.match(name)
    prefix = found.group(1) if found else name
    return REPAIR_REASONS.get(prefix, f"named {prefix}")


def layout_census(stages, dumps, scan_enable):
    layout = dumps[stages[-1]]
    origin = {name: first_stage(stages, dumps, name) for name in layout.instances}
    added = {name for name, stage in origin.items() if stage != stages[0]}
    clock_ports = {port for clock, port in layout.clocks}
    clock_repeaters, clock_gates, clock_sinks, clock_into_logic = clock_network(layout)
    ports, bare_ports = port_buffers(layout, added, clock_ports)
    scan_tree, scan_pins = repeater_tree(layout, scan_enable)

    rules = {
        "added by ECO": lambda name, master: origin[name] == "eco",
        "antenna diodes": lambda name, master: master.diode,
        "tie cells": lambda name, master: "tie" in master.flags,
        "clock gates": lambda name, master: "clock_gate" in master.flags,
        "flops": lambda name, master: "sequential" in master.flags,
        "clock tree buffers": lambda name, master: name in clock_repeaters,
        "port buffers": lambda name, master: name in ports,
        "hold buffers": lambda name, master: name in added and "buffer" in master.flags and HOLD_NAME.match(name),
        "scan_en tree": lambda name, master: name in scan_tree,
        "repair buffers": lambda name, master: name in added and master.repeater,
        "logic added by layout": lambda name, master: name in added and "no_liberty" not in master.flags,
        "logic from synthesis": lambda name, master: name not in added and "no_liberty" not in master.flags,
        "other": lambda name, master: True,
    }
    assert list(rules) == [name for name, text in KINDS]

    kind, eco_kinds, excluded = {}, collections.Counter(), collections.defaultdict(collections.Counter)
    for name, master_name in layout.instances.items():
        master = layout.masters[master_name]
        if not master.placed:
            excluded["macros" if master.lef_class.startswith("BLOCK") else master.lef_class][master_name] += 1
            continue
        matches = [kind_name for kind_name, test in rules.items() if test(name, master)]
        kind[name] = matches[0]
        if matches[0] == "added by ECO":
            eco_kinds[matches[1]] += 1
    facts = {
        "origin": origin,
        "excluded": excluded,
        "eco kinds": eco_kinds,
        "clock gates on the network": len(clock_gates),
        "clock sinks": len(clock_sinks),
        "clock into logic": sorted(clock_into_logic),
        "bare ports": bare_ports,
        "scan pins": scan_pins,
        "hold masters": collections.Counter(layout.instances[name] for name in kind if kind[name] == "hold buffers"),
        "repair reasons": collections.Counter(repair_reason(name) for name in kind if kind[name] == "repair buffers"),
        "tie fanout": collections.Counter(
            sum(len(layout.loads[net]) for net in layout.outputs(name)) for name in kind if kind[name] == "tie cells"),
    }
    return kind, facts


# REPORT

def table(header, rows, aligns):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in [header, None] + rows:
        if row is None:
            lines.append(rule)
            continue
        cells = [str(value).ljust(width) if align == "<" else str(value).rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def number(value):
    return f"{value:,}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def netlist_digest(stage_folder):
    """The digest of the synthesized netlist that the first stage recorded among its inputs."""
    inputs = stage_folder / "inputs.sha256"
    if not inputs.exists():
        raise CensusError(f"{inputs} does not exist")
    found = [line.split() for line in inputs.read_text().splitlines() if line.split()[-1].endswith(".v")]
    if len(found) != 1:
        raise CensusError(f"{inputs} names {len(found)} netlists")
    return found[0][0], found[0][-1]


def signoff_comparison(report_path, digests, figures_here):
    """Compare with a sign-off report, but only one that read the same DEF and netlist."""
    if not report_path:
        return [], ["No sign-off report was given, so nothing was compared."]
    path = pathlib.Path(report_path)
    if not path.exists():
        return [], [f"{path} does not exist, so nothing was compared."]
    report = json.loads(path.read_text())
    read = set(report.get("inputs", {}).values())
    figures = report.get("figures", {})
    lines, failures = [], []
    for key, label in (("placed_cells", "placed cells"), ("synth_cells", "synthesized cells")):
        if digests[key] not in read:
            lines.append(f"The {label} were not compared, because {path} read other files.")
        elif key not in figures:
            failures.append(f"{path} has no figure {key}")
        else:
            verdict = "equal" if figures[key] == figures_here[key] else "DIFFERENT"
            lines.append(f"The {label}, {number(figures_here[key])}, and {key} of {path}, "
                         f"{number(figures[key])}, are {verdict}.")
            if verdict != "equal":
                failures.append(f"the {label} differ from {path}")
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description="Count the cells of the netlist by unit and of the layout by kind.")
    parser.add_argument("--dumps", required=True, help="folder of the dumps written by flow/cell_census.tcl")
    parser.add_argument("--stages", required=True, help="layout stages in flow order, the last one counted")
    parser.add_argument("--results", required=True, help="folder of the stage folders")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--signoff-report", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.dumps)
    stages = args.stages.split()
    try:
        dumps = {stage: Dump(folder / f"{stage}.tsv", need_pins=stage in (stages[0], stages[-1])) for stage in stages}
        synthesis = dumps[stages[0]]
        units, shared = unit_census(synthesis)
        kind, facts = layout_census(stages, dumps, args.scan_enable)
        results = pathlib.Path(args.results)
        netlist, netlist_path = netlist_digest(results / stages[0])
        layout_def = results / stages[-1] / "psm.def"
        if not layout_def.exists():
            raise CensusError(f"{layout_def} does not exist")
    except CensusError as error:
        print(f"census: FAIL {error}")
        return 1
    layout = dumps[stages[-1]]
    counts = collections.Counter(kind.values())
    total = sum(counts[name] for name, text in KINDS)
    failures = []
    if total != layout.placed or len(kind) != layout.placed:
        failures.append(f"the kinds add up to {number(total)}, but the database holds "
                        f"{number(layout.placed)} placed cells")
    unit_total = sum(row["cells"] for row in units.values())
    if unit_total != synthesis.placed:
        failures.append(f"the units add up to {number(unit_total)}, but the netlist holds "
                        f"{number(synthesis.placed)} cells")
    signoff_failures, signoff_lines = signoff_comparison(
        args.signoff_report, {"placed_cells": sha256(layout_def), "synth_cells": netlist},
        {"placed_cells": layout.placed, "synth_cells": unit_total})
    failures += signoff_failures

    lines = [f"Cell census of {results}, written by flow/cell_census.py (make census).",
             f"Stage databases: {', '.join(stages)}.",
             f"The units are counted in the {stages[0]} database, which read {netlist_path} "
             f"(sha256 {netlist[:12]})."]
    if pathlib.Path(netlist_path).exists() and sha256(netlist_path) != netlist:
        lines.append(f"{netlist_path} has changed since, so a new synthesis is not counted here.")
    lines.append("")

    # UNITS
    lines += ["SYNTHESIZED CELLS BY UNIT", ""]
    order = sorted((name for name in units if name != "top level"), key=lambda name: -units[name]["cells"])
    order += ["top level"] if "top level" in units else []
    rows = [[name, number(units[name]["cells"]), number(units[name]["registers"]),
             number(units[name]["clock gates"]), number(units[name]["macros"])] for name in order]
    rows.append(["total", number(unit_total), number(sum(row["registers"] for row in units.values())),
                 number(sum(row["clock gates"] for row in units.values())),
                 number(sum(row["macros"] for row in units.values()))])
    lines += table(["Unit", "Cells", "Registers", "Clock gates", "Macros"], rows, "<>>>>")
    lines += ["", "Cells are standard cells, macros aside. A register, clock gate or macro belongs to the unit",
              "that begins its instance name, and any other cell to the unit whose registers, clock gates",
              "or macros it feeds through other logic."]
    lines += [f"{number(count)} cells {text}." for text, count in sorted(shared.items())]

    # KINDS
    lines += ["", f"PLACED CELLS BY KIND ({stages[-1]} database)", ""]
    rows = [[name, number(counts[name]), text] for name, text in KINDS if counts[name] or name != "added by ECO"]
    rows.append(["total placed", number(total), "cells of LEF class CORE with signal pins"])
    lines += table(["Kind", "Cells", "Rule"], rows, "<><")
    lines += ["", "The rules are tried from the top of the table down, and the first that matches gives the",
              "kind. A cell counts as added by a layout stage when the databases from its first appearance",
              f"up to {stages[-1]} all hold its name and the {stages[0]} database does not."]
    lines.append("Not counted as placed, because they stand outside the rows or have no signal pin:")
    for name, masters in sorted(facts["excluded"].items()):
        lines.append(f"  {name}: {number(sum(masters.values()))} "
                     f"({', '.join(f'{number(count)} {master}' for master, count in sorted(masters.items()))})")

    # STAGES
    lines += ["", "PLACED CELLS BY STAGE OF FIRST APPEARANCE", ""]
    present = [stage for stage in stages if any(facts["origin"][name] == stage for name in kind)]
    matrix = collections.Counter((kind[name], facts["origin"][name]) for name in kind)
    rows = [[name] + [number(matrix[name, stage]) for stage in present] for name, text in KINDS if counts[name]]
    rows.append(["total"] + [number(sum(matrix[name, stage] for name, text in KINDS)) for stage in present])
    lines += table(["Kind"] + present, rows, "<" + ">" * len(present))

    # NOTES
    lines += ["", "NOTES", ""]
    lines.append(f"Clock network: {number(facts['clock sinks'])} clocked registers and macros, "
                 f"{facts['clock gates on the network']} clock gates, "
                 f"{len(facts['clock into logic'])} clock pins of other logic.")
    lines += [f"  clock reaches logic at {pin}" for pin in facts["clock into logic"]]
    scan_pins = ", ".join(f"{number(count)} {pin}" for pin, count in sorted(facts["scan pins"].items()))
    lines.append(f"The {args.scan_enable} tree drives these pins: {scan_pins}.")
    lines.append(f"Ports without a port buffer: {', '.join(facts['bare ports']) or 'none'}.")
    hold = ", ".join(f"{number(count)} {name}" for name, count in sorted(facts["hold masters"].items()))
    lines.append(f"Hold buffers by master: {hold or 'none'}.")
    reasons = ", ".join(f"{number(count)} {reason}" for reason, count in facts["repair reasons"].most_common())
    lines.append(f"Repair buffers by the reason in their names: {reasons or 'none'}.")
    ties = ", ".join(f"{number(count)} with {loads}" for loads, count in sorted(facts["tie fanout"].items()))
    lines.append(f"Tie cells by the pins they drive: {ties or 'none'}.")
    if facts["eco kinds"]:
        lines.append("Cells added by ECO, by the kind they would have had: " + ", ".join(
            f"{number(count)} {name}" for name, count in sorted(facts["eco kinds"].items())) + ".")
    others = sorted(name for name in kind if kind[name] == "other")
    lines.append(f"Cells of kind other: {len(others)}.")
    lines += [f"  {name} ({layout.instances[name]})" for name in others]
    lines += signoff_lines

    # CHECKS
    lines += ["", "CHECKS", ""]
    lines.append(f"kinds {number(total)}, placed cells in the database {number(layout.placed)}")
    lines.append(f"units {number(unit_total)}, cells in the netlist {number(synthesis.placed)}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("census: FAIL" if failures else "census: PASS")

    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
