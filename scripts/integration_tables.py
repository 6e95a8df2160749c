#!/usr/bin/env python3
"""Prints the pin map and the scan chain tables of the integration notes from the top's final DEF and netlists,
and with --views the reference registers and the port timing of the check of the views."""

import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

# interface groups in table order
GROUPS = [
    "producer, bytes 0 to 31, valid, ready, tile, last",
    "producer, bytes 32 to 63",
    "consumer, bytes 0 to 31, requests, handshake, tile, last, err",
    "consumer, bytes 32 to 63",
    "AXI4 master",
    "neighbor bus in",
    "resets, isolation, test mode, scan",
    "``clk``",
    "neighbor bus out",
    "configuration ring",
    "``ring_clk``",
]
CONTROL = ("rst_n", "lane_rst_n", "lane_iso_en", "test_mode", "scan_en", "scan_in", "scan_out")
SUPPLIES = ("VDD", "VDD_LANE", "VSS")


def read_pins(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for statement in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not name or not place:
            continue
        if place.group(3) != "N":
            raise SystemExit(f"pin {name.group(1)} is turned ({place.group(3)}), which this script does not follow")
        x, y = (float(value) / scale for value in place.group(1, 2))
        shapes = [(layer, x + float(left) / scale, y + float(bottom) / scale, x + float(right) / scale, y + float(top) / scale)
                  for layer, left, bottom, right, top in
                  re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        pins[name.group(1)] = shapes
    return die, pins


# edge and position along it of a signal pin
def locate(shapes, die):
    left = min(shape[1] for shape in shapes)
    bottom = min(shape[2] for shape in shapes)
    right = max(shape[3] for shape in shapes)
    top = max(shape[4] for shape in shapes)
    if left <= die[0]:
        return "west", (bottom + top) / 2
    if right >= die[2]:
        return "east", (bottom + top) / 2
    if bottom <= die[1]:
        return "south", (left + right) / 2
    if top >= die[3]:
        return "north", (left + right) / 2
    raise SystemExit(f"pin inside the die at {left:.3f} {bottom:.3f}")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def interface(base, bit):
    upper = bit >= 256
    if base.startswith("prod_"):
        return GROUPS[1] if base == "prod_data" and upper else GROUPS[0]
    if base.startswith("cons_"):
        return GROUPS[3] if base == "cons_data" and upper else GROUPS[2]
    if base.startswith("axi_"):
        return GROUPS[4]
    if base.startswith("nbr_in_"):
        return GROUPS[5]
    if base in CONTROL:
        return GROUPS[6]
    if base == "clk":
        return GROUPS[7]
    if base.startswith("nbr_out_"):
        return GROUPS[8]
    if base == "ring_clk":
        return GROUPS[10]
    if base.startswith("ring_"):
        return GROUPS[9]
    raise SystemExit(f"port {base} belongs to no group")


def pin_map(die, pins):
    found = collections.OrderedDict((title, {"edges": set(), "layers": set(), "positions": []}) for title in GROUPS)
    for name, shapes in pins.items():
        if name in SUPPLIES:
            continue
        match = re.fullmatch(r"(\w+?)(\[(\d+)\])?", name)
        base, bit = match.group(1), int(match.group(3) or 0)
        title = interface(base, bit)
        edge, position = locate(shapes, die)
        found[title]["edges"].add(edge)
        found[title]["layers"].update(shape[0] for shape in shapes)
        found[title]["positions"].append(position)
    rows = []
    for title, group in found.items():
        positions = group["positions"]
        span = f"{min(positions):.3f}" if len(positions) == 1 else f"{min(positions):.3f} to {max(positions):.3f}"
        rows.append((title, ", ".join(sorted(group["edges"])), ", ".join(sorted(group["layers"])), span, f"{len(positions):,}"))
    return table(("pins", "edge", "layers", "pin centres along the edge (um)", "count"), rows)


def scan_chains(netlist_paths):
    netlist = gate_netlist.Netlist(netlist_paths)
    tracer = gate_netlist.ScanTracer(netlist, "asq_top")
    chains = []
    stages = []
    for index in range(20):
        flops, inversion, error = tracer.chain(index)
        if error:
            raise SystemExit(f"chain {index}: {error}")
        _, path, instance = flops[0]
        module = path[-1][1]
        clock = tracer.source(path, netlist.pin_net(module, instance, "CLK"))
        blocks = {".".join(name for name, _ in path[1:]) or "asq_top" for _, path, _ in flops}
        chains.append((index, f"``scan_in[{index}]``, ``scan_out[{index}]``", ", ".join(sorted(blocks)), f"``{clock}``",
                       f"{len(flops):,}", "yes" if inversion else "no"))
        for position, (name, _, _) in enumerate(flops, start=1):
            if re.search(r"\.meta\b", name):
                stages.append((index, f"``{name.split('$')[0]}``", f"{position:,}", f"{len(flops) - position + 1:,}"))
    return (table(("chain", "ports", "block", "clock", "flops", "inverts"), chains),
            table(("chain", "first stage", "from ``scan_in``", "from ``scan_out``"), stages))


# func rows of each level's reference table, in ps
def references(views):
    rows = []
    for level in ("asq_top", "asq_lane"):
        path = os.path.join(views, level, f"{level}_reference.csv")
        with open(path) as handle:
            for row in csv.DictReader(handle):
                if row["mode"] == "func":
                    rows.append((f"``{level}``", f"``{row['clock']}``", row["corner"], f"{float(row['early_ps']):.1f}",
                                 f"{float(row['late_ps']):.1f}", f"{float(row['midway_ps']):.1f}"))
    order = {"SS": 0, "TT": 1, "FF": 2}
    rows.sort(key=lambda row: (row[0] != "``asq_top``", row[1], order[row[2]]))
    return table(("level", "clock", "corner", "early (ps)", "late (ps)", "midway (ps)"), rows)


# the top's port groups at the binding corner of each check, from the report of the check
def port_timing(views):
    found = {}
    section = False
    for line in open(os.path.join(views, "view_check.txt")):
        if line.startswith("port timing of "):
            section = line.startswith("port timing of asq_top ")
            continue
        words = line.split()
        if not section or not words or words[0] not in ("SS", "FF"):
            continue
        check_at = next(index for index, word in enumerate(words) if word in ("setup", "hold"))
        group = " ".join(words[1:check_at - 1])
        direction, check = words[check_at - 1], words[check_at]
        if (words[0], check) in (("SS", "setup"), ("FF", "hold")):
            # the check's table gives the number of ports compared before the two worst slacks
            found[(group, direction, check)] = (words[check_at + 2], words[check_at + 3])
    rows = []
    for group, direction in sorted({(group, direction) for group, direction, _ in found}):
        setup = found.get((group, direction, "setup"), ("", ""))
        hold = found.get((group, direction, "hold"), ("", ""))
        rows.append((f"{group}, {'inputs' if direction == 'in' else 'outputs'}", *setup, *hold))
    return table(("ports", "setup at SS, model", "setup at SS, netlist", "hold at FF, model", "hold at FF, netlist"),
                 rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's and the lane's final netlists")
    parser.add_argument("--views", help="the folder that make views wrote")
    arguments = parser.parse_args()

    die, pins = read_pins(arguments.def_path)
    print(pin_map(die, pins))
    print()
    for text in scan_chains(arguments.netlist):
        print(text)
        print()
    if arguments.views:
        print(references(arguments.views))
        print()
        print(port_timing(arguments.views))


if __name__ == "__main__":
    main()
