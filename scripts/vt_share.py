#!/usr/bin/env python3
"""Share of each threshold-voltage flavour among the standard cells of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

FLAVOR = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def def_masters(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\?\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed DEF or gate netlist")
    parser.add_argument("--max", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    with open(args.design) as handle:
        text = handle.read()
    masters = def_masters(text) if args.design.endswith(".def") else verilog_masters(text)

    counts = Counter()
    for master in masters:
        match = FLAVOR.match(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{args.design}: no standard cells found")

    for flavor, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        if counts[flavor]:
            print(f"{name:5s} {counts[flavor]:7d} {100.0 * counts[flavor] / total:6.2f}%")
    share = 100.0 * counts["SL"] / total
    print(f"cells {total:7d}, SLVT {share:.2f}% (limit {args.max:g}%)")
    if share > args.max:
        print("FAIL: SLVT share over the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
