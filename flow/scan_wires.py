#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")


def read_def(path):
    units = 1000
    components = {}
    pins = {}
    nets = []
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "PINS":
                match = re.match(r"\s*-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    pins[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif section == "NETS":
                head = text.split("+")[0]
                terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets.append(terms)
    return units, components, pins, nets


def main():
    parser = argparse.ArgumentParser(description="Length of the scan chain links in a placed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", type=int, default=5, help="longest links to list")
    parser.add_argument("--match", default=r"u_readout\.rd_", help="flops whose links are listed apart")
    args = parser.parse_args()

    units, components, pins, nets = read_def(args.def_path)
    driver_of = {}
    for terms in nets:
        driver = None
        for inst, pin in terms:
            if inst == "PIN":
                driver = driver or ("PIN", pin)
            elif pin in ("Q", "X", "Y"):
                driver = (inst, pin)
        for inst, pin in terms:
            if (inst, pin) != driver:
                driver_of[(inst, pin)] = driver

    def source(inst, pin):
        for _ in range(64):
            driver = driver_of.get((inst, pin))
            if driver is None:
                return None
            name, out = driver
            if name == "PIN" or out == "Q":
                return driver
            if not BUFFER.match(components[name][0]):
                return driver
            inst, pin = name, "A"
        return None

    links = []
    for inst, (master, x, y) in components.items():
        if (inst, "SCD") not in driver_of:
            continue
        driver = source(inst, "SCD")
        if driver is None:
            sys.exit(f"scan_wires.py: {inst}/SCD has no driver")
        name, _ = driver
        if name == "PIN":
            dx, dy = pins[driver[1]]
        else:
            _, dx, dy = components[name]
        links.append((abs(dx - x) + abs(dy - y), name, inst))
    if not links:
        sys.exit("scan_wires.py: no scan inputs in " + args.def_path)

    links.sort(reverse=True)
    total = sum(length for length, _, _ in links)
    print(f"scan links: {len(links)}, total {total / units / 1000:.2f} mm, "
          f"longest {links[0][0] / units:.1f} um")
    for length, driver, sink in links[: args.top]:
        print(f"  {length / units:8.1f} um  {driver} -> {sink}")
    pattern = re.compile(args.match)
    matched = [link for link in links if pattern.match(link[1]) or pattern.match(link[2])]
    if matched:
        length, driver, sink = matched[0]
        print(f"links of {args.match}: {len(matched)}, longest {length / units:.1f} um ({driver} -> {sink})")


if __name__ == "__main__":
    main()
