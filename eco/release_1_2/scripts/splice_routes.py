#!/usr/bin/env python3
"""Takes the nets of a metal-only change, with their connections and wiring, from the layout that routed
them into the base layout, and leaves every other line of the base as it is."""

import argparse
import re
import sys


def net_entries(lines, start, end):
    """Entries of a NETS section by name: (first line, last line) of each."""
    entries = {}
    index = start
    while index < end:
        line = lines[index]
        match = re.match(r"\s*- (\S+)", line)
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[match.group(1)] = (first, index)
        index += 1
    return entries


def nets_section(lines, path):
    starts = [index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1:
        sys.exit(f"{path}: no single NETS section")
    return starts[0], ends[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routes", required=True, help="layout in which the change's nets were routed")
    parser.add_argument("--nets", required=True, help="names of the change's nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read().split("\n")
    routes = open(args.routes).read().split("\n")
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit(f"{args.nets} names no net")

    base_start, base_end = nets_section(base, args.base)
    route_start, route_end = nets_section(routes, args.routes)
    base_nets = net_entries(base, base_start + 1, base_end)
    route_nets = net_entries(routes, route_start + 1, route_end)

    replaced = {}
    added = []
    for name in names:
        if name not in route_nets:
            sys.exit(f"{args.routes}: net {name} is missing")
        first, last = route_nets[name]
        entry = routes[first:last + 1]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"{args.routes}: net {name} has no wiring")
        if name in base_nets:
            replaced[base_nets[name][0]] = (base_nets[name][1], entry)
        else:
            added.append(entry)

    output = []
    index = 0
    while index < len(base):
        if index == base_start:
            count = int(base[index].split()[1]) + len(added)
            output.append(f"NETS {count} ;")
        elif index in replaced:
            last, entry = replaced[index]
            output.extend(entry)
            index = last
        elif index == base_end:
            for entry in added:
                output.extend(entry)
            output.append(base[index])
        else:
            output.append(base[index])
        index += 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"{len(replaced)} nets rewired and {len(added)} added from {args.routes}, every other line from {args.base}")


if __name__ == "__main__":
    main()
