#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# TARGETS
UTILIZATION = (49.0, 56.0)
HALO_UM = 40.0
PINLESS_HALO_UM = 10.0
# The derivative's slot in the 61.44 Msps chip, and the utilization that it gives.
SLOT_UM = (2300.0, 1840.0)
SLOT_UTILIZATION = (60.0, 66.0)
MANUFACTURING_GRID = 5
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
MACROS = [
    ("RM_IHPSG13_2P_1024x32*", "*u_bank0.*", "FS", "south"),
    ("RM_IHPSG13_2P_1024x32*", "*u_bank1.*", "FS", "south"),
    ("RM_IHPSG13_2P_1024x32*", "*u_bank2.*", "FS", "south"),
    ("RM_IHPSG13_2P_1024x32*", "*u_bank3.*", "N", "north"),
    ("RM_IHPSG13_2P_1024x32*", "*u_bank4.*", "N", "north"),
    ("RM_IHPSG13_2P_1024x32*", "*u_bank5.*", "N", "north"),
    ("RM_IHPSG13_2P_512x32*", "*u_ovl.*", "N", "west"),
    ("RM_IHPSG13_2P_256x32*", "*u_dly64.*", "FS", "west"),
    ("RM_IHPSG13_1P_64x64*", "*u_dly128.*", "N", "west"),
    ("RM_IHPSG13_2P_256x32*", "*u_dly256.*", "FS", "west"),
]
PIN_SIDES = [
    (re.compile(r"smp_"), "west"),
    (re.compile(r"(rd_|trig_)"), "east"),
    (re.compile(r"(ring_|clk$|rst_n$|scan_)"), "south"),
]
CHAINS = {index: "clk" for index in range(8)}
CHAINS[8] = "ring_clk"
MAX_FANOUT = 8


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("pass  " if passed else "FAIL  ") + message)
        if not passed:
            self.failures += 1


def read_lef(paths):
    sizes = {}
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, directions


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    rows = [tuple(int(v) for v in m.groups()) + (m.group(3),) for m in re.finditer(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        pins[name] = {
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "layer": layer.group(1) if layer else None,
            "special": "+ SPECIAL" in statement,
        }
    blockages = []
    block = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if block:
        for entry in re.split(r";", block.group(1)):
            if "PLACEMENT" in entry and "SOFT" in entry:
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
                if rect:
                    blockages.append(tuple(int(v) for v in rect.groups()))
    nets = {}
    layers = {}
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        head = statement.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    special_layers = set()
    for statement in statements(text, "SPECIALNETS"):
        special_layers |= set(re.findall(r"(?:ROUTED|NEW|SHAPE \w+)\s+(Metal\d|TopMetal\d)", statement))
        special_layers |= set(re.findall(r"\+ (?:ROUTED|FIXED) (\w+)", statement))
    return {
        "units": units, "die": die, "rows": rows, "components": components, "pins": pins,
        "blockages": blockages, "nets": nets, "layers": layers, "special_layers": special_layers,
    }


def tech_views(path):
    views = []
    with open(path) as tech:
        for line in tech:
            match = re.match(r"set (tech_lef|cell_lef|macro_lefs) \{?([^}]*)\}?$", line.strip())
            if match:
                views.extend(match.group(2).split())
    return views


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def main():
    parser = argparse.ArgumentParser(description="Hold a placed psm layout to its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    views = parser.add_mutually_exclusive_group(required=True)
    views.add_argument("--lef", nargs="+")
    views.add_argument("--tech", help="technology set-up in Tcl that names tech_lef, cell_lef and macro_lefs")
    parser.add_argument("--settings", nargs="+", default=["flow/config.mk"])
    parser.add_argument("--product", choices=["block", "compact"], default="block",
                        help="the release 2.0 block, or the derivative in the slot")
    args = parser.parse_args()

    sizes, directions = read_lef(args.lef or tech_views(args.tech))
    design = read_def(args.def_file)
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    report = Report()
    units = design["units"]
    components = design["components"]

    # SETTINGS
    top = settings.get("MAX_ROUTING_LAYER", "")
    report.check(top in LAYER_ORDER and LAYER_ORDER.index(top) <= LAYER_ORDER.index(TOP_SIGNAL_LAYER),
                 f"top routing layer of the settings is {top or 'unset'}, at most {TOP_SIGNAL_LAYER}")
    report.check(float(settings.get("MACRO_HALO", "0")) >= HALO_UM,
                 f"macro halo of the settings is {settings.get('MACRO_HALO')} um, at least {HALO_UM:g}")
    report.check(float(settings.get("MACRO_HALO_PINLESS", "0")) >= PINLESS_HALO_UM,
                 f"pinless-edge halo of the settings is {settings.get('MACRO_HALO_PINLESS')} um, at least {PINLESS_HALO_UM:g}")

    # OUTLINE
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] * r[4] for r in design["rows"]), max(r[1] for r in design["rows"]))
    row_height = round(sizes.get("CoreSite", (0.48, 3.78))[1] * units)
    core = core[:3] + (core[3] + row_height,)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    width = (core[2] - core[0]) / units
    height = (core[3] - core[1]) / units
    die_width = (design["die"][2] - design["die"][0]) / units
    die_height = (design["die"][3] - design["die"][1]) / units
    if args.product == "compact":
        report.check(die_width <= SLOT_UM[0] and die_height <= SLOT_UM[1],
                     f"die {die_width:.2f} x {die_height:.2f} um, inside the slot of {SLOT_UM[0]:g} x {SLOT_UM[1]:g} um")
    else:
        report.check(abs(width / height - 1.5) < 0.03, f"core {width:.1f} x {height:.1f} um, aspect {width / height:.3f} (1.5)")

    # UTILIZATION
    macros = {}
    cell_area = 0.0
    unplaced = []
    for name, component in components.items():
        master = component["master"]
        if component["status"] == "UNPLACED":
            unplaced.append(name)
        if master not in sizes:
            continue
        w, h = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros[name] = component
        elif not re.match(r"sg13g2_(fill|decap)", master):
            cell_area += w * h
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    utilization = 100 * (cell_area + macro_area) / core_area
    low, high = SLOT_UTILIZATION if args.product == "compact" else UTILIZATION
    report.check(low <= utilization <= high,
                 f"utilization {utilization:.1f}% of cells and macros, within {low:g} to {high:g}%")
    report.check(not unplaced, f"{len(unplaced)} instances unplaced")

    # MACROS
    boxes = {}
    for master_pattern, name_pattern, orientation, place in MACROS:
        found = [n for n, c in macros.items()
                 if fnmatch.fnmatchcase(c["master"], master_pattern) and fnmatch.fnmatchcase(n, name_pattern)]
        if len(found) != 1:
            report.check(False, f"{len(found)} macros match {name_pattern}")
            continue
        component = macros[found[0]]
        w, h = (round(v * units) for v in sizes[component["master"]])
        x, y = component["x"], component["y"]
        box = (x, y, x + w, y + h)
        boxes[name_pattern] = box
        on_grid = x % MANUFACTURING_GRID == 0 and y % MANUFACTURING_GRID == 0
        report.check(component["orient"] == orientation and component["status"] in ("FIXED", "FIRM") and on_grid,
                     f"{name_pattern.strip('*.')} {component['orient']} {component['status']}, "
                     f"expected {orientation}, fixed and on the manufacturing grid")
        if place == "south":
            edge = abs(y - core[1]) <= row_height
        elif place == "north":
            edge = abs(box[3] - core[3]) <= row_height
        else:
            edge = abs(x - core[0]) <= row_height
        report.check(edge, f"{name_pattern.strip('*.')} on the {place} core edge")
    east = [boxes[f"*u_bank{b}.*"][2] for b in range(6) if f"*u_bank{b}.*" in boxes]
    report.check(bool(east) and core[2] - max(east) <= 0.48 * units,
                 "bank rows justified to the east core edge")
    if all(f"*u_{n}.*" in boxes for n in ("ovl", "dly64", "dly128", "dly256")):
        order = [boxes[f"*u_{n}.*"][1] for n in ("ovl", "dly64", "dly128", "dly256")]
        report.check(order == sorted(order, reverse=True), "FFT macros stacked u_ovl, u_dly64, u_dly128, u_dly256 from north")

    # KEEP-OUTS
    # A macro's pins face north when it is flipped (FS) and south otherwise, and its other
    # edge above or below takes the pinless halo.
    halo = round(HALO_UM * units)
    pinless = round(PINLESS_HALO_UM * units)
    keep_outs = []
    for pattern, box in boxes.items():
        orient = macros[next(n for n in macros if fnmatch.fnmatchcase(n, pattern))]["orient"]
        below, above = (pinless, halo) if orient == "FS" else (halo, pinless)
        keep_outs.append((box[0] - halo, box[1] - below, box[2] + halo, box[3] + above))
    intruders = []
    for name, component in components.items():
        master = component["master"]
        if name in macros or master not in sizes or component["x"] is None or re.match(r"sg13g2_(fill|decap)", master):
            continue
        w, h = (round(v * units) for v in sizes[master])
        x, y = component["x"], component["y"]
        for box in keep_outs:
            if x < box[2] and x + w > box[0] and y < box[3] and y + h > box[1]:
                intruders.append(name)
                break
    report.check(not intruders, f"{len(intruders)} cells inside a macro halo ({HALO_UM:g} um at pins and sides, "
                 f"{PINLESS_HALO_UM:g} um at pinless edges)" + (f", such as {intruders[0]}" if intruders else ""))
    mouths = 0
    for row in ("0", "3"):
        for step in range(2):
            left = boxes.get(f"*u_bank{int(row) + step}.*")
            right = boxes.get(f"*u_bank{int(row) + step + 1}.*")
            if not left or not right:
                continue
            if any(b[0] <= left[2] and b[2] >= right[0] for b in design["blockages"]):
                mouths += 1
    report.check(mouths == 4, f"soft blockages over {mouths} of 4 channel mouths between banks")

    # PINS
    die = design["die"]
    south_banks = [boxes[f"*u_bank{b}.*"] for b in range(3) if f"*u_bank{b}.*" in boxes]
    bank_low = max((boxes[f"*u_bank{b}.*"][3] for b in range(3) if f"*u_bank{b}.*" in boxes), default=die[1])
    bank_high = min((boxes[f"*u_bank{b}.*"][1] for b in range(3, 6) if f"*u_bank{b}.*" in boxes), default=die[3])
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["special"] or pin["x"] is None:
            continue
        side = next((s for pattern, s in PIN_SIDES if pattern.match(name)), None)
        x, y = pin["x"], pin["y"]
        if side == "west":
            ok = x <= die[0] + units
        elif side == "east":
            ok = x >= die[2] - units and bank_low < y < bank_high
        elif side == "south":
            ok = y <= die[1] + units and not any(b[0] - units < x < b[2] + units for b in south_banks)
        else:
            ok = False
        if not ok:
            misplaced.append(name)
    report.check(not misplaced, f"{len(misplaced)} pins off their side" + (f": {' '.join(misplaced[:5])}" if misplaced else ""))

    # SCAN CHAINS
    drivers = {}
    loads = {}
    pin_net = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if net and design["pins"].get(pin) is not None:
                    direction = "OUTPUT" if pin.startswith(("scan_out", "rd_valid", "rd_data", "rd_last", "trig_", "ring_out")) else "INPUT"
                    (loads if direction == "OUTPUT" else drivers).setdefault(net, []).append((instance, pin))
                continue
            master = components.get(instance, {}).get("master")
            direction = directions.get(master, {}).get(pin, "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((instance, pin))

    def single_input(instance):
        master = components[instance]["master"]
        inputs = [p for p, d in directions.get(master, {}).items() if d == "INPUT" and (instance, p) in pin_net]
        if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            inputs = ["CLK"]
        return inputs[0] if len(inputs) == 1 else None

    def source_of(net, through_buffers=True):
        for _ in range(64):
            driver = drivers.get(net, [])
            if len(driver) != 1:
                return None
            instance, pin = driver[0]
            if instance == "PIN" or not through_buffers:
                return driver[0]
            master = components[instance]["master"]
            if "SCD" in directions.get(master, {}) or not re.match(r"sg13g2_(buf|inv|slgcp|lgcp|dlygate)", master):
                return driver[0]
            entry = single_input(instance)
            if entry is None:
                return driver[0]
            net = pin_net[(instance, entry)]
        return None

    def domain(instance):
        source = source_of(pin_net.get((instance, "CLK")))
        return source[1] if source and source[0] == "PIN" else None

    scan_flops = {n for n, c in components.items() if "SCD" in directions.get(c["master"], {})}
    plain_flops = [n for n, c in components.items()
                   if "CLK" in directions.get(c["master"], {}) and "D" in directions.get(c["master"], {})
                   and n not in scan_flops]
    report.check(not plain_flops, f"{len(plain_flops)} flops without scan" + (f", such as {plain_flops[0]}" if plain_flops else ""))
    in_chain = set()
    for index, clock in CHAINS.items():
        out_net = pin_net.get(("PIN", f"scan_out[{index}]"))
        chain = []
        node = source_of(out_net) if out_net else None
        while node and node[0] != "PIN" and node[0] in scan_flops and node[0] not in chain:
            chain.append(node[0])
            node = source_of(pin_net.get((node[0], "SCD")))
        reached = node is not None and node == ("PIN", f"scan_in[{index}]")
        domains = {domain(f) for f in chain}
        last = chain[0] if chain else None
        first_stage = False
        if last:
            d_source = source_of(pin_net.get((last, "D")), through_buffers=False)
            if d_source and d_source[0] in scan_flops:
                first_stage = domain(d_source[0]) != domain(last)
        report.check(reached and domains == {clock} and not first_stage,
                     f"chain {index}: {len(chain)} flops from scan_in[{index}] to scan_out[{index}] on "
                     f"{' '.join(sorted(str(d) for d in domains)) or 'nothing'}, expected {clock}"
                     + (", ends on a first synchronizer stage" if first_stage else ""))
        in_chain.update(chain)
    report.check(in_chain == scan_flops, f"{len(in_chain)} of {len(scan_flops)} scan flops in a chain")

    # SCAN ENABLE TREE
    enable_net = pin_net.get(("PIN", "scan_en"))
    tree = [enable_net] if enable_net else []
    fanouts = []
    foreign = []
    seen = set()
    while tree:
        net = tree.pop()
        if net in seen:
            continue
        seen.add(net)
        fanouts.append(len(loads.get(net, [])))
        for instance, pin in loads.get(net, []):
            master = components[instance]["master"]
            if pin == "SCE" or master.startswith(("sg13g2_slgcp", "sg13g2_lgcp", "sg13g2_antenna")):
                continue
            if re.match(r"sg13g2_(buf|inv)", master):
                tree.extend(n for (i, p), n in pin_net.items() if i == instance and directions[master].get(p) == "OUTPUT")
            else:
                foreign.append(instance)
    report.check(bool(fanouts) and max(fanouts) <= MAX_FANOUT and not foreign,
                 f"scan_en tree of {len(seen)} nets, fanout at most {max(fanouts) if fanouts else 0} ({MAX_FANOUT}), "
                 f"{len(foreign)} loads other than scan pins, buffers and inverters")

    # ROUTING LAYERS
    limit = LAYER_ORDER.index(TOP_SIGNAL_LAYER)
    high = sorted({layer for used in design["layers"].values() for layer in used
                   if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit})
    report.check(not high, "signal wires at most on " + TOP_SIGNAL_LAYER + (f", found {' '.join(high)}" if high else ""))
    supply = sorted(l for l in design["special_layers"] if l in LAYER_ORDER and l not in SUPPLY_LAYERS)
    report.check(not supply, "supply wires off TopMetal2" + (f", found {' '.join(supply)}" if supply else ""))
    supply_pins = {p["layer"] for p in design["pins"].values() if p["special"]}
    report.check(supply_pins <= {"TopMetal1"} and bool(supply_pins),
                 f"supply pins on {' '.join(sorted(l for l in supply_pins if l)) or 'nothing'}, expected TopMetal1")

    print(f"check_targets: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
