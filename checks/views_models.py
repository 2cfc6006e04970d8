#!/usr/bin/env python3

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

WARNING = re.compile(r"^\s*(?:\[WARNING ([A-Z]+-\d+)\]|Warning:)")
FIGURES = [("setup_ns", "setup slack"), ("hold_ns", "hold slack"),
           ("late_ns", "late clock-to-output"), ("early_ns", "early clock-to-output")]


class CheckError(Exception):
    pass


def number(text):
    """A figure of the table: None where the port has none, infinity where it is untimed."""
    if text == "":
        return None
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"unreadable figure {text!r}")
    return value if abs(value) < 1e29 else math.inf


def measure(arguments, corner, mode, block, out):
    """Run one session and return its table by port."""
    name = f"{corner}_{mode}"
    table = out / f"{name}.tsv"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, TECH_TCL=str(Path(arguments.tech).resolve()), CHECK_THREADS=str(arguments.threads),
                       CORNER=corner, MODE=mode, TOP_NETLIST=str(Path(arguments.top).resolve()),
                       TOP_SDC=str(Path(arguments.sdc).resolve()), TOP_SPEF=str((out / f"{name}_top.spef").resolve()),
                       CHECK_OUTPUT=str(table.resolve()), **block)
    script = Path(__file__).with_name("views_models.tcl").resolve()
    with open(out / f"{name}.log", "w") as log:
        try:
            status = subprocess.run(shlex.split(arguments.tool) + [str(script)], stdout=log, stderr=subprocess.STDOUT,
                                    env=environment, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"the {mode} run at {corner} timed out after {arguments.timeout:.0f} s")
    if status != 0 or not table.is_file():
        raise CheckError(f"the {mode} run at {corner} failed, see {out / (name + '.log')}")
    # A warning may mean a name of the parasitics or of the constraints that matched nothing.
    for line in (out / f"{name}.log").read_text(errors="replace").splitlines():
        match = WARNING.match(line)
        if match and match.group(1) not in arguments.allow:
            raise CheckError(f"the {mode} run at {corner} warned: {line.strip()}")
    rows = {}
    lines = table.read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        cells = dict(zip(header, line.split("\t")))
        if len(cells) != len(header):
            raise CheckError(f"{table}: unreadable row {line!r}")
        rows[cells["port"]] = cells
    if not rows:
        raise CheckError(f"the {mode} run at {corner} measured no port")
    return rows


def compare(corner, model, flat, tolerance):
    """Differences of one corner: the largest, those over the tolerance, and ports untimed in both runs."""
    largest = (0.0, None, None)
    outside = []
    untimed = []
    for port in sorted(set(model) | set(flat)):
        if port not in model or port not in flat:
            outside.append(f"{corner}: port {port} is only in the {'model' if port in model else 'flat'} run")
            continue
        timed = False
        for key, label in FIGURES:
            model_value, flat_value = number(model[port][key]), number(flat[port][key])
            if model_value is None and flat_value is None:
                continue
            if model_value is None or flat_value is None:
                raise CheckError(f"{corner}: {port} has a {label} in one run only")
            if math.isinf(model_value) and math.isinf(flat_value):
                continue
            timed = True
            if math.isinf(model_value) or math.isinf(flat_value):
                outside.append(f"{corner}: {port} {label} is untimed in the {'model' if math.isinf(model_value) else 'flat'}"
                               f" run and {min(model_value, flat_value):.3f} ns in the other")
                continue
            difference = model_value - flat_value
            if abs(difference) > abs(largest[0]):
                largest = (difference, port, label)
            if abs(difference) > tolerance:
                outside.append(f"{corner}: {port} {label} {model_value:.4f} ns with the model, {flat_value:.4f} ns flat "
                               f"({1000 * difference:+.1f} ps; flat path {flat[port]['flat_path']})")
        if not timed:
            untimed.append(port)
    return largest, outside, untimed


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/psm/views")
    parser.add_argument("--tech", default="build/psm/tech/tech.tcl")
    parser.add_argument("--top", default="tests/cases/views/psm_views_top.v")
    parser.add_argument("--sdc", default="tests/cases/views/psm_views_top.sdc")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME:LIBERTY:RC",
                        help="a corner, its model's Liberty name and its RC corner, such as slow:slow_1p08V_125C:rcmax")
    parser.add_argument("--model", action="append", default=[], metavar="NAME=FILE",
                        help="time this Liberty in place of the corner's model")
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    parser.add_argument("--allow", nargs="*", default=["LPN-0068"], help="warnings that may stand")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--out", default="build/views_check/models")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    views = Path(arguments.views)
    replaced = dict(item.split("=", 1) for item in arguments.model)

    results = []
    try:
        for path in (arguments.tech, arguments.top, arguments.sdc, views / "psm.v"):
            if not Path(path).is_file():
                raise CheckError(f"no file {path}")
        for item in arguments.corner:
            corner, liberty_name, rc = item.split(":")
            liberty = Path(replaced.get(corner, views / f"psm_{liberty_name}.lib"))
            spef = views / f"psm_{rc}.spef"
            for path in (liberty, spef):
                if not path.is_file():
                    raise CheckError(f"no file {path}")
            model = measure(arguments, corner, "model", {"BLOCK_LIB": str(liberty.resolve())}, out)
            flat = measure(arguments, corner, "flat", {"BLOCK_NETLIST": str((views / "psm.v").resolve()),
                                                       "BLOCK_SPEF": str(spef.resolve())}, out)
            results.append((corner, liberty, rc, len(model), compare(corner, model, flat, arguments.tolerance)))
    except CheckError as error:
        print(f"RESULT FAIL {error}")
        return 1

    outside = []
    summary = []
    for corner, liberty, rc, count, (largest, corner_outside, untimed) in results:
        difference, port, label = largest
        where = f" ({port} {label})" if port else ""
        print(f"{corner}: {liberty.name} against psm.v with psm_{rc}.spef, {count} ports, largest difference "
              f"{1000 * difference:+.1f} ps{where}, {len(corner_outside)} outside {1000 * arguments.tolerance:.0f} ps")
        if untimed:
            print(f"{corner}: untimed in both runs: {' '.join(untimed)}")
        summary.append(f"{corner} {1000 * difference:+.1f} ps")
        outside += corner_outside
    for line in outside:
        print(f"  {line}")
    largest = f"largest difference {', '.join(summary)}"
    if outside:
        print(f"RESULT FAIL {len(outside)} figures differ by more than {1000 * arguments.tolerance:.0f} ps between "
              f"the models and flat timing; {largest}")
        return 1
    print(f"RESULT PASS every port within {1000 * arguments.tolerance:.0f} ps; {largest}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
