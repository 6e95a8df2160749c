#!/usr/bin/env python3
"""Writes a copy of a netlist with one NOR2 made an OR2, for the equivalence check to refuse."""

import argparse
import re
import sys

NOR2 = re.compile(r"(?m)^(\s*)NOR2\w*?_ASAP7_75t_(\w+)(\s+)(\S+)(\s*\()")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--instance", help="default: the first NOR2 that is not a spare cell")
    arguments = parser.parse_args()
    with open(arguments.input) as handle:
        text = handle.read()

    for match in NOR2.finditer(text):
        name = match.group(4)
        if arguments.instance in (None, name) and (arguments.instance or not name.startswith("spare_")):
            break
    else:
        sys.exit(f"no NOR2 {arguments.instance or 'outside the spare cells'} in {arguments.input}")

    indent, threshold, space, _, opening = match.groups()
    text = text[:match.start()] + f"{indent}OR2x2_ASAP7_75t_{threshold}{space}{name}{opening}" + text[match.end():]
    print(f"{name} is now an OR2x2_ASAP7_75t_{threshold}")
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
