#!/usr/bin/env python3
"""Hold a placed lane and the flow's settings to the floorplan and scan targets of the specification."""

import argparse
import re
import sys
from fnmatch import fnmatch

# targets of the lane partition
TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 0.5
ROUTING_LAYERS = ("M2", "M6")
PIN_LAYERS = {"M4", "M5", "M6"}
SCAN_CHAINS = 4
BANK_ORDER = ["FN", "N", "FN", "N"]
PIN_SIDES = [
    ("north", ["wr_*"]),
    ("south", ["rd_*"]),
    ("west", ["xfer_*", "sp_*", "fl_*", "clk", "rst", "scan_*"]),
]
BANK = "fakeram_256x128"
BITMAP = "fakeram_256x64"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.rows = [
            (float(x) / self.units, float(y) / self.units, int(count) * float(step) / self.units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)
        ]
        self.components = []
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", section.group(1), re.M
        ):
            self.components.append((name.replace("\\", ""), master, float(x) / self.units, float(y) / self.units, orient))
        self.pins = []
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
        for block in re.split(r"\n\s*-\s+", section.group(1)):
            name = block.split()[0] if block.split() else ""
            if "USE SIGNAL" not in block:
                continue
            layer = re.search(r"LAYER (\S+)", block)
            place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
            if layer and place:
                self.pins.append((name, layer.group(1), float(place.group(1)) / self.units, float(place.group(2)) / self.units))
            else:
                self.pins.append((name, None, None, None))


def netlist_instances(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    instances = []
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances.append((master, name, pins))
    return instances


def check_settings(settings):
    misses = []
    if float(settings.get("CORE_UTILIZATION", "nan")) != TARGET_UTILIZATION:
        misses.append(f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, the target is {TARGET_UTILIZATION:g}")
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != ROUTING_LAYERS:
        misses.append(f"signal routing is {layers[0]} to {layers[1]}, the target is {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    if int(settings.get("SCAN_CHAINS", 0)) != SCAN_CHAINS:
        misses.append(f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}, the target is {SCAN_CHAINS}")
    pin_layers = set(settings.get("PIN_LAYERS_HORIZONTAL", "").split() + settings.get("PIN_LAYERS_VERTICAL", "").split())
    if not pin_layers or not pin_layers <= PIN_LAYERS:
        misses.append(f"pin layers {sorted(pin_layers)} are not within M4 to M6")
    return misses


def check_utilization(design, lefs, netlist):
    if not lefs or not netlist:
        return ["cannot run: the starting utilization needs --lef and --netlist (the synthesized netlist)"]
    sizes = read_lef_sizes(lefs)
    area = 0.0
    for master, name, _ in netlist_instances(netlist):
        if master not in sizes:
            return [f"no LEF size for {master}"]
        area += sizes[master][0] * sizes[master][1]
    row_height = 0.270
    x0 = min(x for x, _, _ in design.rows)
    y0 = min(y for _, y, _ in design.rows)
    x1 = max(x + length for x, _, length in design.rows)
    y1 = max(y for _, y, _ in design.rows) + row_height
    core = (x1 - x0) * (y1 - y0)
    utilization = 100.0 * area / core
    print(f"starting utilization {utilization:.2f}% ({area:.1f} um2 of cells and macros over a core of {core:.1f} um2)")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        return [f"starting utilization {utilization:.2f}%, the target is {TARGET_UTILIZATION:g}%"]
    return []


def check_macros(design, settings, lefs):
    misses = []
    sizes = read_lef_sizes(lefs) if lefs else {BANK: (16.72, 84.0), BITMAP: (16.72, 42.0)}
    banks = sorted((c for c in design.components if c[1] == BANK), key=lambda c: c[2])
    bitmaps = [c for c in design.components if c[1] == BITMAP]
    if len(banks) != 4 or len(bitmaps) != 1:
        return [f"found {len(banks)} value banks and {len(bitmaps)} bitmap memories, planned are 4 and 1"]
    orients = [bank[4] for bank in banks]
    if orients != BANK_ORDER:
        misses.append(f"bank orientations west to east are {' '.join(orients)}, planned are {' '.join(BANK_ORDER)} (mirrored pairs)")
    width = sizes[BANK][0]
    channel = float(settings.get("BANK_CHANNEL", 10.0))
    for west, east in (banks[0:2], banks[2:4]):
        gap = east[2] - (west[2] + width)
        if abs(gap - channel) > 0.5:
            misses.append(f"channel between {west[0]} and {east[0]} is {gap:.2f} um, planned {channel:g} um")
    halo = float(settings.get("MACRO_HALO", 2.0))
    for name, master, x, y, _ in banks + bitmaps:
        w, h = sizes[master]
        if x < design.die[0] or y < design.die[1] or x + w > design.die[2] or y + h > design.die[3]:
            misses.append(f"{name} lies outside the die")
        for row_x, row_y, length in design.rows:
            if row_x < x + w + halo and row_x + length > x - halo and row_y < y + h + halo and row_y + 0.27 > y - halo:
                misses.append(f"a row at ({row_x:.3f}, {row_y:.3f}) enters the {halo:g} um keep-out of {name}")
                break
    return misses


def check_pins(design):
    misses = []
    x0, y0, x1, y1 = design.die
    for name, layer, x, y in design.pins:
        if layer is None:
            misses.append(f"pin {name} is not placed")
            continue
        if layer not in PIN_LAYERS:
            misses.append(f"pin {name} is on {layer}, not on M4 to M6")
        side = min((abs(y - y1), "north"), (abs(y - y0), "south"), (abs(x - x0), "west"), (abs(x - x1), "east"))[1]
        for planned, patterns in PIN_SIDES:
            if any(fnmatch(name, pattern) for pattern in patterns):
                if side != planned:
                    misses.append(f"pin {name} is on the {side} edge, planned {planned}")
                break
        else:
            misses.append(f"pin {name} belongs to no interface")
    return misses


def check_scan(netlist):
    if not netlist:
        return ["cannot run: the scan check needs --scan-netlist (the placed netlist)"]
    instances = netlist_instances(netlist)
    flops = {name: pins for master, name, pins in instances if master.startswith("SDFH")}
    plain = [name for master, name, _ in instances if master.startswith("DFF")]
    misses = [f"{len(plain)} flops have no scan twin, such as {plain[0]}"] if plain else []
    by_input = {}
    for name, pins in flops.items():
        by_input.setdefault(pins.get("SI"), []).append(name)
    seen = set()
    chains = 0
    for index in range(SCAN_CHAINS + 4):
        net = f"scan_in[{index}]"
        candidates = by_input.get(net) or by_input.get(f"\\{net} ")
        if not candidates:
            continue
        chains += 1
        length = 0
        while candidates and len(candidates) == 1 and candidates[0] not in seen:
            flop = candidates[0]
            seen.add(flop)
            length += 1
            candidates = by_input.get(flops[flop].get("QN"))
        print(f"scan chain {index}: {length} flops")
    if chains != SCAN_CHAINS:
        misses.append(f"{chains} scan chains start at scan_in, the target is {SCAN_CHAINS}")
    # spare flops for metal-only changes stay off the chains, every other flop is on one
    spares = {name for name in flops if name.startswith("spare_")}
    if spares & seen:
        misses.append(f"{len(spares & seen)} spare flops are on a chain, such as {sorted(spares & seen)[0]}")
    unchained = set(flops) - seen - spares
    if unchained:
        misses.append(f"{len(unchained)} of {len(flops) - len(spares)} scan flops are on no chain, "
                      f"such as {sorted(unchained)[0]}")
    print(f"{len(spares)} spare flops off the chains")
    return misses


CHECKS = ("settings", "utilization", "macros", "pins", "scan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="*", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--netlist", help="synthesized netlist, for the starting utilization")
    parser.add_argument("--scan-netlist", help="placed netlist, for the scan chains")
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma-separated subset of " + ", ".join(CHECKS))
    args = parser.parse_args()

    settings = read_config(args.config)
    design = Def(args.def_file)
    runs = {
        "settings": lambda: check_settings(settings),
        "utilization": lambda: check_utilization(design, args.lef, args.netlist),
        "macros": lambda: check_macros(design, settings, args.lef),
        "pins": lambda: check_pins(design),
        "scan": lambda: check_scan(args.scan_netlist),
    }
    failed = 0
    for check in args.checks.split(","):
        misses = runs[check]()
        print(f"{check:12s} {'FAIL' if misses else 'pass'}")
        for miss in misses[:20]:
            print(f"    {miss}")
        failed += bool(misses)
    print(f"{len(args.checks.split(',')) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
