#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}


class CheckError(Exception):
    pass


def rect(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# DEF
def read_def(path):
    """Die, pins and special wiring of a DEF, in database units."""
    die = units = None
    pins = {}
    straps = []
    section = None
    pin = None
    statement = ""
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise CheckError(f"{path}: the die is not a rectangle: {line.strip()}")
                    die = rect(*numbers)
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "PINS":
                name, pin = parse_def_pin(path, text)
                pins[name] = pin
            else:
                straps.extend(parse_special_net(text))
    if die is None or units is None:
        raise CheckError(f"{path}: no DIEAREA or UNITS")
    if not pins:
        raise CheckError(f"{path}: no PINS section")
    return units, die, pins, straps


def parse_def_pin(path, text):
    header = re.match(r"\s*-\s+(\S+)\s", text)
    if not header:
        raise CheckError(f"{path}: unreadable pin: {text[:80]}")
    name = header.group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
    pin = {"direction": direction.group(1) if direction else None, "shapes": set()}
    # A pin may have several ports, each a list of layer shapes closed by its placement.
    for port in re.split(r"\+\s+PORT\b", text)[1:] if "+ PORT" in text else [text]:
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\w+\s+\S+)*?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            port)
        if re.search(r"\+\s+(POLYGON|VIA)\b", port):
            raise CheckError(f"{path}: pin {name} has a polygon or via shape, which this check does not read")
        if not layers:
            continue
        if not place or place.group(3) not in ORIENTATIONS:
            raise CheckError(f"{path}: pin {name} has no placement that this check reads")
        x0, y0, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orientation]
        for layer, *numbers in layers:
            x1, y1, x2, y2 = map(int, numbers)
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            pin["shapes"].add((layer, rect(ax + x0, ay + y0, bx + x0, by + y0)))
    return name, pin


def parse_special_net(text):
    """Straight special wires as (net, layer, rectangle); vias and other points are left aside."""
    header = re.match(r"\s*-\s+(\S+)\s", text)
    if not header:
        return []
    net = header.group(1)
    wires = []
    for layer, width, points in re.findall(
            r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)((?:\s+\+\s+\S+(?:\s+\S+)?)*(?:\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)",
            text):
        coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", points)
        half = int(width) // 2
        previous = None
        for x_text, y_text in coordinates:
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None:
                (ax, ay), (bx, by) = previous, (x, y)
                if ax == bx:
                    wires.append((net, layer, rect(ax - half, ay, bx + half, by)))
                elif ay == by:
                    wires.append((net, layer, rect(ax, ay - half, bx, by + half)))
            previous = (x, y)
    return wires


# LEF
def read_lef(path, macro_name):
    """Size, origin, pins and obstructions of one macro, in microns."""
    macro = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obs = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ").split()
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO" and words[1] == macro_name:
                    macro = {"size": None, "origin": (0.0, 0.0)}
                continue
            if keyword == "END" and len(words) > 1 and words[1] == macro_name:
                break
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": set()}
                pins[words[1]] = pin
            elif keyword == "OBS":
                in_obs, pin = True, None
            elif keyword == "END" and len(words) == 1:
                if in_obs:
                    in_obs = False
                layer = None
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [float(value) for value in words[1:] if value not in ("MASK",)]
                if len(values) != 4 or layer is None:
                    raise CheckError(f"{path}:{number}: unreadable RECT")
                shape = (layer, rect(*values))
                if in_obs:
                    obstructions.append(shape)
                elif pin is not None:
                    pin["shapes"].add(shape)
                else:
                    raise CheckError(f"{path}:{number}: a RECT outside any pin or obstruction")
            elif keyword in ("POLYGON", "PATH", "VIA"):
                raise CheckError(f"{path}:{number}: {keyword} shapes are not read by this check")
    if macro is None:
        raise CheckError(f"{path}: no MACRO {macro_name}")
    if macro["size"] is None:
        raise CheckError(f"{path}: MACRO {macro_name} has no SIZE")
    return macro, pins, obstructions


# GEOMETRY
def uncovered_area(area, rectangles):
    """Area of the rectangle area that no rectangle of the list covers, by coordinate compression."""
    xs = sorted({area[0], area[2]} | {value for box in rectangles for value in (box[0], box[2])
                                      if area[0] < value < area[2]})
    ys = sorted({area[1], area[3]} | {value for box in rectangles for value in (box[1], box[3])
                                      if area[1] < value < area[3]})
    missing = 0
    for left, right in zip(xs, xs[1:]):
        column = [box for box in rectangles if box[0] <= left and box[2] >= right]
        for bottom, top in zip(ys, ys[1:]):
            if not any(box[1] <= bottom and box[3] >= top for box in column):
                missing += (right - left) * (top - bottom)
    return missing


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="psm")
    parser.add_argument("--blocked", nargs="+", required=True, help="layers obstructed over the whole block")
    parser.add_argument("--supply", required=True, help="layer whose supply straps must be pins")
    parser.add_argument("--free", nargs="+", required=True, help="layers with no shape at all")
    arguments = parser.parse_args()

    failures = []
    try:
        for path in (arguments.lef, arguments.def_file):
            if not Path(path).is_file():
                raise CheckError(f"no file {path}")
        units, die, def_pins, straps = read_def(arguments.def_file)
        macro, lef_pins, obstructions = read_lef(arguments.lef, arguments.macro)
        if macro["origin"] != (0.0, 0.0):
            raise CheckError(f"{arguments.lef}: an ORIGIN other than 0 0 is not read by this check")
    except CheckError as error:
        print(f"RESULT FAIL {error}")
        return 1

    # The abstract counts from the die's lower left corner.
    def to_units(box):
        return tuple(round(value * units) + die[index % 2] for index, value in enumerate(box))

    # SIZE
    width, height = die[2] - die[0], die[3] - die[1]
    lef_width, lef_height = (round(value * units) for value in macro["size"])
    print(f"die {width / units:.3f} x {height / units:.3f} um, abstract {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um")
    if (lef_width, lef_height) != (width, height):
        failures.append(f"the abstract is {macro['size'][0]} x {macro['size'][1]} um, the die {width / units} x "
                        f"{height / units} um")

    # PINS
    lef_shapes = {name: {(layer, to_units(box)) for layer, box in pin["shapes"]} for name, pin in lef_pins.items()}
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} of the DEF is missing from the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} of the abstract is not in the DEF")
    moved = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        if def_pins[name]["direction"] != lef_pins[name]["direction"]:
            failures.append(f"pin {name} is {def_pins[name]['direction']} in the DEF and "
                            f"{lef_pins[name]['direction']} in the abstract")
        if def_pins[name]["shapes"] != lef_shapes[name]:
            only_def = sorted(def_pins[name]["shapes"] - lef_shapes[name])
            only_lef = sorted(lef_shapes[name] - def_pins[name]["shapes"])
            example = only_def[0] if only_def else only_lef[0]
            side = "DEF" if only_def else "abstract"
            moved.append(name)
            failures.append(f"pin {name} differs in layer or place: {len(only_def)} shapes only in the DEF and "
                            f"{len(only_lef)} only in the abstract, such as {example[0]} "
                            f"{tuple(value / units for value in example[1])} in the {side}")
    signal_pins = [name for name, pin in def_pins.items() if pin["shapes"] and name in lef_pins]
    print(f"pins: {len(def_pins)} in the DEF, {len(lef_pins)} in the abstract, "
          f"{len(signal_pins) - len(moved)} equal in name, direction, layer and place")

    # OBSTRUCTIONS
    for layer in arguments.blocked:
        cover = [to_units(box) for shape_layer, box in obstructions if shape_layer == layer]
        cover += [box for shapes in lef_shapes.values() for shape_layer, box in shapes if shape_layer == layer]
        missing = uncovered_area(die, cover)
        print(f"{layer}: {missing / units ** 2:.3f} um2 of the block neither obstructed nor pin")
        if missing:
            failures.append(f"{layer} is open over {missing / units ** 2:.3f} um2 of the block")

    # SUPPLY STRAPS
    supply_straps = [(net, box) for net, layer, box in straps if layer == arguments.supply]
    if not supply_straps:
        failures.append(f"the DEF has no {arguments.supply} straps to compare")
    unpinned = [(net, box) for net, box in supply_straps
                if not any(layer == arguments.supply and inside(box, pin_box)
                           for layer, pin_box in lef_shapes.get(net, ()))]
    print(f"{arguments.supply}: {len(supply_straps)} supply straps in the DEF, {len(unpinned)} not covered by a pin "
          f"of their net")
    for net, box in unpinned[:5]:
        failures.append(f"{net} strap {tuple(value / units for value in box)} on {arguments.supply} is not a pin")

    # FREE LAYERS
    for layer in arguments.free:
        used = [shape for shape in obstructions if shape[0] == layer]
        used += [shape for shapes in lef_shapes.values() for shape in shapes if shape[0] == layer]
        print(f"{layer}: {len(used)} shapes in the abstract")
        if used:
            failures.append(f"the abstract has {len(used)} shapes on {layer}")

    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"RESULT FAIL {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    print(f"RESULT PASS size, {len(signal_pins)} pins, obstructions on {', '.join(arguments.blocked)}, "
          f"{len(supply_straps)} {arguments.supply} straps as pins, nothing on {', '.join(arguments.free)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
