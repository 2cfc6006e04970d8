#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def liberty_difference(first, second, relative, absolute):
    """Where two Liberty texts differ in a word, or in a figure by more than both tolerances; None if nowhere."""
    first_lines, second_lines = NUMBER.sub("#", first).splitlines(), NUMBER.sub("#", second).splitlines()
    if first_lines != second_lines:
        line = next((index for index, (one, other) in enumerate(zip(first_lines, second_lines)) if one != other),
                    min(len(first_lines), len(second_lines)))
        return f"the text differs beyond its figures at line {line + 1}"
    for one, other in zip(NUMBER.finditer(first), NUMBER.finditer(second)):
        one_value, other_value = float(one.group()), float(other.group())
        if abs(one_value - other_value) > max(absolute, relative * max(abs(one_value), abs(other_value))):
            return f"figure {one_value:g} against {other_value:g} at line {first.count(chr(10), 0, one.start()) + 1}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--relative", type=float, default=0.01, help="Liberty figures")
    parser.add_argument("--absolute", type=float, default=0.0005, help="Liberty figures, in the file's units")
    arguments = parser.parse_args()

    failures = []
    for name in arguments.files:
        paths = [Path(arguments.first) / name, Path(arguments.second) / name]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            failures.append(f"{name}: no file {missing[0]}")
            continue
        one, other = (path.read_bytes() for path in paths)
        if one == other:
            print(f"{name}: byte-identical ({len(one)} bytes)")
            continue
        if name.endswith(".lib"):
            difference = liberty_difference(one.decode(), other.decode(), arguments.relative, arguments.absolute)
            if difference is None:
                print(f"{name}: equal within {100 * arguments.relative:g}% or {arguments.absolute:g}")
                continue
            failures.append(f"{name}: {difference}")
        else:
            failures.append(f"{name}: the two builds differ")
        print(f"{name}: differs")
    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"RESULT FAIL {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    print(f"RESULT PASS {len(arguments.files)} views of {arguments.first} and {arguments.second} agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
