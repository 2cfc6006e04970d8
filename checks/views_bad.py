#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def move_pin(text, pin, shift):
    """Shift every rectangle of one LEF pin up by shift microns."""
    lines = text.splitlines(keepends=True)
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif words[:2] == ["END", pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {x1:g} {y1 + shift:g} {x2:g} {y2 + shift:g} ;\n"
            moved += 1
    if not moved:
        sys.exit(f"views_bad: no rectangle of pin {pin}")
    return "".join(lines)


def scale_arcs(text, pin, timing_type, scale):
    """Scale the tables of one pin's timing groups of one type in a Liberty file."""
    start = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text)
    if not start:
        sys.exit(f"views_bad: no pin {pin}")
    end = closing_brace(text, start.end())
    body = text[start.end():end]
    scaled = 0
    pieces = []
    position = 0
    for group in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        if group.start() < position:
            continue
        close = closing_brace(body, group.end())
        block = body[group.start():close]
        if re.search(r"timing_type\s*:\s*" + re.escape(timing_type) + r"\s*;", block):
            block = re.sub(r'values\s*\((.*?)\)\s*;',
                           lambda match: "values(" + NUMBER.sub(lambda number: f"{float(number.group()) * scale:.6g}",
                                                                match.group(1)) + ");",
                           block, flags=re.S)
            scaled += 1
        pieces.append(body[position:group.start()])
        pieces.append(block)
        position = close
    pieces.append(body[position:])
    if not scaled:
        sys.exit(f"views_bad: pin {pin} has no {timing_type} arc")
    return text[:start.end()] + "".join(pieces) + text[end:]


def closing_brace(text, position):
    depth = 1
    while depth:
        match = re.compile(r"[{}]").search(text, position)
        if not match:
            sys.exit("views_bad: unbalanced braces")
        depth += 1 if match.group() == "{" else -1
        position = match.end()
    return position - 1


def main():
    parser = argparse.ArgumentParser()
    subparsers = parser.add_subparsers(dest="kind", required=True)
    lef = subparsers.add_parser("lef", help="move a pin in a copy of an abstract")
    lef.add_argument("--pin", required=True)
    lef.add_argument("--shift", type=float, default=0.84, help="microns up")
    liberty = subparsers.add_parser("liberty", help="scale an arc in a copy of a timing model")
    liberty.add_argument("--pin", required=True)
    liberty.add_argument("--timing-type", required=True)
    liberty.add_argument("--scale", type=float, required=True)
    sdc = subparsers.add_parser("sdc", help="name a missing port in a copy of a constraint file")
    sdc.add_argument("--port", required=True)
    for subparser in (lef, liberty, sdc):
        subparser.add_argument("source")
        subparser.add_argument("copy")
    arguments = parser.parse_args()

    text = Path(arguments.source).read_text()
    if arguments.kind == "lef":
        text = move_pin(text, arguments.pin, arguments.shift)
        note = f"pin {arguments.pin} moved up by {arguments.shift} um"
    elif arguments.kind == "liberty":
        text = scale_arcs(text, arguments.pin, arguments.timing_type, arguments.scale)
        note = f"{arguments.timing_type} arcs of {arguments.pin} scaled by {arguments.scale}"
    else:
        text += f"set_input_delay 0 -clock clk [get_ports {{{arguments.port}}}]\n"
        note = f"a delay on the missing port {arguments.port} added"
    Path(arguments.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.copy).write_text(text)
    print(f"views_bad: {arguments.copy} is {arguments.source} with {note}")


if __name__ == "__main__":
    main()
