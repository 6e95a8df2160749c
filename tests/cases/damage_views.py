#!/usr/bin/env python3
"""Writes a damaged copy of one hand-off view for the check of the views to fail on."""

import argparse
import os
import re


def signal_pin(text):
    """Name, start and end of the first signal pin of a LEF macro."""
    for match in re.finditer(r"(?m)^\s*PIN (\S+)\s*$", text):
        end = re.compile(r"(?m)^\s*END " + re.escape(match.group(1)) + r"\s*$").search(text, match.end())
        if "USE SIGNAL" in text[match.end():end.start()]:
            return match.group(1), match.end(), end.start()
    raise SystemExit("no signal pin")


def lef_pin_moved(arguments, text):
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    name, start, end = signal_pin(text)
    shape = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, start, end)
    x1, y1, x2, y2 = (float(value) for value in shape.groups())
    # along its edge, so that it still looks like a pin
    on_side = min(x1, x2) <= 0 or max(x1, x2) >= width
    dx, dy = (0, arguments.distance) if on_side else (arguments.distance, 0)
    moved = f"RECT  {x1 + dx:g} {y1 + dy:g} {x2 + dx:g} {y2 + dy:g} ;"
    print(f"pin {name}: {shape.group(0)} moved to {moved}")
    return text[:shape.start()] + moved + text[shape.end():]


def lef_pin_layer(arguments, text):
    name, start, end = signal_pin(text)
    layer = re.compile(r"LAYER (\S+) ;").search(text, start, end)
    used = set(re.findall(r"LAYER (\S+) ;", text[start:end]))
    other = next(candidate for candidate in (arguments.layer, "M3", "M2") if candidate not in used)
    print(f"pin {name}: shape on {layer.group(1)} put on {other}")
    return text[:layer.start()] + f"LAYER {other} ;" + text[layer.end():]


def group_end(text, start):
    """Index after the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("group without its closing brace")


def cell_groups(text, kind):
    """(name, start, end) of each group of one kind right inside the first cell."""
    cell = re.search(r"\bcell\s*\(", text)
    end = group_end(text, cell.start())
    index = text.index("{", cell.start()) + 1
    pattern = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    while True:
        match = pattern.search(text, index, end)
        if not match:
            return
        close = group_end(text, match.start())
        if match.group(1) == kind:
            yield match.group(2), match.start(), close
        index = close


def liberty_pin_direction(arguments, text):
    for name, start, end in cell_groups(text, "pin"):
        direction = re.compile(r"direction : input;").search(text, start, end)
        if direction and not re.search(r"clock : true;", text[start:end]):
            print(f"pin {name} turned from an input into an output")
            return text[:direction.start()] + "direction : output;" + text[direction.end():]
    raise SystemExit("no input pin outside a bus")


def liberty_pin_missing(arguments, text):
    for name, start, end in cell_groups(text, "pin"):
        if not re.search(r"clock : true;", text[start:end]):
            print(f"pin {name} left out")
            return text[:start] + text[end:]
    raise SystemExit("no pin outside a bus")


def model_arc(arguments, text):
    pin = re.search(r"pin\s*\(\s*\"?" + re.escape(arguments.pin) + r"\"?\s*\)\s*\{", text)
    if not pin:
        raise SystemExit(f"no pin {arguments.pin}")
    end = group_end(text, pin.start())
    body = text[pin.start():end]

    def shifted(table):
        values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + arguments.shift:g}",
                        table.group(2))
        return table.group(1) + values

    changed, count = re.subn(r"((?:cell_rise|cell_fall)\s*\(\w+\)\s*\{\s*values\s*\()([^)]*)", shifted, body)
    if not count:
        raise SystemExit(f"pin {arguments.pin} has no delay arc")
    print(f"{count} delay tables of pin {arguments.pin} made {arguments.shift:g} later")
    return text[:pin.start()] + changed + text[end:]


def supply_rail(arguments, text):
    old = f".{arguments.supply_pin}({arguments.rail})"
    at = text.find(old)
    if at < 0:
        raise SystemExit(f"no pin {old}")
    start = text.rfind(";", 0, at) + 1
    instance = text[start:at].split("(")[0].split()
    print(f"{instance[1]} ({instance[0]}): {old} moved to {arguments.other_rail}")
    return text[:at] + f".{arguments.supply_pin}({arguments.other_rail})" + text[at + len(old):]


def sdc_source(arguments, text):
    print(f"the constraints source {arguments.sourced} again")
    return f"source {arguments.sourced}\n" + text


def spef_net_removed(arguments, text):
    names = dict(re.findall(r"(?m)^(\*\d+) (\S+)$", text.split("*PORTS", 1)[0].split("*D_NET", 1)[0]))
    for net in re.finditer(r"(?ms)^\*D_NET (\S+) .*?^\*END\s*$", text):
        # a net between cells with a load, so that nothing but its parasitics is missing
        connections = net.group(0).split("*CAP", 1)[0]
        if "\n*P " not in connections and re.search(r"(?m)^\*I \S+ I\b", connections):
            print(f"net {names.get(net.group(1), net.group(1))} left out")
            return text[:net.start()] + text[net.end():].lstrip("\n")
    raise SystemExit("no net with a load")


def spef_other(arguments, text):
    print(f"replaced by {arguments.other}")
    with open(arguments.other) as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("damage", choices=["lef-pin-moved", "lef-pin-layer", "liberty-pin-direction",
                                           "liberty-pin-missing", "model-arc", "supply-rail", "sdc-source",
                                           "spef-net-removed", "spef-other"])
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--distance", type=float, default=1.0, help="um that a pin moves")
    parser.add_argument("--layer", default="M3", help="layer that a pin shape moves to")
    parser.add_argument("--pin", default="prod_ready", help="output whose delay arcs change")
    parser.add_argument("--shift", type=float, default=500, help="ps added to every delay of that pin")
    parser.add_argument("--supply-pin", default="VDD")
    parser.add_argument("--rail", default="VDD")
    parser.add_argument("--other-rail", default="VDD_LANE")
    parser.add_argument("--sourced", default="/opt/signoff/sdc.tcl")
    parser.add_argument("--other", help="another layout's SPEF")
    arguments = parser.parse_args()
    with open(arguments.input) as handle:
        text = handle.read()
    damage = {"lef-pin-moved": lef_pin_moved, "lef-pin-layer": lef_pin_layer,
              "liberty-pin-direction": liberty_pin_direction, "liberty-pin-missing": liberty_pin_missing,
              "model-arc": model_arc, "supply-rail": supply_rail, "sdc-source": sdc_source,
              "spef-net-removed": spef_net_removed, "spef-other": spef_other}
    text = damage[arguments.damage](arguments, text)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
