#!/usr/bin/env python3

import argparse
import statistics
import sys
from pathlib import Path

MODES = {"func": "fast", "shift": "shift_fast"}
BINS = [0.0, 0.05, 0.10, 0.15, 0.20, 0.30, 0.50]


def read_stage(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 2:
            sys.exit(f"eco_gap: unreadable line in {path}: {line!r}")
        rows[fields[0]] = float(fields[1])
    if not rows:
        sys.exit(f"eco_gap: {path} holds no endpoints")
    return rows


def read_signoff(path):
    """Worst hold-type slack of each endpoint in the sign-off timer's table."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 6 or fields[1] != "min":
            continue
        slack = float(fields[4])
        rows[fields[5]] = min(slack, rows.get(fields[5], slack))
    if not rows:
        sys.exit(f"eco_gap: {path} holds no hold slack")
    return rows


def histogram(values):
    counts = []
    for low, high in zip(BINS, BINS[1:] + [float("inf")]):
        counts.append(sum(1 for value in values if low <= value < high))
    below = sum(1 for value in values if value < BINS[0])
    return below, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="build/psm/eco", help="the ECO stage's folder")
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder")
    parser.add_argument("--corner", default="fast_1p32V_m40C")
    parser.add_argument("--margin", type=float, required=True, help="stated sign-off hold margin, ns")
    arguments = parser.parse_args()

    stage = Path(arguments.stage)
    header = "  ".join(f"{low:.2f}+" for low in BINS)
    short = False
    for mode, scene in MODES.items():
        before = read_stage(stage / f"before_hold_{scene}.tsv")
        after = read_stage(stage / f"after_hold_{scene}.tsv")
        signoff = read_signoff(Path(arguments.signoff) / "timing" / mode / arguments.corner / "sta.tsv")
        missing = [name for name in after if name not in signoff]
        if missing:
            sys.exit(f"eco_gap: {len(missing)} {mode} endpoints have no sign-off slack, such as {missing[0]}")
        gaps = [after[name] - signoff[name] for name in after]
        widest = max(after, key=lambda name: after[name] - signoff[name])
        worst_signoff = min(signoff.values())
        print(f"{mode}: {len(after)} worst hold endpoints after the ECO stage, {scene} against sign-off {arguments.corner}")
        print(f"  gap stage - sign-off (ns): max {max(gaps):+.4f}  mean {statistics.mean(gaps):+.4f}  "
              f"min {min(gaps):+.4f}  (largest at {widest})")
        for label, values in (("before", before.values()), ("after", after.values()),
                              ("sign-off", [signoff[name] for name in after])):
            below, counts = histogram(values)
            print(f"  {label:8s} worst {min(values):.4f}  <0 {below}  " +
                  "  ".join(f"{low:.2f}+ {count}" for low, count in zip(BINS, counts)))
        state = "met" if worst_signoff >= arguments.margin else "MISSED"
        print(f"  sign-off worst hold slack {worst_signoff:.4f} ns, stated margin {arguments.margin:.3f} ns: {state}")
        short |= worst_signoff < arguments.margin
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
