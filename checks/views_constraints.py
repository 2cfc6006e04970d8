#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

WARNING = re.compile(r"^\s*(?:\[WARNING ([A-Z]+-\d+)\]|Warning:)")
MESSAGE = re.compile(r"^\s*(\[?(WARNING|ERROR)\b|Warning:|Error:)", re.I)
UNCONSTRAINED = re.compile(r"^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$")


class CheckError(Exception):
    pass


def check_mode(arguments, sdc, out):
    """Messages while reading the constraints, the clocks they make and the unconstrained endpoints."""
    name = Path(sdc).stem
    report = out / f"{name}.unconstrained.txt"
    report.unlink(missing_ok=True)
    log_path = out / f"{name}.log"
    environment = dict(os.environ, TECH_TCL=str(Path(arguments.tech).resolve()), CHECK_THREADS=str(arguments.threads),
                       BLOCK_NETLIST=str(Path(arguments.netlist).resolve()), SDC_FILE=str(Path(sdc).resolve()),
                       CHECK_OUTPUT=str(report.resolve()))
    script = Path(__file__).with_name("views_constraints.tcl").resolve()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(shlex.split(arguments.tool) + [str(script)], stdout=log, stderr=subprocess.STDOUT,
                                    env=environment, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{sdc}: the session timed out after {arguments.timeout:.0f} s")
    lines = log_path.read_text(errors="replace").splitlines()
    reading = next((index for index, line in enumerate(lines) if line.startswith("views_constraints: reading")), None)
    read = next((index for index, line in enumerate(lines) if line == "views_constraints: read"), None)
    clocks = next((line.split(":", 1)[1].split()[1:] for line in lines if line.startswith("views_constraints: clocks")),
                  None)
    messages = [line.strip() for line in lines[reading + 1:read]] if reading is not None and read is not None else []
    messages = [line for line in messages if MESSAGE.match(line)]
    if reading is not None and read is None:
        messages += [line.strip() for line in lines[reading + 1:] if MESSAGE.match(line)]
    if status != 0 or read is None or "views_constraints: endpoints checked" not in lines or not report.is_file():
        detail = f": {messages[0]}" if messages else ""
        raise CheckError(f"{sdc}: the session failed{detail}, see {log_path}")
    for index, line in enumerate(lines):
        match = WARNING.match(line)
        if match and not reading < index < read and match.group(1) not in arguments.allow:
            raise CheckError(f"{sdc}: the session warned: {line.strip()}")

    count = 0
    endpoints = []
    for line in report.read_text().splitlines():
        match = UNCONSTRAINED.match(line.strip())
        if match:
            count += int(match.group(1))
        elif line.startswith(" ") and line.strip():
            endpoints.append(line.strip())
        elif line.strip():
            raise CheckError(f"{report}: unparsed line {line.strip()!r}")
    return clocks or [], messages, count, endpoints


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+", help="constraint views")
    parser.add_argument("--netlist", default="build/psm/views/psm.v")
    parser.add_argument("--tech", default="build/psm/tech/tech.tcl")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--allow", nargs="*", default=["LPN-0068"], help="warnings that may stand outside the file")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--out", default="build/views_check/constraints")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        for path in [arguments.netlist, arguments.tech] + arguments.sdc:
            if not Path(path).is_file():
                raise CheckError(f"no file {path}")
        for sdc in arguments.sdc:
            clocks, messages, count, endpoints = check_mode(arguments, sdc, out)
            print(f"{sdc}: clocks {' '.join(clocks)}, {len(messages)} messages while reading, "
                  f"{count} unconstrained endpoints")
            for line in messages:
                failures.append(f"{sdc}: {line}")
            if count:
                failures.append(f"{sdc}: {count} unconstrained endpoints, such as {' '.join(endpoints[:5])}")
            missing = sorted(set(arguments.clocks) - set(clocks))
            if missing:
                failures.append(f"{sdc}: no clock {' '.join(missing)}")
    except CheckError as error:
        print(f"RESULT FAIL {error}")
        return 1

    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"RESULT FAIL {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    print(f"RESULT PASS {len(arguments.sdc)} constraint views read against {arguments.netlist} with every object "
          f"found and every endpoint constrained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
