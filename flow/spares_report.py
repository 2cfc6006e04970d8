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
