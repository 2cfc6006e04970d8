import argparse
import sys

import klayout.db as db

# Where the block's TopMetal1 area goes: supply straps, the straps' clearance that no fill may
# take, and the fill over the macros and beside them. The clearances are those of
# density_fill.py.
TOP_METAL1 = (126, 0)
TOP_METAL1_PIN = (126, 2)
FILL = (126, 22)
CELL_OUTLINE = (189, 4)
ACTIV = (1, 0)
STRAP_CLEARANCE = 3.1
GLOBAL_MINIMUM = 25.0

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="psm")
parser.add_argument("--cell-prefix", default="sg13g2_")
parser.add_argument("--macro-band", type=float, default=5.0)
args = parser.parse_args()

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"top_metal1_budget.py: cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    sys.exit(f"top_metal1_budget.py: {args.gds} has no cell {args.top}")
dbu = layout.dbu


def region(pair):
    index = layout.find_layer(*pair)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def um2(area):
    return area * dbu * dbu


outline = layout.find_layer(*CELL_OUTLINE)
die = db.Region(top.shapes(outline)).bbox() if outline is not None else top.bbox()
die_area = um2(die.area())

activ = layout.find_layer(*ACTIV)
macros = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if not cell.name.startswith(args.cell_prefix) and not cell.bbox_per_layer(activ).empty():
        macros.insert(cell.bbox().transformed(instance.trans))
macros.merge()
if macros.is_empty():
    sys.exit("top_metal1_budget.py: no macro found")

straps = region(TOP_METAL1) + region(TOP_METAL1_PIN)
straps.merge()
fill = region(FILL)
if straps.is_empty() or fill.is_empty():
    sys.exit("top_metal1_budget.py: no TopMetal1 straps or no TopMetal1 fill in the GDS")

macro_band = macros.sized(int(round(args.macro_band / dbu))) & db.Region(die)
kept = straps.sized(int(round(STRAP_CLEARANCE / dbu)))
clearance = (kept - straps) & db.Region(die)
over_macros = macro_band - kept
beside = db.Region(die) - macro_band - kept
open_area = over_macros + beside

rows = [
    ("die", die_area, None),
    ("supply straps", um2(straps.area()), um2(straps.area())),
    ("strap clearance, no fill", um2(clearance.area()), 0.0),
    ("over the macros and their band", um2(over_macros.area()), um2((fill & over_macros).area())),
    ("beside the macros", um2(beside.area()), um2((fill & beside).area())),
]
print(f"TopMetal1 budget of {args.gds}")
print(f"{'area':34s} {'um2':>12s} {'% of die':>9s} {'TopMetal1 um2':>14s} {'% of die':>9s}")
for name, area, metal in rows:
    line = f"{name:34s} {area:12.0f} {100 * area / die_area:8.1f}%"
    if metal is not None:
        line += f" {metal:14.0f} {100 * metal / die_area:8.1f}%"
    print(line)
total = um2(straps.area() + fill.area())
print(f"fill in the open area: {100 * um2(fill.area()) / um2(open_area.area()):.1f}%")
print(f"TopMetal1 density: {100 * total / die_area:.2f}%, global minimum {GLOBAL_MINIMUM:.0f}%, "
      f"headroom {100 * total / die_area - GLOBAL_MINIMUM:.2f} points, {total - GLOBAL_MINIMUM / 100 * die_area:.0f} um2")
