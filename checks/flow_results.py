#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

STAGE_ORDER = ["floorplan", "scan_swap", "pdn", "place", "scan_stitch", "repair", "spares", "cts", "groute",
               "droute", "eco", "fill", "final"]

# Each margin of the technology set-up is met by the last stage that repairs against it.
MARGIN_STAGES = [("placement", "place", "repair"), ("clock tree", "cts", "cts"),
                 ("global route", "groute", "groute"),
                 ("post-route ECO", "eco", "eco")]

CAPACITANCE_TOLERANCE = 0.05
SLACK_TOLERANCE = 0.03


class CheckError(Exception):
    pass


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SAME RUN
def stage_chain(results, eco):
    """The stage folders in build order. A metal-only ECO's route and final stages follow the
    base's fill stage, and its final database is the one measured."""
    chain = [results / stage for stage in STAGE_ORDER]
    if eco:
        chain = chain[:STAGE_ORDER.index("fill") + 1] + [eco / "route", eco / "final"]
    return chain


def check_same_run(chain):
    """Every stage must have been built from the database that the stage before it holds now."""
    for previous, stage in zip(chain, chain[1:]):
        record = stage / "inputs.sha256"
        database = previous / "psm.odb"
        if not record.is_file():
            raise CheckError(f"stage {stage.name} has no input record {record}")
        if not database.is_file():
            raise CheckError(f"stage {previous.name} has no database {database}")
        recorded = None
        for line in record.read_text().splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[1].endswith(f"/{previous.name}/psm.odb"):
                recorded = fields[0]
        if recorded is None:
            raise CheckError(f"{record} does not record the database of stage {previous.name}")
        if recorded != sha256_of(database):
            raise CheckError(f"stage {stage} was built from another {previous.name} database than the one now in place")


# STAGE MARGINS
def read_margins(tech_tcl):
    margins = {}
    for line in Path(tech_tcl).read_text().splitlines():
        found = re.match(r"\s*set\s+setup_margin_ns\((\w+)\)\s+(\S+)", line)
        if found:
            margins[found.group(1)] = float(found.group(2))
    return margins


def stage_slack(results, stage):
    log = results / stage / f"{Path(stage).name}.log"
    if not log.is_file():
        raise CheckError(f"stage {stage} has no report {log}")
    values = re.findall(r"^worst slack max (\S+)$", log.read_text(errors="replace"), re.M)
    if not values:
        raise CheckError(f"{log} holds no setup slack line")
    try:
        return float(values[-1])
    except ValueError:
        raise CheckError(f"{log}: unreadable setup slack '{values[-1]}'")


# SPEF TOTALS
def spef_totals(path, clock_nets):
    """Total capacitance of signal nets and of clock nets, in pF."""
    units = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    scale = None
    names = {}
    signal = clock = 0.0
    count = 0
    in_map = False
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * units[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and " " in line.strip():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                if scale is None:
                    raise CheckError(f"{path} has no *C_UNIT line before its nets")
                fields = line.split()
                if len(fields) != 3:
                    raise CheckError(f"{path}: unreadable net line '{line.strip()}'")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                value = float(fields[2]) * scale
                count += 1
                if name in clock_nets:
                    clock += value
                else:
                    signal += value
    if count == 0:
        raise CheckError(f"{path} holds no nets")
    return signal, clock, count


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", default="build/psm")
    parser.add_argument("--tech", default="build/psm/tech/tech.tcl")
    parser.add_argument("--out", default="build/checks/flow")
    parser.add_argument("--tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--sdc", default="constraints/psm_func.sdc")
    parser.add_argument("--rc-override", default="", help="Tcl file that redefines set_layer_values")
    parser.add_argument("--eco", default="", help="results folder of a metal-only ECO on the base in --results")
    parser.add_argument("--endpoints", type=int, default=200)
    parser.add_argument("--listed-miss", action="append", default=[], metavar="STAGE",
                        help="a stage margin (place, cts, groute, eco) whose miss is listed in the project's "
                             "records; it is reported and not failed, and the check fails if it is met")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=1500)
    arguments = parser.parse_args()

    results = Path(arguments.results)
    eco = Path(arguments.eco) if arguments.eco else None
    chain = stage_chain(results, eco)
    margin_stages = list(MARGIN_STAGES)
    if eco:
        # The ECO's route stage repairs nothing; it is held to the post-route margin.
        margin_stages.append(("metal-only ECO", "eco", str(eco.resolve() / "route")))
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    listed_misses = []
    try:
        unknown = [key for key in arguments.listed_miss if key not in [key for _, key, _ in margin_stages]]
        if unknown:
            raise CheckError(f"no stage margin is named {', '.join(unknown)}")
        if not Path(arguments.tech).is_file():
            raise CheckError(f"no technology set-up {arguments.tech}")
        for _, _, stage in margin_stages:
            if not (results / stage / "psm.odb").is_file():
                raise CheckError(f"stage {stage} has no database {results / stage / 'psm.odb'}")
        if not (chain[-1] / "psm.odb").is_file():
            raise CheckError(f"the final stage has no database {chain[-1] / 'psm.odb'}")
        check_same_run(chain)
        print("same run: every stage database was built from the one before it")

        # STAGE MARGINS
        margins = read_margins(arguments.tech)
        for label, key, stage in margin_stages:
            if key not in margins:
                raise CheckError(f"the technology set-up states no setup margin for {key}")
            slack = stage_slack(results, stage)
            listed = key in arguments.listed_miss
            state = "met" if slack >= margins[key] else "MISSED"
            if listed:
                state += ", a listed miss"
            print(f"margin {label:14s} stage {Path(stage).name:7s} worst setup slack {slack:7.3f} ns, margin {margins[key]:.3f} ns: {state}")
            if slack < margins[key] and listed:
                listed_misses.append(f"{label} {slack:.3f} of {margins[key]:.3f} ns")
            elif slack < margins[key]:
                failures.append(f"{label} slack {slack:.3f} ns is under its margin {margins[key]:.3f} ns")
            elif listed:
                failures.append(f"{label} slack {slack:.3f} ns meets its margin {margins[key]:.3f} ns, "
                                f"so its listed miss no longer stands: take it off the list")

        # MEASUREMENT
        environment = dict(os.environ, TECH_TCL=str(Path(arguments.tech).resolve()),
                           CHECK_THREADS=str(arguments.threads), CHECK_OUTPUT=str(out.resolve()),
                           ENDPOINT_COUNT=str(arguments.endpoints),
                           FINAL_DB=str((chain[-1] / "psm.odb").resolve()),
                           SDC_FILE=str(Path(arguments.sdc).resolve()),
                           RC_OVERRIDE=str(Path(arguments.rc_override).resolve()) if arguments.rc_override else "")
        outputs = ("extracted.spef", "endpoints.tsv", "signoff_slack.txt", "clock_nets.txt")
        for name in outputs + ("estimate.spef", "estimate_slow.spef", "estimate_fast.spef"):
            (out / name).unlink(missing_ok=True)
        script = Path(__file__).with_name("flow_results.tcl").resolve()
        with open(out / "measure.log", "w") as log:
            try:
                status = subprocess.run(shlex.split(arguments.tool) + [str(script)], stdout=log,
                                        stderr=subprocess.STDOUT, env=environment,
                                        timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                raise CheckError(f"the measurement timed out after {arguments.timeout:.0f} s")
        if status != 0:
            raise CheckError(f"the measurement ended with status {status}, see {out / 'measure.log'}")
        for name in outputs:
            if not (out / name).is_file():
                raise CheckError(f"the measurement wrote no {out / name}")

        # CAPACITANCE
        clock_nets = set(line.strip() for line in (out / "clock_nets.txt").read_text().splitlines() if line.strip())
        # Some tools write the estimate once for each corner. Both corners share the flow's layer
        # values, so the slow corner's file stands for both.
        estimate = out / "estimate_slow.spef"
        if not estimate.is_file():
            estimate = out / "estimate.spef"
        if not estimate.is_file():
            raise CheckError(f"the measurement wrote no estimate SPEF in {out}")
        estimate_signal, estimate_clock, estimate_count = spef_totals(estimate, clock_nets)
        extracted_signal, extracted_clock, extracted_count = spef_totals(out / "extracted.spef", clock_nets)
        if extracted_signal <= 0:
            raise CheckError("the extraction gives no signal-net capacitance")
        error = estimate_signal / extracted_signal - 1
        print(f"capacitance   signal nets: estimate {estimate_signal:.2f} pF ({estimate_count} nets), "
              f"extraction {extracted_signal:.2f} pF ({extracted_count} nets), {100 * error:+.2f}%")
        print(f"capacitance   clock nets, not judged: estimate {estimate_clock:.2f} pF, extraction {extracted_clock:.2f} pF")
        if abs(error) > CAPACITANCE_TOLERANCE:
            failures.append(f"estimated signal-net capacitance is {100 * error:+.2f}% off extraction")

        # WORST ENDPOINTS
        period = None
        for line in Path(arguments.tech).read_text().splitlines():
            found = re.match(r"\s*set\s+clock_period\s+(\S+)", line)
            if found:
                period = float(found.group(1))
        if period is None:
            raise CheckError("the technology set-up states no clock_period")
        rows = (out / "endpoints.tsv").read_text().splitlines()[1:]
        if len(rows) < arguments.endpoints:
            raise CheckError(f"only {len(rows)} setup endpoints were found, not {arguments.endpoints}")
        worst_gap = 0.0
        worst_name = ""
        outside = 0
        for row in rows:
            name, estimate, extracted = row.split("\t")
            if extracted == "none":
                raise CheckError(f"endpoint {name} has no setup path after extraction")
            gap = float(estimate) - float(extracted)
            if abs(gap) > abs(worst_gap):
                worst_gap, worst_name = gap, name
            if abs(gap) > SLACK_TOLERANCE * period:
                outside += 1
        print(f"slack         {len(rows)} worst setup endpoints at global route: largest gap to extraction "
              f"{worst_gap:+.3f} ns at {worst_name}, limit {SLACK_TOLERANCE * period:.3f} ns, {outside} outside")
        if outside:
            failures.append(f"{outside} of {len(rows)} endpoints differ from extraction by more than "
                            f"{100 * SLACK_TOLERANCE:.0f}% of the period")

        # SIGN-OFF MARGIN
        name, slack = (out / "signoff_slack.txt").read_text().split("\t")
        slack = float(slack)
        margin = read_margins(arguments.tech).get("final", 0.0)
        state = "met" if slack >= margin else "MISSED"
        print(f"margin sign-off      extracted worst setup slack {slack:7.3f} ns at {name}, margin {margin:.3f} ns: {state}")
        if slack < margin:
            failures.append(f"sign-off slack {slack:.3f} ns is under its margin {margin:.3f} ns")
    except CheckError as error:
        print(f"RESULT FAIL {error}")
        return 1

    if failures:
        print(f"RESULT FAIL {'; '.join(failures)}")
        return 1
    if listed_misses:
        print(f"RESULT PASS capacitance and worst-endpoint slack hold in one run, and every stage margin but the "
              f"listed misses ({'; '.join(listed_misses)})")
        return 0
    print("RESULT PASS capacitance, worst-endpoint slack and every stage margin hold in one run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
