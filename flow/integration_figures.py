#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
from views_abstract import CheckError, read_def  # noqa: E402

GROUPS = [("samples", r"smp_"), ("readout", r"rd_"), ("trigger", r"trig_"), ("ring", r"ring_"),
          ("scan", r"scan_"), ("clocks and resets", r"(clk|rst_n)$")]


def side_of(box, die):
    x1, y1, x2, y2 = box
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return "inside"


def pin_table(units, die, pins):
    rows = {}
    for name, pin in pins.items():
        signal = [(layer, box) for layer, box in pin["shapes"] if not layer.startswith("Top")]
        if not signal:
            continue
        if len(signal) != 1:
            raise CheckError(f"pin {name} has {len(signal)} shapes")
        layer, box = signal[0]
        group = next((label for label, pattern in GROUPS if re.match(pattern, name)), "other")
        side = side_of(box, die)
        centre = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
        size = ((box[2] - box[0]) / units, (box[3] - box[1]) / units)
        rows.setdefault((side, layer), []).append((group, name, centre, size))
    print("PINS")
    for (side, layer), entries in sorted(rows.items()):
        along = 1 if side in ("west", "east") else 0
        places = sorted(entry[2][along] for entry in entries)
        steps = sorted({round(b - a, 3) for a, b in zip(places, places[1:])})
        sizes = sorted({entry[3] for entry in entries})
        groups = sorted({entry[0] for entry in entries})
        axis = "y" if along else "x"
        print(f"  {side:5s} {layer:7s} {len(entries):3d} pins  {axis} {places[0]:,.2f} to {places[-1]:,.2f} um  "
              f"steps {', '.join(f'{step:g}' for step in steps[:3])} um  size {sizes}  groups {', '.join(groups)}")


def strap_table(units, pins):
    print("SUPPLY PINS")
    for name in ("VDD", "VSS"):
        if name not in pins:
            raise CheckError(f"no supply pin {name}")
        boxes = sorted(box for layer, box in pins[name]["shapes"] if layer == "TopMetal1")
        if not boxes:
            raise CheckError(f"supply pin {name} has no TopMetal1 shape")
        centres = [(box[0] + box[2]) / 2 / units for box in boxes]
        widths = sorted({(box[2] - box[0]) / units for box in boxes})
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        low = min(box[1] for box in boxes) / units
        high = max(box[3] for box in boxes) / units
        print(f"  {name} {len(boxes)} straps on TopMetal1, width {widths} um, x {centres[0]:,.2f} to "
              f"{centres[-1]:,.2f} um, pitch {steps} um, y {low:,.2f} to {high:,.2f} um")


def insertion_delays(library):
    text = Path(library).read_text()
    found = {}
    for pin, body in re.findall(r'pin\("?(\w+)"?\)\s*\{(.*?)\n    \}', text, re.S):
        for kind, values in re.findall(r"timing_type : (min|max)_clock_tree_path;.*?values\(\"([^\"]+)\"", body, re.S):
            found.setdefault(pin, {}).setdefault(kind, []).append(float(values.split(",")[0]))
    if not found:
        raise CheckError(f"{library} has no clock tree path")
    print(f"INSERTION DELAY {Path(library).name} (at the smallest input slew, rise and fall)")
    for pin, kinds in sorted(found.items()):
        print(f"  {pin}: {min(kinds['min']):.2f} to {max(kinds['max']):.2f} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/psm/final/psm.def")
    parser.add_argument("--libs", nargs="*", default=[])
    arguments = parser.parse_args()
    try:
        units, die, pins, _ = read_def(arguments.def_file)
        print(f"DIE {(die[2] - die[0]) / units:,.2f} x {(die[3] - die[1]) / units:,.2f} um, origin "
              f"({die[0] / units:g}, {die[1] / units:g}), {len(pins)} pins")
        pin_table(units, die, pins)
        strap_table(units, pins)
        for library in arguments.libs:
            insertion_delays(library)
    except CheckError as error:
        print(f"integration_figures: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
