#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def segment_lengths(path):
    """Routed wire length per layer of signal and of clock nets, in DEF units."""
    lengths = {"signal": dict.fromkeys(LAYERS, 0), "clock": dict.fromkeys(LAYERS, 0)}
    units = None
    in_nets = False
    net_text = []
    nets = 0

    def finish(text):
        body = " ".join(text)
        kind = "clock" if re.search(r"\+\s*USE\s+CLOCK\b", body) else "signal"
        if re.search(r"\+\s*USE\s+(POWER|GROUND)\b", body):
            return
        for piece in re.split(r"\+\s*ROUTED|\bNEW\b", body)[1:]:
            words = piece.split()
            if not words or words[0] not in lengths[kind]:
                continue
            layer = words[0]
            points = POINT.findall(piece.split("RECT")[0])
            x, y = None, None
            previous = None
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if previous is not None:
                    lengths[kind][layer] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)

    with open(path, errors="replace") as stream:
        for line in stream:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
            if re.match(r"^NETS\s+\d+", line):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net_text = [stripped]
            else:
                net_text.append(stripped)
            if stripped.endswith(";"):
                finish(net_text)
                nets += 1
                net_text = []
    if units is None or nets == 0:
        sys.exit(f"wire_mix: {path} has no units or no routed nets")
    return {kind: {layer: value / units for layer, value in table.items()} for kind, table in lengths.items()}, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    lengths, nets = segment_lengths(Path(arguments.def_file))
    print(f"# routed wire length per layer of {arguments.def_file} ({nets} nets), um and share")
    for kind, table in lengths.items():
        total = sum(table.values())
        if total <= 0:
            sys.exit(f"wire_mix: no routed {kind} wire")
        shares = "  ".join(f"{layer} {value:.0f} ({value / total:.3f})" for layer, value in table.items() if value)
        print(f"{kind:6s} total {total:.0f}  {shares}")


if __name__ == "__main__":
    main()
