#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
SOUTH_PIN_PITCH = 2.0
GRID = 0.005

# MACROS
BANK = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
OVERLAP = "RM_IHPSG13_2P_512x32_c2_bm_bist"
DELAY_2P = "RM_IHPSG13_2P_256x32_c2_bm_bist"
DELAY_1P = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# PIN SIDES
PIN_SIDES = [
    ("left", re.compile(r"smp_")),
    ("right", re.compile(r"(rd_|trig_)")),
    ("bottom", re.compile(r"(ring_|clk$|rst_n$|scan_)")),
]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_netlist(path, top):
    instances = []
    ports = []
    inside = False
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            line = line.split("//")[0]
            if not inside:
                if re.match(r"\s*module\s+" + re.escape(top) + r"\b", line):
                    inside = True
                continue
            if re.match(r"\s*endmodule", line):
                break
            statement += line
            if ";" not in line and "(" not in line:
                continue
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", statement)
            if match:
                names = [n.strip() for n in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.append(f"{name}[{bit}]")
                    else:
                        ports.append(name)
            else:
                match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", statement)
                if match and match.group(1) not in ("wire", "assign", "input", "output", "inout", "reg"):
                    instances.append((match.group(1), match.group(2)))
            statement = ""
    return instances, ports


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_nearest(value, step):
    return round(value / step) * step


def fmt(value):
    return f"{round(value / GRID) * GRID:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Compute the psm floorplan and write it as OpenROAD Tcl.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="psm")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    utilization = float(os.environ.get("CORE_UTILIZATION", "52")) / 100.0
    aspect = float(os.environ.get("CORE_ASPECT_RATIO", "1.5"))
    margin_x, margin_y = (float(v) for v in os.environ.get("CORE_MARGIN", "10.08 11.34").split())
    halo = float(os.environ.get("MACRO_HALO", "40"))
    pinless_halo = float(os.environ.get("MACRO_HALO_PINLESS", str(halo)))
    pin_clearance = float(os.environ.get("PIN_CLEARANCE", str(halo)))
    scan_map = dict(pair.split(":") for pair in os.environ.get("SCAN_CELL_MAP", "").split())

    sizes = read_lef_sizes(args.lef)
    instances, ports = read_netlist(args.netlist, args.top)
    if not instances:
        sys.exit(f"floorplan.py: no instances of {args.top} in {args.netlist}")

    # AREA
    cell_area = 0.0
    macro_area = 0.0
    macro_count = {}
    missing = set()
    for master, _ in instances:
        master = scan_map.get(master, master)
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macro_area += width * height
            macro_count[master] = macro_count.get(master, 0) + 1
        else:
            cell_area += width * height
    if missing:
        sys.exit("floorplan.py: no LEF size for " + " ".join(sorted(missing)))
    expected = {BANK: 6, OVERLAP: 1, DELAY_2P: 2, DELAY_1P: 1}
    if macro_count != expected:
        sys.exit(f"floorplan.py: macros {macro_count}, expected {expected}")

    # The outline follows the placed cell area once the RTL is frozen, so that clock tree
    # and repair buffers are inside the 52% rather than on top of it.
    placed_area = float(os.environ.get("PLACED_CELL_AREA", "0"))
    sized_area = max(cell_area, placed_area)
    core_area = (sized_area + macro_area) / utilization
    height = math.sqrt(core_area / aspect)
    width = aspect * height

    # OUTLINE
    # A chip slot fixes the die, and the core is then the largest on the grid inside it.
    bank_width, bank_height = sizes[BANK]
    stack = [sizes[DELAY_2P][1], sizes[DELAY_1P][1], sizes[DELAY_2P][1], sizes[OVERLAP][1]]
    # The stack's pinless edges face the bank rows and each other, and take the smaller halo.
    # Each bank row keeps a strip of rows at its pins, and the two channels between the
    # stack's pin edges get the rest.
    channel_min = 2 * halo + 10 * ROW_HEIGHT
    strip_min = halo + 10 * ROW_HEIGHT + pinless_halo
    band_min = sum(stack) + 2 * strip_min + 2 * pinless_halo + 2 * channel_min
    die_limit = os.environ.get("DIE_MAX", "").split()
    if die_limit:
        width = snap_down(float(die_limit[0]) - 2 * margin_x, SITE_WIDTH)
        height = snap_down(float(die_limit[1]) - 2 * margin_y, ROW_HEIGHT)
        if height < 2 * bank_height + band_min or width < 3 * bank_width + 2 * 2 * halo:
            sys.exit(f"floorplan.py: core {width:.2f} x {height:.2f} um inside the die limit holds no bank rows and FFT stack")
    else:
        height = max(height, 2 * bank_height + band_min)
        height = snap_up(height, ROW_HEIGHT)
        width = snap_up(max(width, 3 * bank_width + 4 * 2 * halo), SITE_WIDTH)

    # BANK ROWS
    # The banks sit against the east edge with gaps of two halos. Where the rows west of them
    # cannot hold the south pins, the west column moves to the west edge, and the spare width
    # widens the west gap, which takes the south pins.
    bank_gap = 2 * halo
    south_pins = sum(1 for port in ports if PIN_SIDES[2][1].match(port) and not PIN_SIDES[0][1].match(port)
                     and not PIN_SIDES[1][1].match(port))
    south_span = south_pins * SOUTH_PIN_PITCH
    bank_x = []
    for column in range(3):
        x = width - bank_width - (2 - column) * (bank_width + bank_gap)
        bank_x.append(snap_down(x, SITE_WIDTH))
    pins_in_gap = bank_x[0] - 3 * halo < south_span
    if pins_in_gap:
        bank_x[0] = 0.0
    placements = []
    north_y = height - bank_height
    for column in range(3):
        placements.append((BANK, f"*u_bank{column}.*", bank_x[column], 0.0, "MX"))
        placements.append((BANK, f"*u_bank{column + 3}.*", bank_x[column], north_y, "R0"))

    # FFT STACK
    # The two channels of the stack are kept equal after the macros are put on rows.
    band_low = bank_height
    band_high = north_y
    y_dly256 = snap_up(band_low + strip_min, ROW_HEIGHT)
    y_ovl = snap_down(band_high - strip_min - stack[3], ROW_HEIGHT)
    channel = (y_ovl - y_dly256 - stack[0] - stack[1] - stack[2] - 2 * pinless_halo) / 2
    y_dly128 = snap_nearest(y_dly256 + stack[0] + channel, ROW_HEIGHT)
    y_dly64 = snap_nearest(y_dly128 + stack[1] + 2 * pinless_halo, ROW_HEIGHT)
    channels = (y_dly128 - y_dly256 - stack[0], y_ovl - y_dly64 - stack[2])
    if min(channels) < channel_min - ROW_HEIGHT:
        sys.exit(f"floorplan.py: stack channels {channels[0]:.2f} and {channels[1]:.2f} um, under {channel_min:.2f}")
    placements.append((DELAY_2P, "*u_dly256.*", 0.0, y_dly256, "MX"))
    placements.append((DELAY_1P, "*u_dly128.*", 0.0, y_dly128, "R0"))
    placements.append((DELAY_2P, "*u_dly64.*", 0.0, y_dly64, "MX"))
    placements.append((OVERLAP, "*u_ovl.*", 0.0, y_ovl, "R0"))

    # CHANNEL MOUTHS
    blockages = []
    for column in range(2):
        x_low = bank_x[column] + bank_width - halo
        x_high = bank_x[column + 1] + halo
        blockages.append((x_low, band_low + halo, x_high, band_low + 2 * halo))
        blockages.append((x_low, band_high - 2 * halo, x_high, band_high - halo))

    # PIN EDGE HALOS
    # Rows are cut with the pinless halo above and below each macro, and again over the full
    # halo in front of each pin edge, once the rows exist. MX puts the pins on the top edge.
    pin_halos = []
    if pinless_halo < halo:
        for master, pattern, x, y, orientation in placements:
            w, h = sizes[master]
            if orientation == "MX":
                pin_halos.append((x - halo, y + h, x + w + halo, y + h + halo))
            else:
                pin_halos.append((x - halo, y - halo, x + w + halo, y))

    # NORTH-WEST POCKET
    # Rows west of the north bank row and above u_ovl reach the rest of the core only around
    # the east end of u_ovl, whose pins face south. Logic placed there wired to u_ovl over
    # 1.6 mm detours, so the pocket is closed to cells.
    pocket = None
    if bank_x[0] > 0:
        pocket = (0.0, y_ovl + stack[3] + halo, bank_x[0] - halo, height)

    # PINS
    sides = {"left": [], "right": [], "bottom": []}
    for port in ports:
        for side, pattern in PIN_SIDES:
            if pattern.match(port):
                sides[side].append(port)
                break
        else:
            sys.exit(f"floorplan.py: port {port} has no side")
    west_low = y_dly64 + stack[2] + pin_clearance
    west_high = y_ovl - pin_clearance
    east_span = 3.0 * len(sides["right"])
    east_low = height / 2 - east_span / 2
    east_high = height / 2 + east_span / 2
    if pins_in_gap:
        south_low = bank_x[0] + bank_width + pin_clearance / 2
        south_high = bank_x[1] - pin_clearance / 2
    else:
        south_low = 2 * halo
        south_high = bank_x[0] - halo
    regions = {
        "left": (west_low, west_high),
        "right": (east_low, east_high),
        "bottom": (south_low, south_high),
    }

    used = sized_area + macro_area
    with open(args.output, "w") as out:
        out.write(f"# Generated by flow/floorplan.py from {os.path.basename(args.netlist)}; do not edit.\n")
        out.write(f"# Cells {cell_area:.0f} um2 with scan flops, sized for {sized_area:.0f} um2 placed, ")
        out.write(f"macros {macro_area:.0f} um2, ")
        out.write(f"utilization {100 * used / (width * height):.1f}%.\n\n")
        out.write("# OUTLINE\n")
        die = (width + 2 * margin_x, height + 2 * margin_y)
        out.write(f"initialize_floorplan -site $::env(SITE) -die_area {{0 0 {fmt(die[0])} {fmt(die[1])}}} "
                  f"-core_area {{{fmt(margin_x)} {fmt(margin_y)} {fmt(margin_x + width)} {fmt(margin_y + height)}}}\n\n")
        out.write("# MACROS\n")
        for master, pattern, x, y, orientation in placements:
            out.write(f"place_by_query {master} {pattern} {fmt(margin_x + x)} {fmt(margin_y + y)} {orientation}\n")
        if pin_halos:
            out.write("\n# PIN EDGE HALOS\n")
            for x_low, y_low, x_high, y_high in pin_halos:
                x_low, x_high = max(x_low, 0.0), min(x_high, width)
                y_low, y_high = max(y_low, 0.0), min(y_high, height)
                out.write(f"cut_rows_in {fmt(margin_x + x_low)} {fmt(margin_y + y_low)} "
                          f"{fmt(margin_x + x_high)} {fmt(margin_y + y_high)}\n")
        out.write("\n# CHANNEL MOUTHS\n")
        for x_low, y_low, x_high, y_high in blockages:
            out.write(f"create_blockage -soft -region {{{fmt(margin_x + x_low)} {fmt(margin_y + y_low)} "
                      f"{fmt(margin_x + x_high)} {fmt(margin_y + y_high)}}}\n")
        if pocket:
            out.write("\n# NORTH-WEST POCKET\n")
            x_low, y_low, x_high, y_high = pocket
            out.write(f"create_blockage -region {{{fmt(margin_x + x_low)} {fmt(margin_y + y_low)} "
                      f"{fmt(margin_x + x_high)} {fmt(margin_y + y_high)}}}\n")
        out.write("\n# PINS\n")
        for side in ("left", "right", "bottom"):
            low, high = regions[side]
            margin = margin_x if side == "bottom" else margin_y
            names = " ".join(sides[side])
            out.write(f"set_io_pin_constraint -region {side}:{fmt(margin + low)}-{fmt(margin + high)} "
                      f"-group -order -pin_names {{{names}}}\n")
    print(f"floorplan.py: core {width:.2f} x {height:.2f} um, channels {channels[0]:.1f} and {channels[1]:.1f} um, "
          f"banks at x {', '.join(f'{x:.2f}' for x in bank_x)}, south pins {south_low:.1f} to {south_high:.1f} um, "
          f"cells {cell_area / 1e6:.3f} mm2 ({sized_area / 1e6:.3f} placed), macros {macro_area / 1e6:.3f} mm2, "
          f"utilization {100 * used / (width * height):.1f}%")


if __name__ == "__main__":
    main()
