#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
REGISTER_CELLS = re.compile(r"^sg13g2_s?dfrbp")
FILLERS = re.compile(r"^sg13g2_(fill|decap)_")


def read_def(path):
    units = 1000
    die = None
    components = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y = found.groups()
                    components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    if die is None or not components:
        sys.exit(f"FAIL no die area or components in {path}")
    return die, components


# PNG
def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(path, die, macros, registers, centers, scale):
    width = int(die[2] / scale) + 1
    height = int(die[3] / scale) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def dot(x, y, color, radius):
        column = int(x / scale)
        row = height - 1 - int(y / scale)
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    pixels[row + dy][3 * (column + dx):3 * (column + dx) + 3] = color

    for x0, y0, x1, y1 in macros:
        for row in range(height - 1 - int(y1 / scale), height - int(y0 / scale)):
            for column in range(int(x0 / scale), int(x1 / scale) + 1):
                if 0 <= row < height and 0 <= column < width:
                    pixels[row][3 * column:3 * column + 3] = (200, 200, 215)
    for x, y in registers:
        dot(x, y, (150, 150, 150), 0)
    for x, y in centers.values():
        dot(x, y, (200, 30, 30), 4)
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--cells", required=True, help="the group as name:master:count, space separated")
    parser.add_argument("--max-distance", type=float, required=True, help="um, register to the nearest complete group")
    parser.add_argument("--remove-east-group", action="store_true", help="the bad case: drop the group nearest the east edge")
    parser.add_argument("--endpoints", help="setup endpoints at the grade (endpoint, slack in ns, startpoint), "
                        "for each register's reach")
    parser.add_argument("--reach-slack", type=float, default=1.0, help="ns, slack under which the reach is listed")
    parser.add_argument("--gate-ns", type=float, default=0.3, help="ns, the delay of the gate that a fix adds")
    parser.add_argument("--wire-ps-per-um", type=float, default=2.8, help="ps for each um from register to group")
    parser.add_argument("--picture")
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for their outlines in the picture")
    arguments = parser.parse_args()

    die, components = read_def(arguments.def_file)
    plan = {}
    for entry in arguments.cells.split():
        kind, master, count = entry.split(":")
        plan[kind] = (master, int(count))

    # GROUPS
    pattern = re.compile(re.escape(arguments.prefix) + r"(g\d+)_([a-z]+?)(\d+)$")
    groups = defaultdict(lambda: defaultdict(list))
    registers = []
    register_places = {}
    macros = []
    sizes = {}
    for path in arguments.lef:
        text = open(path).read()
        for master, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[master] = (float(width), float(height))
    for name, master, x, y in components:
        found = pattern.match(name)
        if found:
            group, kind, _ = found.groups()
            groups[group][kind].append((master, x, y))
        elif REGISTER_CELLS.match(master):
            registers.append((x, y))
            register_places[name] = (x, y)
        elif master in sizes:
            macros.append((x, y, x + sizes[master][0], y + sizes[master][1]))
    if not groups:
        sys.exit(f"FAIL no spare cells named {arguments.prefix}* in {arguments.def_file}")

    # The bad case drops, of the groups within 300 um of the easternmost, the one whose loss
    # leaves a register farthest from the rest.
    if arguments.remove_east_group:
        def center(group):
            points = [(x, y) for cells in groups[group].values() for _, x, y in cells]
            return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        centers = {group: center(group) for group in groups}
        east_x = max(x for x, _ in centers.values())
        def reach_without(dropped):
            return max(min(abs(x - cx) + abs(y - cy) for name, (cx, cy) in centers.items() if name != dropped)
                       for x, y in registers)
        east = max((group for group, (x, _) in centers.items() if x > east_x - 300.0), key=reach_without)
        print(f"removed group {east}, near the east edge at x = {centers[east][0]:.1f} um")
        del groups[east]

    # KINDS
    complete = {}
    failures = []
    totals = defaultdict(int)
    for group, kinds in sorted(groups.items()):
        missing = []
        for kind, (master, count) in plan.items():
            cells = [cell for cell in kinds.get(kind, []) if cell[0] == master]
            totals[kind] += len(cells)
            if len(cells) < count:
                missing.append(f"{kind} {len(cells)} of {count}")
        points = [(x, y) for cells in kinds.values() for _, x, y in cells]
        if missing:
            failures.append(f"group {group} is incomplete: {', '.join(missing)}")
        else:
            complete[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    spares = sum(totals.values())
    ties = sum(len(cells) for kinds in groups.values() for kind, cells in kinds.items() if kind not in plan)
    placed = sum(1 for _, master, _, _ in components if not FILLERS.match(master))

    print(f"{len(groups)} groups, {len(complete)} complete, {spares} spare cells and {ties} tie cells "
          f"in {placed} placed cells ({100.0 * (spares + ties) / placed:.2f}%)")
    print("kind      cell              per group  total")
    for kind, (master, count) in plan.items():
        print(f"{kind:<9} {master:<17} {count:>9}  {totals[kind]:>5}")

    # DISTANCE
    if not registers:
        sys.exit("FAIL no registers in the placement")
    worst = (0.0, None, None)
    for x, y in registers:
        distance, group = min((abs(x - cx) + abs(y - cy), name) for name, (cx, cy) in complete.items())
        if distance > worst[0]:
            worst = (distance, (x, y), group)
    distance, place, group = worst
    print(f"largest register to group distance {distance:.1f} um (register at {place[0]:.1f}, {place[1]:.1f}, "
          f"group {group}), limit {arguments.max_distance:.0f} um")
    if distance > arguments.max_distance:
        failures.append(f"a register lies {distance:.1f} um from the nearest complete group, over {arguments.max_distance:.0f} um")

    # REACH AT THE GRADE
    # A one-gate fix into a register with slack s keeps timing if the group is within
    # (s - gate) / wire of it. The list must reach past the slack of interest to be whole.
    if arguments.endpoints:
        try:
            rows = [line.split("\t") for line in open(arguments.endpoints).read().splitlines() if line.strip()]
            slacks = {}
            for row in rows:
                slacks.setdefault(row[0].rsplit("/", 1)[0], float(row[1]))
        except (OSError, IndexError, ValueError) as error:
            sys.exit(f"FAIL unreadable endpoint list {arguments.endpoints}: {error}")
        if not rows or max(float(row[1]) for row in rows) < arguments.reach_slack:
            sys.exit(f"FAIL the endpoint list {arguments.endpoints} ends under {arguments.reach_slack} ns of slack, "
                     "so it does not hold every register in question")
        near = []
        for name, slack in slacks.items():
            if slack >= arguments.reach_slack or name not in register_places:
                continue
            x, y = register_places[name]
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in complete.values())
            reach = max(0.0, (slack - arguments.gate_ns) / arguments.wire_ps_per_um * 1000.0)
            near.append((slack, name, distance, reach))
        near.sort()
        short = [entry for entry in near if entry[2] > entry[3]]
        unfixable = [entry for entry in near if entry[0] < arguments.gate_ns]
        print(f"registers under {arguments.reach_slack:.1f} ns of setup slack at the grade: {len(near)}; "
              f"of them {len(short)} farther from a complete group than a one-gate fix allows, "
              f"{len(unfixable)} under {arguments.gate_ns:.1f} ns with no metal fix in the path")
        print("slack ns  distance um  reach um  register")
        for slack, name, distance, reach in near[:20]:
            print(f"{slack:8.3f}  {distance:11.1f}  {reach:8.1f}  {name}")
        if len(near) > 20:
            print(f"... {len(near) - 20} more")

    if arguments.picture:
        draw(arguments.picture, die, macros, registers, complete, 4.0)
        print(f"picture {arguments.picture}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS every group is complete and every register is within reach of one")


if __name__ == "__main__":
    main()
