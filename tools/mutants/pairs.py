#!/usr/bin/env python3
"""Write eqcheck hints that pair each register of a netlist with its source register."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
Q_PIN = re.compile(r"\.Q\(\s*(\\\S+|\w+(?:\[\d+\])?)\s*\)")
WORD = re.compile(r"^word\s+(\w+)\s*=\s*(.*)$")
MAP = re.compile(r"^map\s+(\w+)\s*=")


def q_nets(netlist):
    nets = {}
    for match in INSTANCE.finditer(open(netlist).read()):
        pin = Q_PIN.search(match.group(2))
        if pin:
            nets[match.group(1).lstrip("\\")] = pin.group(1)
    return nets


def mapped_nets(lemmas):
    """Netlist bits that the lemmas map themselves."""
    words = {}
    mapped = set()
    for line in lemmas.splitlines():
        word = WORD.match(line)
        if word:
            words[word.group(1)] = [bit[2:] for bit in word.group(2).split() if bit.startswith("B:")]
        target = MAP.match(line)
        if target:
            mapped.update(words.get(target.group(1), []))
    return mapped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="register record of the synthesis run")
    parser.add_argument("netlist")
    parser.add_argument("--lemmas", help="hints of the mutant, appended after the pairs")
    arguments = parser.parse_args()

    lemmas = open(arguments.lemmas).read() if arguments.lemmas else ""
    skipped = mapped_nets(lemmas)
    nets = q_nets(arguments.netlist)
    lines = []
    for row in open(arguments.record):
        if row.startswith("#"):
            continue
        source, fate, instance, pin, polarity = row.rstrip("\n").split("\t")[:5]
        if fate != "kept":
            continue
        if pin != "Q" or instance not in nets:
            sys.exit(f"pairs.py: no Q net for {instance}")
        if nets[instance] in skipped:
            skipped.discard(nets[instance])
            continue
        index = len(lines) // 3
        lines.append(f"word golden{index} = A:\\{source}")
        lines.append(f"word netlist{index} = B:{nets[instance]}")
        lines.append(f"map netlist{index} = {'~' if polarity == 'inverted' else ''}golden{index}")
    if skipped:
        sys.exit(f"pairs.py: the lemmas map {sorted(skipped)[0]}, which is no register of {arguments.netlist}")

    sys.stdout.write("\n".join(lines) + "\n" + lemmas)


if __name__ == "__main__":
    main()
