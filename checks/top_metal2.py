#!/usr/bin/env python3

import argparse
import sys

import klayout.db as db

TOP_METAL2 = 134
MIN_DENSITY = 25.0
MAX_DENSITY = 70.0


def strap_density(die, width, pitch, offset, nets):
    """Share of the die that horizontal straps of every net cover, in percent."""
    covered = 0.0
    for net in range(nets):
        centre = offset + net * pitch / nets
        while centre - width / 2 < die.top:
            low = max(die.bottom, centre - width / 2)
            high = min(die.top, centre + width / 2)
            if high > low:
                covered += (high - low) * die.width()
            centre += pitch
    return 100.0 * covered / die.area()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="psm")
    parser.add_argument("--width", type=float, required=True, help="chip strap width, um")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of one net's chip straps, um")
    parser.add_argument("--offset", type=float, required=True, help="centre of the lowest strap above the origin, um")
    parser.add_argument("--nets", type=int, default=2)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"RESULT FAIL {arguments.gds} has no cell {arguments.top}")
        return 1

    shapes = 0
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).layer == TOP_METAL2:
            shapes += sum(1 for _ in top.begin_shapes_rec(layer_index).each())
    die = top.dbbox()
    density = strap_density(die, arguments.width, arguments.pitch, arguments.offset, arguments.nets)
    print(f"block {die.width():.2f} x {die.height():.2f} um, {shapes} TopMetal2 shapes in the GDS")
    print(f"chip straps {arguments.width:g} um at {arguments.pitch:g} um for each of {arguments.nets} nets: "
          f"TopMetal2 density {density:.1f}% over the block")

    failures = []
    if shapes:
        failures.append(f"the block holds {shapes} TopMetal2 shapes, which belong to the chip")
    if not MIN_DENSITY <= density <= MAX_DENSITY:
        failures.append(f"the chip straps give {density:.1f}% TopMetal2 over the block, "
                        f"outside {MIN_DENSITY:g} to {MAX_DENSITY:g}%")
    if failures:
        print("RESULT FAIL " + "; ".join(failures))
        return 1
    print(f"RESULT PASS no TopMetal2 in the block; the chip straps give {density:.1f}% over it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
