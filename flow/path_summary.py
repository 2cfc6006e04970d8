#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (.+)$", block, re.M).group(1)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            sys.exit(f"path_summary: no slack in the path to {end}")
        halves = re.split(r"data arrival time", block, maxsplit=1)
        launch_rows = [ROW.match(line) for line in halves[0].splitlines()]
        launch_rows = [row for row in launch_rows if row]
        capture_rows = [ROW.match(line) for line in halves[1].splitlines()] if len(halves) > 1 else []
        capture_rows = [row for row in capture_rows if row]
        clock_pin = next((index for index, row in enumerate(launch_rows)
                          if re.search(r"/(CLK|A_CLK|B_CLK|CLK_I)$", row.group(4))), None)
        launch = float(launch_rows[clock_pin].group(2)) if clock_pin is not None else 0.0
        arrival = float(launch_rows[-1].group(2)) if launch_rows else 0.0
        data = launch_rows[clock_pin + 1:] if clock_pin is not None else launch_rows
        worst = max(data, key=lambda row: float(row.group(1)), default=None)
        capture = next((float(row.group(2)) for row in capture_rows
                        if re.search(r"/(CLK|A_CLK|B_CLK)$", row.group(4))), None)
        check = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+library (setup|hold|removal|recovery) time", block)
        uncertainty = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty", block)
        yield {
            "group": group, "start": start, "end": end, "slack": float(slack.group(1)),
            "launch": launch, "data": arrival - launch, "stages": len(data),
            "worst": f"{worst.group(4)} ({worst.group(5)}) {float(worst.group(1)):.3f}" if worst else "",
            "capture": capture, "check": f"{check.group(2)} {float(check.group(1)):+.3f}" if check else "",
            "uncertainty": float(uncertainty.group(1)) if uncertainty else 0.0,
        }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="+")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--groups", default="clk,ring_clk")
    arguments = parser.parse_args()
    groups = arguments.groups.split(",")
    found = []
    for report in arguments.report:
        found += [path for path in paths(Path(report).read_text()) if path["group"] in groups]
    if not found:
        sys.exit("path_summary: no path of the groups asked for")
    for path in sorted(found, key=lambda path: path["slack"])[:arguments.count]:
        capture = f"{path['capture']:.3f}" if path["capture"] is not None else "port"
        print(f"{path['slack']:7.3f}  {path['start']} -> {path['end']}  [{path['group']}]")
        print(f"         launch clock {path['launch']:.3f}, data {path['data']:.3f} in {path['stages']} stages, "
              f"largest {path['worst']}; capture clock {capture}, {path['check']}, "
              f"uncertainty {path['uncertainty']:+.3f}")


if __name__ == "__main__":
    main()
