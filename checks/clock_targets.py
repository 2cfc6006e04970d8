#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CLOCKS = ["clk", "ring_clk"]
CORNERS = ["slow", "fast"]
TITLE = re.compile(r"^clock tree targets$", re.I)
SCHEDULED_TITLE = re.compile(r"^scheduled skew$", re.I)


class CheckError(Exception):
    pass


# TARGETS
def simple_table(lines):
    """Rows of the first reStructuredText simple table in lines, as lists of cells."""
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)*\s*", line)]
    if len(borders) < 3:
        return []
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = []
        for number, (start, end) in enumerate(spans):
            stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
            cells.append(line[start:stop].strip())
        rows.append(cells)
    return rows


def section_rows(plan, title):
    """Rows of the first simple table under the heading that matches title."""
    if not plan.is_file():
        return []
    lines = plan.read_text().splitlines()
    start = next((index for index, line in enumerate(lines) if title.match(line.strip())), None)
    if start is None:
        return []
    section = lines[start + 2:]
    following = next((index for index in range(1, len(section))
                      if re.fullmatch(r"[=~\-^\"'`#*+]{3,}", section[index]) and section[index - 1].strip()
                      ), len(section))
    return simple_table(section[:following])


def read_scheduled(plan):
    """Scheduled groups by (group, corner): sinks, reference pin and the window in ns."""
    groups = {}
    for cells in section_rows(plan, SCHEDULED_TITLE):
        if len(cells) != 5:
            raise CheckError(f"{plan}: a scheduled skew row needs five columns: {cells}")
        name, sinks, reference, corner, window = (cell.strip("`") for cell in cells)
        try:
            low, high = (float(value) / 1000 for value in re.split(r"\s+to\s+", window))
        except ValueError:
            raise CheckError(f"{plan}: unreadable scheduled skew row {cells}")
        banks = re.fullmatch(r"(\d+)\s+to\s+(\d+)", name)
        if banks is None:
            # A group of its own, named in the first column.
            if not re.fullmatch(r"[a-z][a-z0-9_]*", name):
                raise CheckError(f"{plan}: unreadable scheduled skew group {name!r}")
            groups[(name, corner)] = (sinks, reference, low, high)
            continue
        for bank in range(int(banks.group(1)), int(banks.group(2)) + 1):
            escaped = sinks.replace("[N]", f"\\[{bank}\\]").replace("N", str(bank))
            groups[(f"bank{bank}", corner)] = (escaped, reference.replace("N", str(bank)), low, high)
    return groups


def read_targets(plan):
    """Targets by (clock, stage, corner): max skew and insertion delay range, in ns."""
    targets = {}
    for cells in section_rows(plan, TITLE):
        if len(cells) != 5:
            raise CheckError(f"{plan}: a target row needs five columns: {cells}")
        clock, stage, corner, skew, delay = cells
        try:
            skew_ns = float(skew) / 1000
            bounds = [float(value) / 1000 for value in re.split(r"\s+to\s+", delay)]
        except ValueError:
            raise CheckError(f"{plan}: unreadable target row {cells}")
        if len(bounds) == 1:
            bounds = [0.0, bounds[0]]
        for stage_name in (["clock tree", "routed"] if stage == "all" else [stage]):
            for corner_name in (CORNERS if corner == "all" else [corner]):
                targets[(clock, stage_name, corner_name)] = (skew_ns, bounds[0], bounds[1])
    return targets


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default="build/psm")
    parser.add_argument("--routed", default="", help="results folder of the routed block, if not --results "
                        "(a metal-only ECO, whose clock tree is the base's)")
    parser.add_argument("--tech", default="build/psm/tech/tech.tcl")
    parser.add_argument("--plan", help="document with the targets; default: the specification named in design.json")
    parser.add_argument("--out", default="build/checks/clock")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--sdc", default="constraints/psm_func.sdc")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--skew-aim", action="append", default=[], metavar="CLOCK:CORNER:NS",
                        help="skew outside the scheduled groups that the routed block must keep to, beside the "
                        "plan's targets")
    arguments = parser.parse_args()

    aims = {}
    for aim in arguments.skew_aim:
        fields = aim.split(":")
        try:
            if len(fields) != 3 or fields[0] not in CLOCKS or fields[1] not in CORNERS:
                raise ValueError
            aims[(fields[0], fields[1])] = float(fields[2])
        except ValueError:
            print(f"RESULT FAIL unreadable skew aim {aim!r}, expected CLOCK:CORNER:NS")
            return 1

    results = Path(arguments.results)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    routed = Path(arguments.routed) if arguments.routed else results
    stages = [("clock tree", results / "cts" / "psm.odb", None),
              ("routed", routed / "final" / "psm.odb", routed / "final" / "psm.spef")]
    plan = Path(arguments.plan) if arguments.plan else Path(json.loads(Path("design.json").read_text())["spec"])
    script = Path(__file__).with_name("clock_targets.tcl").resolve()

    try:
        targets = read_targets(plan)
        scheduled = read_scheduled(plan)
        if not scheduled:
            raise CheckError(f"no scheduled skew stated in {plan}")
        groups = {}
        for (group, corner), (sinks, reference, _, _) in scheduled.items():
            groups[group] = (sinks, reference)
        group_list = " ".join(f"{group} {{{sinks}}} {{{reference}}}" for group, (sinks, reference) in sorted(groups.items()))
        # Every scheduled sink is left out of its clock's skew.
        scheduled_sinks = " ".join(sorted({f"{{{sinks}}}" for sinks, _ in groups.values()}))
        measured_groups = {}
        if not Path(arguments.tech).is_file():
            raise CheckError(f"no technology set-up {arguments.tech}")
        measured = {}
        for stage, database, spef in stages:
            if not database.is_file():
                raise CheckError(f"no {stage} database {database}")
            if spef is not None and not spef.is_file():
                raise CheckError(f"no extracted parasitics {spef}")
            for corner in CORNERS:
                name = f"{stage.replace(' ', '_')}_{corner}"
                table = out / f"{name}.tsv"
                group_table = out / f"{name}_scheduled.tsv"
                table.unlink(missing_ok=True)
                group_table.unlink(missing_ok=True)
                environment = dict(os.environ, TECH_TCL=str(Path(arguments.tech).resolve()),
                                   CHECK_THREADS=str(arguments.threads), CORNER=corner,
                                   STAGE_DB=str(database.resolve()), SPEF=str(spef.resolve()) if spef else "",
                                   SDC_FILE=str(Path(arguments.sdc).resolve()), CHECK_OUTPUT=str(table.resolve()),
                                   CHECK_SCHEDULED=str(group_table.resolve()), SCHEDULED_SINKS=scheduled_sinks,
                                   SCHEDULED_GROUPS=group_list)
                with open(out / f"{name}.log", "w") as log:
                    try:
                        status = subprocess.run(shlex.split(arguments.tool) + [str(script)], stdout=log,
                                                stderr=subprocess.STDOUT, env=environment,
                                                timeout=arguments.timeout).returncode
                    except subprocess.TimeoutExpired:
                        raise CheckError(f"the {stage} measurement at {corner} timed out")
                if status != 0 or not table.is_file() or not group_table.is_file():
                    raise CheckError(f"the {stage} measurement at {corner} failed, see {out / (name + '.log')}")
                for row in group_table.read_text().splitlines()[1:]:
                    group, sinks, earliest, latest = row.split("\t")
                    measured_groups[(group, stage, corner)] = (int(sinks), float(earliest), float(latest))
                for row in table.read_text().splitlines()[1:]:
                    clock, sinks, low, mean, high, skew = row.split("\t")
                    measured[(clock, stage, corner)] = (int(sinks), float(low), float(mean), float(high), float(skew))
    except CheckError as error:
        print(f"RESULT FAIL {error}")
        return 1

    print(f"{'clock':9s} {'stage':11s} {'corner':6s} {'sinks':>5s} {'latency min':>11s} {'mean':>7s} {'max':>7s} "
          f"{'skew':>7s}  target")
    failures = []
    untargeted = 0
    for clock in CLOCKS:
        for stage, _, _ in stages:
            for corner in CORNERS:
                key = (clock, stage, corner)
                if key not in measured:
                    failures.append(f"{clock} was not measured at {stage}, {corner}")
                    continue
                sinks, low, mean, high, skew = measured[key]
                line = (f"{clock:9s} {stage:11s} {corner:6s} {sinks:5d} {low:9.3f} ns {mean:7.3f} {high:7.3f} "
                        f"{skew:7.3f}")
                if key not in targets:
                    untargeted += 1
                    print(f"{line}  none")
                    continue
                skew_limit, delay_low, delay_high = targets[key]
                print(f"{line}  skew {skew_limit:.3f}, delay {delay_low:.3f} to {delay_high:.3f}")
                if skew > skew_limit:
                    failures.append(f"{clock} {stage} {corner} skew {1000 * skew:.0f} ps over {1000 * skew_limit:.0f} ps")
                if low < delay_low or high > delay_high:
                    failures.append(f"{clock} {stage} {corner} insertion delay {1000 * low:.0f} to {1000 * high:.0f} ps "
                                    f"outside {1000 * delay_low:.0f} to {1000 * delay_high:.0f} ps")
    for (clock, corner), aim in sorted(aims.items()):
        key = (clock, "routed", corner)
        if key not in measured:
            failures.append(f"{clock} was not measured routed at {corner} for its skew aim")
            continue
        skew = measured[key][4]
        print(f"{clock:9s} routed      {corner:6s} skew {skew:.3f} ns, aim {aim:.3f} ns")
        if skew > aim:
            failures.append(f"{clock} routed {corner} skew {1000 * skew:.0f} ps over the aim of {1000 * aim:.0f} ps")
    print()
    print(f"{'group':9s} {'stage':11s} {'corner':6s} {'sinks':>5s} {'after reference':>15s}  window")
    for (group, corner), (sinks_pattern, reference, low, high) in sorted(scheduled.items()):
        for stage, _, _ in stages:
            key = (group, stage, corner)
            if key not in measured_groups:
                failures.append(f"{group} was not measured at {stage}, {corner}")
                continue
            sinks, earliest, latest = measured_groups[key]
            print(f"{group:9s} {stage:11s} {corner:6s} {sinks:5d} {earliest:6.3f} to {latest:5.3f} ns  "
                  f"{low:.3f} to {high:.3f} after {reference}")
            if earliest < low or latest > high:
                failures.append(f"{group} {stage} {corner} clocked {1000 * earliest:.0f} to {1000 * latest:.0f} ps "
                                f"after {reference}, outside {1000 * low:.0f} to {1000 * high:.0f} ps")
    if untargeted:
        failures.insert(0, f"no target stated for {untargeted} of {len(measured)} measurements in {plan}")
    if failures:
        print(f"RESULT FAIL {'; '.join(failures)}")
        return 1
    print("RESULT PASS clock skew, insertion delay and scheduled skew meet the plan at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
