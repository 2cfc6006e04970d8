import argparse
import multiprocessing
import sys
import time
from dataclasses import dataclass

import klayout.db as db

# FILL LAYERS
# Clearances are the SG13G2 Layout Rules values (sections 5.6, 5.18 and 5.23) plus a small margin.
FILL_DATATYPE = 22
TRANS = (26, 0)
CELL_OUTLINE = (189, 4)


@dataclass
class FillLayer:
    name: str
    layer: int
    counted: list                # layers that the density rules count
    blockers: list               # (layers, clearance in um)
    cell: float                  # largest fill shape, um square
    gap: float                   # between fill shapes
    width: float                 # smallest fill width
    target: float                # density that a tile is filled up to
    spacing: float = 0.42        # smallest space between fill shapes
    cells: str = "none"          # cell outlines kept free: "all", "logic" (not filler cells) or "none"
    over_macros: bool = False    # fill may lie over the macros, whose layout holds none of the layer

    @property
    def pitch(self):
        return self.cell + self.gap


def metal(name, number, target, cells="none"):
    return FillLayer(
        name, number,
        counted=[(number, 0), (number, FILL_DATATYPE)],
        blockers=[([(number, 0), (number, 2), (number, 29), (number, FILL_DATATYPE)], 0.5),
                  ([TRANS], 1.1),
                  ([(number, 23), (number, 24), (160, 0)], 0.0)],
        cell=5.0, gap=0.6, width=1.0, target=target, cells=cells)


# Targets hold Metal2 to Metal5 well under 60 % globally and 75 % in any window.
# Metal5 aims higher because the memories hold none of it, and TopMetal1 takes all it can get.
# The memories hold no TopMetal1, so its fill also lies over them between the straps: in the
# derivative's slot the macros cover 47% of the die, and TopMetal1 beside them reached 24.3%,
# under the kit's global minimum of 25%.
LAYERS = [
    FillLayer("Activ", 1,
              counted=[(1, 0), (1, 20), (1, FILL_DATATYPE)],
              blockers=[([(1, 0), (1, 20), (1, FILL_DATATYPE)], 0.5),
                        ([(6, 0), (5, 0), (5, FILL_DATATYPE)], 1.2),
                        ([(31, 0), (32, 0)], 1.1),
                        ([TRANS], 1.1),
                        ([(46, 21)], 1.6),
                        ([(1, 23)], 0.0)],
              cell=4.8, gap=0.8, width=1.0, target=0.6, cells="all"),
    # Metal1 fill may lie over filler cells, which hold only their rails in Metal1.
    metal("Metal1", 8, 0.42, cells="logic"),
    metal("Metal2", 10, 0.5),
    metal("Metal3", 30, 0.5),
    metal("Metal4", 50, 0.5),
    metal("Metal5", 67, 0.62),
    FillLayer("TopMetal1", 126,
              counted=[(126, 0), (126, FILL_DATATYPE)],
              blockers=[([(126, 0), (126, 2), (126, FILL_DATATYPE)], 3.1),
                        ([TRANS], 5.0),
                        ([(126, 23), (126, 24), (160, 0)], 0.0)],
              cell=9.4, gap=3.2, width=5.0, target=1.0, spacing=3.0, over_macros=True),
]

# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report")
parser.add_argument("--top", default="psm")
parser.add_argument("--cell-prefix", default="sg13g2_", help="name prefix of the standard cells")
parser.add_argument("--filler-prefix", default="sg13g2_fill_", help="name prefix of the filler cells")
parser.add_argument("--tile", type=float, default=50.4, help="um, a multiple of every pattern pitch")
parser.add_argument("--macro-band", type=float, default=5.0, help="um kept free around each macro")
parser.add_argument("--edge", type=float, default=1.0, help="um kept free inside the die edge")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
start = time.time()

# LAYOUT
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"density_fill.py: {args.gds} has no cell {args.top}")
dbu = layout.dbu


def units(um):
    return int(round(um / dbu))


def layer_indexes(pairs):
    return [index for index in (layout.find_layer(*pair) for pair in pairs) if index is not None]


boundary = layout.find_layer(*CELL_OUTLINE)
die = db.Region(top.shapes(boundary)).bbox() if boundary is not None else db.Box()
if die.empty():
    die = top.bbox()

# MACROS AND CELLS
activ = layout.find_layer(1, 0)
macros = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if not cell.name.startswith(args.cell_prefix) and not cell.bbox_per_layer(activ).empty():
        macros.insert(cell.bbox().transformed(instance.trans))
macros.merge()
macro_keepout = macros.sized(units(args.macro_band))
inside = db.Region(die.enlarged(-units(args.edge), -units(args.edge)))
usable = inside - macro_keepout

# Rows and the die margin around them, to tell where Activ fill lands.
outlines = db.RecursiveShapeIterator(layout, top, layout.find_layer(*CELL_OUTLINE))
outlines.min_depth = 1
core = db.Region(outlines).bbox()
zones = {"die margin": db.Region(die) - db.Region(core),
         "macro halo": (macros.sized(units(45.0)) - macros) & db.Region(core)}
zones["rest of core"] = db.Region(die) - zones["die margin"] - zones["macro halo"] - macros


# TILE WORK
def shapes_in(pairs, box):
    region = db.Region()
    for index in layer_indexes(pairs):
        region.insert(db.RecursiveShapeIterator(layout, top, index, box, False))
    return region


def cell_outlines(box, fillers):
    found = db.RecursiveShapeIterator(layout, top, layout.find_layer(*CELL_OUTLINE), box, False)
    found.min_depth = found.max_depth = 1
    if not fillers:
        found.unselect_cells(f"{args.filler_prefix}*")
    return db.Region(found)


def free_area(fill, box):
    free = db.Region(box) & (inside if fill.over_macros else usable)
    if fill.cells != "none" and not free.is_empty():
        free -= cell_outlines(box.enlarged(units(1.0), units(1.0)), fill.cells == "all").sized(units(0.5))
    if free.is_empty():
        return free
    reach = max(clearance for _, clearance in fill.blockers) + 1.0
    search = free.bbox().enlarged(units(reach), units(reach))
    for pairs, clearance in fill.blockers:
        blocked = shapes_in(pairs, search)
        if not blocked.is_empty():
            free -= blocked.sized(units(clearance))
    return free


def opened(region, width):
    half = units(width / 2)
    return region.sized(-half).sized(half)


def grid(box, fill):
    """Squares of the fill pattern on a grid anchored at the die corner, so that tiles share it."""
    pitch, cell = units(fill.pitch), units(fill.cell)
    squares = db.Region()
    for x in range(box.left, box.right, pitch):
        for y in range(box.bottom, box.top, pitch):
            squares.insert(db.Box(x, y, x + cell, y + cell))
    return squares


def thin(pieces, area):
    """Every k-th piece, evenly spread, so that the pieces add up to about area."""
    total = sum(piece.area() for piece in pieces)
    if total <= area:
        return pieces
    fraction = area / total
    return [piece for at, piece in enumerate(pieces) if int((at + 1) * fraction) > int(at * fraction)]


def fill_layer(fill, box):
    tile = db.Region(box) & db.Region(die)
    existing = (shapes_in(fill.counted, box) & tile).area()
    wanted = fill.target * tile.area() - existing
    free = free_area(fill, box)
    if wanted <= 0 or free.is_empty():
        return existing, free, []
    pieces = opened(opened(free, fill.width) & grid(box, fill), fill.width)

    # Opening leaves diagonal necks and corner gaps that a Euclidian check still flags, so such pieces are dropped.
    faults = pieces.width_check(units(fill.width)).polygons(1) + pieces.space_check(units(fill.spacing)).polygons(1)
    pieces = pieces.not_interacting(faults)
    return existing, free, thin(list(pieces.each()), wanted)


def tile_job(corner):
    x, y = corner
    box = db.Box(x, y, x + units(args.tile), y + units(args.tile))
    result = {}
    for fill in LAYERS:
        existing, free, pieces = fill_layer(fill, box)
        placed = db.Region(pieces) if pieces else db.Region()
        zone_areas = {}
        if fill.cells == "all" and not free.is_empty():
            zone_areas = {name: ((free & zone).area(), (placed & zone).area()) for name, zone in zones.items()}
        result[fill.name] = (existing, placed.area(), [str(piece) for piece in pieces], zone_areas)
    return corner, result


# FILL
step = units(args.tile)
for fill in LAYERS:
    if step % units(fill.pitch):
        sys.exit(f"density_fill.py: the tile of {args.tile} um is no multiple of the {fill.name} pitch of {fill.pitch} um")
corners = [(x, y) for y in range(die.bottom, die.top, step) for x in range(die.left, die.right, step)]
with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    tiles = dict(pool.imap_unordered(tile_job, corners, chunksize=8))

# OUTPUT
added = {}
for fill in LAYERS:
    shapes = top.shapes(layout.layer(fill.layer, FILL_DATATYPE))
    count = 0
    for corner in corners:
        for piece in tiles[corner][fill.name][2]:
            shapes.insert(db.Polygon.from_s(piece))
        count += len(tiles[corner][fill.name][2])
    added[fill.name] = (count, sum(result[fill.name][1] for result in tiles.values()))
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
seconds = time.time() - start
print(f"density_fill.py: wrote {args.out} in {seconds:.0f} s")

# REPORT
die_area = die.area()


def windows(size=units(800.0), pitch=units(400.0)):
    """The 800 um windows of the density rules, with their extra row and column at the top and right edges."""
    xs = list(range(die.left, die.right - size + 1, pitch))
    ys = list(range(die.bottom, die.top - size + 1, pitch))
    if xs[-1] + size < die.right:
        xs.append(die.right - size)
    if ys[-1] + size < die.top:
        ys.append(die.top - size)
    return [db.Box(x, y, x + size, y + size) for x in xs for y in ys]


def window_densities(name):
    """Estimated from the tiles, each taken as evenly covered."""
    found = []
    for window in windows():
        total = 0.0
        for (x, y), result in tiles.items():
            tile = db.Box(x, y, x + step, y + step) & die
            overlap = tile & window
            if not overlap.empty():
                total += (result[name][0] + result[name][1]) * overlap.area() / tile.area()
        found.append((total / window.area(), window))
    return min(found), max(found)


lines = [f"density fill of {args.gds} into {args.out}",
         f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, {len(corners)} tiles of {args.tile} um, "
         f"{args.threads} processes, {seconds:.0f} s", "",
         f"{'layer':<10} {'before %':>9} {'after %':>9} {'shapes':>9} {'added um2':>12} {'lowest window %':>27} {'highest window %':>27}"]
for fill in LAYERS:
    existing = sum(result[fill.name][0] for result in tiles.values())
    count, area = added[fill.name]
    (low, lowest), (high, highest) = window_densities(fill.name)
    lines.append(f"{fill.name:<10} {100 * existing / die_area:>9.2f} {100 * (existing + area) / die_area:>9.2f} "
                 f"{count:>9} {area * dbu * dbu:>12.0f} {100 * low:>7.1f} at {lowest.left * dbu:>7.2f},{lowest.bottom * dbu:>8.2f} "
                 f"{100 * high:>7.1f} at {highest.left * dbu:>7.2f},{highest.bottom * dbu:>8.2f}")
topmetal2 = layout.find_layer(134, 0)
if topmetal2 is not None and not top.bbox_per_layer(topmetal2).empty():
    lines.append("TopMetal2  holds shapes of the block, which belong to the chip")
else:
    lines.append("TopMetal2  left empty for the chip's straps, not filled")
lines += ["", f"{'Activ':<18} {'zone um2':>10} {'free um2':>10} {'fill um2':>10}"]
for name, zone in zones.items():
    free, placed = (sum(result["Activ"][3].get(name, (0, 0))[at] for result in tiles.values()) for at in (0, 1))
    lines.append(f"{name:<18} {zone.area() * dbu * dbu:>10.0f} {free * dbu * dbu:>10.0f} {placed * dbu * dbu:>10.0f}")
text = "\n".join(lines) + "\n"
print(text)
if args.report:
    with open(args.report, "w") as report:
        report.write(text)
