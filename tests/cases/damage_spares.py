#!/usr/bin/env python3
"""Writes a damaged copy of a placed netlist or DEF for the spare cell checks to fail on."""

import argparse
import re
import sys


def statement(text, name):
    match = re.search(r"(?m)^\s*\w+\s+" + re.escape(name) + r"\s*\(", text)
    if not match:
        sys.exit(f"no instance {name}")
    return match.start(), text.index(";", match.end()) + 1


# the first spare flop put into a chain, ahead of the first scan flop fed by another flop
def chain(text):
    head = spare = None
    for match in re.finditer(r"(?m)^\s*SDFH\w+\s+(\S+)\s*\(([^;]*?)\);", text):
        name, pins = match.group(1), match.group(2)
        si = re.search(r"\.SI\(([^()]*)\)", pins)
        if name.startswith("spare_"):
            spare = spare or name
        elif head is None and si and not si.group(1).strip().startswith(("scan_in", "spare_")):
            head = (name, si.group(1).strip())
    if not head or not spare:
        sys.exit("no scan flop fed by another flop or no spare flop")
    name, net = head
    start, end = statement(text, name)
    text = text[:start] + re.sub(r"\.SI\([^()]*\)", ".SI(spare_chain)", text[start:end]) + text[end:]
    start, end = statement(text, spare)
    part = re.sub(r"\.SI\([^()]*\)", f".SI({net})", text[start:end])
    part = part[:part.rindex(");")] + ",\n    .QN(spare_chain));" + part[part.rindex(");") + 2:]
    return text[:start] + part + text[end:]


def components(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("no components")
    return section


# every cell of the first spare group moved onto the first macro's origin
def inside(text):
    section = components(text)
    body = section.group(1)
    macro = re.search(r"-\s+\S+\s+(?:fakeram\w*|asq_lane)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
    if not macro:
        sys.exit("no macro")
    x, y = int(macro.group(1)) + 2000, int(macro.group(2)) + 2000
    first = re.search(r"-\s+(spare_\d+_\d+)_", body).group(1)
    body = re.sub(r"(-\s+" + first + r"_\S+\s+\S+\s+\+\s+PLACED\s+\()\s*-?\d+\s+-?\d+\s*\)",
                  lambda match: f"{match.group(1)} {x} {y} )", body)
    return text[:section.start(1)] + body + text[section.end(1):]


# every group but the first renamed, so only one group is left as a spare
def sparse(text):
    section = components(text)
    body = section.group(1)
    first = re.search(r"-\s+(spare_\d+_\d+)_", body).group(1)
    body = re.sub(r"(-\s+)spare_(?!" + first[len("spare_"):] + r"_)", r"\1kept_", body)
    return text[:section.start(1)] + body + text[section.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("damage", choices=("chain", "inside", "sparse"))
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    text = open(arguments.input).read()
    damaged = {"chain": chain, "inside": inside, "sparse": sparse}[arguments.damage](text)
    if damaged == text:
        sys.exit(f"{arguments.damage}: nothing changed")
    with open(arguments.output, "w") as handle:
        handle.write(damaged)


if __name__ == "__main__":
    main()
