#!/usr/bin/env python3
import argparse
import csv
import math
import pathlib
import re
import sys

PLACED = ("PLACED", "FIXED", "COVER")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


class MeasureError(Exception):
    pass


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        kind = name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    macros[name] = {"class": "", "size": None}
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = name = None
            elif kind == "MACRO" and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4 and name:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    macros[name]["size"] = size
                else:
                    sites[name] = size
    return macros, sites


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise MeasureError(f"{path}: no distance units")
    scale = float(units.group(1))
    rows = [(match.group(1), float(match.group(2)) / scale, float(match.group(3)) / scale,
             int(match.group(4)), int(match.group(5)), float(match.group(6)) / scale, float(match.group(7)) / scale)
            for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                     r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise MeasureError(f"{path}: no components")
    components = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placement = None
        for index, word in enumerate(words):
            if word in PLACED and words[index + 1] == "(":
                placement = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
        components.append((words[1], words[2], placement))
    return rows, components


def core_area(rows, sites, path):
    if not rows:
        raise MeasureError(f"{path}: no rows")
    left = right = bottom = top = None
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise MeasureError(f"{path}: site {site} is in no LEF")
        width, height = sites[site]
        row_right = x + (across - 1) * step_x + width
        row_top = y + (up - 1) * step_y + height
        left = x if left is None else min(left, x)
        bottom = y if bottom is None else min(bottom, y)
        right = row_right if right is None else max(right, row_right)
        top = row_top if top is None else max(top, row_top)
    return (right - left) * (top - bottom)


def master_area(macros, master, where):
    if master not in macros or not macros[master]["size"]:
        raise MeasureError(f"{where}: cell {master} is in no LEF")
    width, height = macros[master]["size"]
    return width * height


def netlist_area(path, macros):
    area = 0.0
    cells = 0
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", line)
        if not match or match.group(1) in VERILOG_WORDS:
            continue
        area += master_area(macros, match.group(1), path)
        cells += 1
    if not cells:
        raise MeasureError(f"{path}: no cell instances")
    return area


def placed_area(components, macros, path):
    area = 0.0
    for name, master, placement in components:
        if placement is None:
            continue
        # fill and decap cells are spacers and take no share
        if master in macros and macros[master]["class"].startswith("CORE SPACER"):
            continue
        area += master_area(macros, master, path)
    return area


def logged_utilization(path):
    found = re.findall(r"\butilization\s+([0-9.]+)%", pathlib.Path(path).read_text())
    if not found:
        raise MeasureError(f"{path}: no starting utilization")
    return float(found[-1])


def outline(macros, master, placement):
    width, height = macros[master]["size"]
    x, y, orientation = placement
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def channels(components, macros, block, path):
    boxes = [outline(macros, master, placement) for name, master, placement in components
             if master == block and placement]
    if len(boxes) < 2:
        raise MeasureError(f"{path}: fewer than two placed {block} instances")
    across = []
    up = []
    for first in boxes:
        # gap to the nearest block to the east that shares rows, and to the north that shares columns
        east = [second[0] - first[2] for second in boxes
                if second[0] >= first[2] and min(first[3], second[3]) > max(first[1], second[1])]
        north = [second[1] - first[3] for second in boxes
                 if second[1] >= first[3] and min(first[2], second[2]) > max(first[0], second[0])]
        if east:
            across.append(min(east))
        if north:
            up.append(min(north))
    if not across or not up:
        raise MeasureError(f"{path}: the {block} instances leave no channel both across and up")
    return max(across), max(up)


# spare groups for metal-only changes: counts, share of the placed cells, and the farthest placed cell
# from the nearest group centre; no spare may stand inside a block
def spares(components, macros, path):
    groups = {}
    cells = []
    blocks = []
    for name, master, placement in components:
        if placement is None or master not in macros:
            continue
        kind = macros[master]["class"]
        if kind.startswith("BLOCK"):
            blocks.append(outline(macros, master, placement))
            continue
        if not kind.startswith("CORE") or kind.startswith(("CORE SPACER", "CORE WELLTAP")):
            continue
        group = re.match(r"spare_(\d+)_(\d+)_", name)
        if group:
            groups.setdefault(group.groups(), []).append(placement[:2])
        else:
            cells.append(placement[:2])
    if not groups:
        raise MeasureError(f"{path}: no spare cells")
    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in groups.values()]
    reach = max(min(math.hypot(x - cx, y - cy) for cx, cy in centres) for x, y in cells)
    inside = sum(1 for points in groups.values() for x, y in points
                 if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in blocks))
    count = sum(len(points) for points in groups.values())
    return len(cells), len(groups), count, 100.0 * count / len(cells), reach, inside


def main():
    parser = argparse.ArgumentParser(description="Utilization and channel widths of a level from its DEF and LEF.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--synth-netlist", required=True, help="netlist that the floorplan read")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--block", help="hardened block whose channels are measured")
    parser.add_argument("--channel-limit", type=float, default=12.0, help="widest channel allowed, in um")
    parser.add_argument("--spare-reach", type=float, required=True,
                        help="farthest a placed cell may stand from a spare group, in um")
    parser.add_argument("--csv", required=True, type=pathlib.Path)
    args = parser.parse_args()

    figures = []
    faults = []
    try:
        macros, sites = read_lefs(args.lef)

        # starting utilization: the synthesized netlist over the floorplan's core
        rows, _ = read_def(args.floorplan_def)
        start_core = core_area(rows, sites, args.floorplan_def)
        figures.append(("utilization_start_pct", 100.0 * netlist_area(args.synth_netlist, macros) / start_core))
        figures.append(("utilization_floorplan_log_pct", logged_utilization(args.floorplan_log)))

        # final utilization: every placed cell but fill and decap, macros included
        rows, components = read_def(args.final_def)
        final_core = core_area(rows, sites, args.final_def)
        figures.append(("core_area_um2", final_core))
        figures.append(("utilization_final_pct", 100.0 * placed_area(components, macros, args.final_def) / final_core))

        placed, groups, count, share, reach, inside = spares(components, macros, args.final_def)
        figures.append(("placed_cells", placed))
        figures.append(("spare_groups", groups))
        figures.append(("spare_cells", count))
        figures.append(("spare_share_pct", share))
        figures.append(("spare_reach_um", reach))
        if reach > args.spare_reach:
            faults.append(f"a placed cell stands {reach:.1f} um from the nearest spare group, over {args.spare_reach:g} um")
        if inside:
            faults.append(f"{inside} spare cells stand inside a block")

        # cells of hold repair, which names them hold<number>
        figures.append(("hold_cells", sum(1 for name, _, _ in components if re.fullmatch(r"hold\d+", name))))

        if args.block:
            across, up = channels(components, macros, args.block, args.final_def)
            figures.append(("channel_across_um", across))
            figures.append(("channel_up_um", up))
            for name, width in (("across", across), ("up", up)):
                if width > args.channel_limit:
                    faults.append(f"channel {name} {width:.3f} um is over {args.channel_limit:g} um")
    except (OSError, MeasureError, ValueError, KeyError, IndexError) as error:
        faults.append(f"cannot measure: {error}")

    args.csv.parent.mkdir(parents=True, exist_ok=True)
    with args.csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        for name, value in figures:
            text = f"{value:.3f}" if name.endswith("_um") else f"{value:.2f}" if name.endswith("_pct") else \
                str(value) if isinstance(value, int) else f"{value:.1f}"
            writer.writerow((args.level, name, text))
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
