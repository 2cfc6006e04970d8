#!/usr/bin/env python3
"""Build the technology set-up for psm from the installed kit and flow platform."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# CORNERS
# The SRAMs are characterized at -55 C for the fast corner, the standard cells at -40 C.
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

# LAYERS
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
UNUSED_LAYERS = ["TopMetal2"]

# CELL LISTS
DONT_USE = [
    "sg13g2_lgcp_1",       # clock gates only where the RTL instantiates them
    "sg13g2_slgcp_1",
    "sg13g2_sighold",
    "sg13g2_dfrbp_2",
    "sg13g2_dlhq_1",
    "sg13g2_dlhr_1",
    "sg13g2_dlhrq_1",
    "sg13g2_dllr_1",
    "sg13g2_dllrq_1",
    "sg13g2_ebufn_2",
    "sg13g2_ebufn_4",
    "sg13g2_ebufn_8",
    "sg13g2_einvn_2",
    "sg13g2_einvn_4",
    "sg13g2_einvn_8",
    "sg13g2_sdfbbp_1",
    "sg13g2_antennanp",
    "sg13g2_decap_4",
    "sg13g2_decap_8",
    "sg13g2_fill_1",
    "sg13g2_fill_2",
    "sg13g2_fill_4",
    "sg13g2_fill_8",
]
SCAN_FLOPS = ["sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"]
CTS_BUFFERS = ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
CTS_ROOT_BUFFER = "sg13g2_buf_16"
DELAY_CELLS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
HOLD_BUFFERS = DELAY_CELLS + ["sg13g2_buf_1"]
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
TIE_LOW = ("sg13g2_tielo", "L_LO")
FILL_CELLS = ["sg13g2_fill_8", "sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"]
DECAP_CELLS = ["sg13g2_decap_8", "sg13g2_decap_4"]
ANTENNA_CELL = ("sg13g2_antennanp", "A")

# Synthesis maps to plain flops, which are swapped for scan flops after the floorplan.
SYNTH_DONT_USE = DONT_USE + SCAN_FLOPS + DELAY_CELLS

# WIRE MIX
# Routed wire length per layer (um) of signal and clock nets in the block of run full5
# (commit 65bbf26), from flow/tech/wire_mix.py on its final DEF. Wires on a placement have
# no layer yet, so their unit resistance and capacitance are these shares of the layers'.
WIRE_MIX = {
    "signal": {"Metal2": 506808, "Metal3": 650135, "Metal4": 416085, "Metal5": 469457},
    "clock": {"Metal2": 37078, "Metal3": 38680, "Metal4": 26912, "Metal5": 34807},
}

# SETUP MARGINS
# Share of each clock period held back at each stage, tapering to none at sign-off. The post-route
# stage keeps 2%, because extraction reads some nets in the crowded channels between macros far
# heavier than global routing estimated them, and only that stage sees it.
SETUP_MARGIN = {"place": 0.08, "cts": 0.05, "groute": 0.03, "eco": 0.02, "final": 0.0}
# RC CORNERS
# The extraction rules hold one nominal model. Sign-off scales every capacitance of it by
# these factors, with the fast corner at minimum and the slow corner at maximum RC, so the
# post-route stage extracts with copies of the rules scaled the same way.
RC_CORNERS = {"rcmin": 0.88, "rcmax": 1.12}


def liberty_cells(path):
    text = Path(path).read_text(errors="replace")
    return set(re.findall(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text, re.M))


def liberty_pins(path, cell):
    text = Path(path).read_text(errors="replace")
    start = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text, re.M)
    end = re.search(r'^\s*cell\s*\(', text[start.end():], re.M)
    body = text[start.end(): start.end() + end.start()] if end else text[start.end():]
    return set(re.findall(r'^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', body, re.M))


def lef_macros(path):
    return set(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(errors="replace"), re.M))


def lef_layers(path):
    return re.findall(r"^LAYER\s+(\S+)", Path(path).read_text(errors="replace"), re.M)


def platform_rc(path):
    """set_layer_rc and set_wire_rc values of the platform's correlated set-up."""
    layers, vias, wires = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = dict(zip(words[1::2], words[2::2])) if words[0] == "set_layer_rc" else {}
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        else:
            kind = words[1].lstrip("-")
            values = dict(zip(words[2::2], words[3::2]))
            wires[kind] = (float(values["-resistance"]), float(values["-capacitance"]))
    return layers, vias, wires


def lef_cut_resistance(path):
    """Resistance of one cut of each via layer in the technology LEF, in ohms."""
    values = {}
    layer = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and len(words) >= 2 and words[0] == "RESISTANCE" and words[1] != "RPERSQ":
            values[layer] = float(words[1].rstrip(";"))
    return values


def rules_resistance(path):
    """Unit resistance of each metal layer at its minimum width, from OpenRCX extraction rules."""
    values = {}
    lines = Path(path).read_text().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 4 and words[0] == "Metal" and words[2] == "RESOVER" and words[3] == "0":
            for row in lines[index + 2:]:
                fields = row.split()
                if len(fields) == 4:
                    values[f"Metal{words[1]}"] = float(fields[3])
                    break
    return values


def scaled_rules(path, factor, out):
    """A copy of extraction rules with the coupling and fringe capacitance of every row scaled."""
    lines = []
    rows = 0
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and all(re.fullmatch(r"[-+0-9.eE]+", field) for field in fields):
            distance, coupling, fringe, resistance = fields
            line = f"{distance} {float(coupling) * factor:.6g} {float(fringe) * factor:.6g} {resistance}"
            rows += 1
        lines.append(line)
    if rows == 0:
        raise SystemExit(f"make_tech: {path} holds no rows to scale")
    out.write_text("\n".join(lines) + "\n")
    return out


def find_view(folders, relative):
    for folder in folders:
        path = folder / relative
        if path.exists():
            return path
    raise SystemExit(f"make_tech: no {relative} in {', '.join(map(str, folders))}")


def liberty_in_units(path, out):
    """A copy of a Liberty view whose limits quoted in farads are given in its own load unit."""
    text = path.read_text(errors="replace")
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    quoted = re.compile(r'(max_capacitance\s*:\s*)"([\d.eE+-]+)"')
    if not quoted.search(text):
        return path
    if not unit:
        raise SystemExit(f"make_tech: {path} has no capacitive_load_unit")
    scale = float(unit.group(1)) * {"ff": 1e-15, "pf": 1e-12}[unit.group(2).lower()]
    copy = out.absolute() / "lib" / path.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(quoted.sub(lambda found: f"{found.group(1)}{float(found.group(2)) / scale:g}", text))
    return copy


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build/psm/tech"))
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--period-ns", type=float, default=None)
    arguments = parser.parse_args()

    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
    sram = pdk / "libs.ref/sg13g2_sram"
    design = json.loads(Path(arguments.design).read_text())
    macros = design["macros"]
    period = arguments.period_ns or design["clocks"][0]["period_ns"]

    # STANDARD CELL VIEWS
    # Taken from the platform, which the sign-off run reads too.
    tech_lef = platform / "lef/sg13g2_tech.lef"
    cell_lef = platform / "lef/sg13g2_stdcell.lef"
    cell_gds = platform / "gds/sg13g2_stdcell.gds"
    libs = {corner: [platform / f"lib/sg13g2_stdcell_{cells}.lib"] for corner, (cells, _) in CORNERS.items()}

    # MACRO VIEWS
    macro_folders = [platform, sram]
    macro_lefs = [find_view(macro_folders, f"lef/{name}.lef") for name in macros]
    macro_gds = [find_view(macro_folders, f"gds/{name}.gds") for name in macros]
    for corner, (_, memories) in CORNERS.items():
        libs[corner] += [find_view(macro_folders, f"lib/{name}_{memories}.lib") for name in macros]

    for path in [tech_lef, cell_lef, cell_gds, *sum(libs.values(), [])]:
        if not path.exists():
            raise SystemExit(f"make_tech: {path} is missing")

    # CHECKS AGAINST THE KIT
    cells = liberty_cells(libs["slow"][0])
    for corner in ("typ", "fast"):
        if liberty_cells(libs[corner][0]) != cells:
            raise SystemExit(f"make_tech: the {corner} library has other cells than the slow one")
    if lef_macros(cell_lef) != cells:
        raise SystemExit("make_tech: the cell LEF and the Liberty disagree")
    named = DONT_USE + SCAN_FLOPS + CTS_BUFFERS + HOLD_BUFFERS + FILL_CELLS + DECAP_CELLS
    named += [TIE_HIGH[0], TIE_LOW[0], ANTENNA_CELL[0], CTS_ROOT_BUFFER]
    missing = sorted(set(named) - cells)
    if missing:
        raise SystemExit(f"make_tech: not in the kit: {' '.join(missing)}")
    for cell, pin in (TIE_HIGH, TIE_LOW, ANTENNA_CELL):
        if pin not in liberty_pins(libs["slow"][0], cell):
            raise SystemExit(f"make_tech: {cell} has no pin {pin}")
    layers = lef_layers(tech_lef)
    for layer in SIGNAL_LAYERS + SUPPLY_LAYERS + UNUSED_LAYERS:
        if layer not in layers:
            raise SystemExit(f"make_tech: no layer {layer} in {tech_lef}")

    # RC PER LAYER
    layer_rc, via_r, wire_rc = platform_rc(platform / "setRC.tcl")
    # The platform sets Metal1 to almost no capacitance. Take Metal2's instead, so that
    # Metal1 jumpers are never estimated lighter than they route.
    resistance, capacitance = layer_rc["Metal1"]
    layer_rc["Metal1"] = (resistance, max(capacitance, layer_rc["Metal2"][1]))
    # The platform's unit resistances are fitted to small blocks and run 1.4 to 5.8 times
    # the extraction's, which made long Metal2 and Metal3 nets far too slow at global route.
    # Each layer takes the resistance of the extraction rules instead.
    rcx_rules = platform / "rcx_patterns.rules"
    rules_r = rules_resistance(rcx_rules)
    for layer in ["Metal1"] + SIGNAL_LAYERS:
        if layer not in rules_r:
            raise SystemExit(f"make_tech: {rcx_rules} gives no resistance for {layer}")
        layer_rc[layer] = (rules_r[layer], layer_rc[layer][1])
    # Vias take the kit's 20 ohm a cut from the technology LEF, as sign-off extracts them.
    # The platform's 2 ohm also reached the flow's own extraction, which read faster than
    # sign-off's on every via.
    cut_r = lef_cut_resistance(tech_lef)
    for via in via_r:
        if via not in cut_r:
            raise SystemExit(f"make_tech: {tech_lef} gives no resistance for {via}")
        via_r[via] = cut_r[via] / 1000.0

    for kind, mix in WIRE_MIX.items():
        if kind not in wire_rc:
            raise SystemExit(f"make_tech: the platform sets no {kind} wire values")
        total = sum(mix.values())
        wire_rc[kind] = (sum(length * layer_rc[layer][0] for layer, length in mix.items()) / total,
                         sum(length * layer_rc[layer][1] for layer, length in mix.items()) / total)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # The platform's 64x64 SRAM views quote the output load limit in farads ("6.4e-14") in a
    # library counted in pF, which the timer reads as no load at all. The copies state it in pF,
    # as the kit's own views and sign-off do.
    libs = {corner: [liberty_in_units(path, out) for path in files] for corner, files in libs.items()}
    generator = "flow/tech/make_tech.py"

    # TECH.TCL
    lines = [f"# Generated by {generator} from {pdk} and {platform}.", ""]
    lines += ["# VIEWS",
              f"set tech_lef {tech_lef}",
              f"set cell_lef {cell_lef}",
              f"set macro_masters {tcl_list(macros)}",
              f"set macro_lefs {tcl_list(macro_lefs)}",
              f"set gds_files {tcl_list([cell_gds] + macro_gds)}",
              f"set rcx_rules {rcx_rules}",
              *[f"set rcx_rules_corner({name}) {scaled_rules(rcx_rules, factor, out.resolve() / f'{name}.rules')}"
                for name, factor in RC_CORNERS.items()],
              *[f"set rc_corner_scale({name}) {factor}" for name, factor in RC_CORNERS.items()],
              f"set corners {tcl_list(CORNERS)}"]
    for corner, (cells_name, memories) in CORNERS.items():
        lines.append(f"set corner_name({corner}) {cells_name}")
        lines.append(f"set lib_files({corner}) {tcl_list(libs[corner])}")
    lines += ["", "# LAYERS",
              f"set site CoreSite",
              f"set signal_layers {tcl_list(SIGNAL_LAYERS)}",
              f"set min_routing_layer {SIGNAL_LAYERS[0]}",
              f"set max_routing_layer {SIGNAL_LAYERS[-1]}",
              f"set supply_layers {tcl_list(SUPPLY_LAYERS)}",
              f"set unused_layers {tcl_list(UNUSED_LAYERS)}",
              "", "# CELL LISTS",
              f"set dont_use {tcl_list(DONT_USE)}",
              f"set synth_dont_use {tcl_list(SYNTH_DONT_USE)}",
              f"set scan_flops {tcl_list(SCAN_FLOPS)}",
              f"set cts_buffers {tcl_list(CTS_BUFFERS)}",
              f"set cts_root_buffer {CTS_ROOT_BUFFER}",
              f"set hold_buffers {tcl_list(HOLD_BUFFERS)}",
              f"set tie_high {tcl_list(TIE_HIGH)}",
              f"set tie_low {tcl_list(TIE_LOW)}",
              f"set fill_cells {tcl_list(FILL_CELLS)}",
              f"set decap_cells {tcl_list(DECAP_CELLS)}",
              f"set antenna_cell {ANTENNA_CELL[0]}",
              f"set antenna_pin {ANTENNA_CELL[1]}",
              "", "# MARGINS",
              f"set clock_period {period}"]
    for stage, share in SETUP_MARGIN.items():
        lines.append(f"set setup_margin({stage}) {share}")
        lines.append(f"set setup_margin_ns({stage}) {round(share * period, 4)}")
    lines += [""]
    # Extraction takes each cut's resistance from the database, so the extracting stages set
    # it to the technology LEF's value first, as sign-off does.
    lines += ["# CUTS FOR EXTRACTION", "proc set_extraction_cuts {} {",
              "  set tech [ord::get_db_tech]"]
    for via in via_r:
        lines.append(f"  [$tech findLayer {via}] setResistance {cut_r[via]:g}")
    lines += ["}", ""]
    lines += ["# RC BEFORE EXTRACTION", "proc set_layer_values {} {"]
    for layer in ["Metal1"] + SIGNAL_LAYERS:
        resistance, capacitance = layer_rc[layer]
        lines.append(f"  set_layer_rc -layer {layer} -resistance {resistance:.6e} -capacitance {capacitance:.6e}")
    for via, resistance in via_r.items():
        lines.append(f"  set_layer_rc -via {via} -resistance {resistance:.6e}")
    for kind, (resistance, capacitance) in wire_rc.items():
        lines.append(f"  set_wire_rc -{kind} -resistance {resistance:.6e} -capacitance {capacitance:.6e}")
    lines += ["}", ""]
    (out / "tech.tcl").write_text("\n".join(lines))

    # TECH.MK
    mk = [f"# Generated by {generator}.",
          f"TECH_LEF := {tech_lef}",
          f"CELL_LEF := {cell_lef}",
          f"MACRO_LEFS := {' '.join(map(str, macro_lefs))}",
          f"GDS_FILES := {' '.join(map(str, [cell_gds] + macro_gds))}"]
    for corner in CORNERS:
        mk.append(f"LIB_{corner.upper()} := {' '.join(map(str, libs[corner]))}")
    mk.append(f"DONT_USE := {' '.join(DONT_USE)}")
    mk.append(f"SYNTH_DONT_USE := {' '.join(SYNTH_DONT_USE)}")
    (out / "tech.mk").write_text("\n".join(mk) + "\n")

    # PLAIN LISTS
    lists = {"dont_use": DONT_USE, "cts_cells": CTS_BUFFERS, "hold_cells": HOLD_BUFFERS,
             "tie_cells": [" ".join(TIE_HIGH), " ".join(TIE_LOW)], "filler_cells": FILL_CELLS,
             "decap_cells": DECAP_CELLS, "antenna_cells": [" ".join(ANTENNA_CELL)]}
    for name, items in lists.items():
        (out / f"{name}.txt").write_text("\n".join(items) + "\n")

    print(f"make_tech: {len(cells)} cells, {len(macros)} macros, {len(DONT_USE)} not used, out {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
