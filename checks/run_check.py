#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path


def verdict_of(log_text, status):
    """The check's own RESULT line decides, and a non-zero exit fails even after RESULT PASS."""
    results = re.findall(r"^RESULT (PASS|FAIL)\b ?(.*)$", log_text, re.M)
    if results and results[-1][0] == "FAIL":
        return False, results[-1][1] or "the check reported a failure"
    if status != 0:
        errors = [line.strip() for line in log_text.splitlines() if re.search(r"\berror\b", line, re.I)]
        detail = f": {errors[0]}" if errors else ""
        return False, f"exit status {status}{detail}"
    if not results:
        return False, "the check printed no RESULT line"
    return True, results[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--require", action="append", default=[], help="a file that must exist first")
    parser.add_argument("--expect-fail", metavar="PATTERN",
                        help="pass only if the check fails with a reason that matches PATTERN")
    parser.add_argument("--pending", nargs=2, metavar=("KEY", "PATTERN"),
                        help="a miss listed under KEY in signoff/pending, whose reason matches PATTERN, is open")
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    arguments = parser.parse_args(words[:split])
    command = words[split + 1:]
    log = Path(arguments.log)
    log.parent.mkdir(parents=True, exist_ok=True)

    missing = [path for path in arguments.require if not Path(path).exists()]
    if missing:
        passed, reason = False, f"missing {missing[0]}"
    elif not command:
        passed, reason = False, "no command given"
    else:
        start = time.monotonic()
        with log.open("w") as output:
            try:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout).returncode
                timed_out = False
            except subprocess.TimeoutExpired:
                status, timed_out = -1, True
            except OSError as error:
                output.write(f"cannot start {command[0]}: {error}\n")
                status, timed_out = -1, False
        text = log.read_text(errors="replace")
        if timed_out:
            passed, reason = False, f"timed out after {arguments.timeout:.0f} s"
        else:
            passed, reason = verdict_of(text, status)
        reason = f"{reason} ({time.monotonic() - start:.0f} s, log {log})".strip()

    # A listed miss stays open, as the sign-off command keeps its pending rows: it is still run
    # and printed, another failure of the same check fails, and a row that nothing fails under
    # must be removed.
    if arguments.pending:
        key, pattern = arguments.pending
        rows = [line.split(None, 1) for line in Path("signoff/pending").read_text().splitlines() if line.strip()]
        listed = any(row[0] == key for row in rows)
        if passed and listed:
            print(f"{arguments.name}: FAIL the check passes but {key} is still listed in signoff/pending: {reason}")
            return 1
        if not passed and listed and re.search(pattern, reason):
            print(f"{arguments.name}: OPEN {reason}; listed in signoff/pending as {key}")
            return 0

    if arguments.expect_fail is None:
        print(f"{arguments.name}: {'PASS' if passed else 'FAIL'} {reason}")
        return 0 if passed else 1

    if not passed and re.search(arguments.expect_fail, reason):
        print(f"{arguments.name}: PASS the check failed as it must: {reason}")
        return 0
    seen = "passed" if passed else "failed for another reason"
    print(f"{arguments.name}: FAIL the check {seen}: {reason}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
