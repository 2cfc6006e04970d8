#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Nets whose extracted resistor network does not join all their pins.")
    parser.add_argument("spef")
    args = parser.parse_args()

    text = open(args.spef).read()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text, re.M))
    nets = 0
    opens = []
    for match in re.finditer(r"^\*D_NET (\S+) \S+\n(.*?)^\*END", text, re.S | re.M):
        nets += 1
        body = match.group(2)
        head = body.split("*CAP")[0]
        pins = re.findall(r"^\*[IP] (\S+) ", head, re.M)
        if len(pins) < 2:
            continue
        parent = {}

        def root(node):
            while parent.get(node, node) != node:
                node = parent[node]
            return node

        if "*RES" in body:
            for first, second in re.findall(r"^\d+ (\S+) (\S+) \S+", body.split("*RES")[1], re.M):
                parent.setdefault(first, first)
                parent.setdefault(second, second)
                parent[root(first)] = root(second)
        if len({root(pin) for pin in pins}) > 1:
            name = names.get(match.group(1), match.group(1))
            opens.append(name)
    if nets == 0:
        sys.exit(f"spef_opens.py: no nets in {args.spef}")
    for name in opens:
        print(name)
    print(f"spef_opens.py: {len(opens)} of {nets} nets open in their extracted network", file=sys.stderr)


if __name__ == "__main__":
    main()
