#!/usr/bin/env python3
"""Checks the hand-off views against the final layouts."""

import argparse
import csv
import gzip
import math
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

# port groups of each level, by interface
PORT_GROUPS = {
    "asq_top": [
        ("producer", r"prod_"),
        ("consumer requests", r"cons_req_"),
        ("consumer rows", r"cons_"),
        ("AXI", r"axi_"),
        ("neighbor bus in", r"nbr_in_"),
        ("neighbor bus out", r"nbr_out_"),
        ("ring", r"ring_(in|out)_|ring_node_id"),
        ("scan", r"scan_(in|out)\b"),
    ],
    "asq_lane": [
        ("reset", r"rst$"),
        ("write rows", r"wr_"),
        ("read commands and rows", r"rd_"),
        ("spill and fill", r"xfer_|sp_|fl_"),
        ("scan", r"scan_(in|out)\b"),
    ],
}

UNTIMED = 1e20


class Failures:
    def __init__(self, title):
        self.title = title
        self.lines = []

    def add(self, text):
        self.lines.append(text)
        print(f"{self.title}: {text}")

    def verdict(self, report=None, summary=""):
        verdict = f"{self.title}: {'FAIL' if self.lines else 'PASS'}" + (f" ({summary})" if summary else "")
        print(verdict)
        if report:
            with open(report, "a") as handle:
                handle.write(verdict + "\n")
        return 1 if self.lines else 0


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Liberty groups and attributes, enough for pins, buses and the library's bus types

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


LIBERTY_TOKEN = re.compile(
    r"/\*.*?\*/"
    r"|(?P<group>\w+)\s*\((?P<group_name>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<attribute>\w+)\s*:\s*(?P<value>\"[^\"]*\"|[^;{}]*?)\s*;"
    r"|(?P<complex>\w+)\s*\((?P<arguments>[^)]*)\)\s*;",
    re.S)


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) > 1 and text[0] == text[-1] == '"' else text


def read_liberty(path):
    root = Group("file", path)
    stack = [root]
    for token in LIBERTY_TOKEN.finditer(read_text(path)):
        if token.group("group"):
            group = Group(token.group("group"), unquote(token.group("group_name")))
            stack[-1].children.append(group)
            stack.append(group)
        elif token.group("close"):
            if len(stack) == 1:
                raise SystemExit(f"{path}: a closing brace without its group")
            stack.pop()
        elif token.group("attribute"):
            stack[-1].attributes[token.group("attribute")] = unquote(token.group("value"))
    libraries = root.find("library")
    if len(stack) != 1 or len(libraries) != 1:
        raise SystemExit(f"{path}: not one whole library group")
    return libraries[0]


def liberty_cell(path, name):
    library = read_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.name == name]
    if len(cells) != 1:
        raise SystemExit(f"{path}: no cell {name}")
    types = {group.name: group.attributes for group in library.find("type")}
    return library, cells[0], types


def liberty_ports(path, name):
    """{bit: direction}, {bus: (type name, bits)} and {supply pin: pg_type} of one cell."""
    _, cell, types = liberty_cell(path, name)
    pins, buses, supplies = {}, {}, {}
    for group in cell.children:
        if group.kind == "pin":
            pins[group.name] = group.attributes.get("direction", "")
        elif group.kind == "pg_pin":
            supplies[group.name] = group.attributes.get("pg_type", "")
        elif group.kind == "bus":
            bus_type = group.attributes.get("bus_type", "")
            members = []
            for member in group.find("pin"):
                members.append(member.name)
                pins[member.name] = member.attributes.get("direction", group.attributes.get("direction", ""))
            buses[group.name] = (bus_type, members, types.get(bus_type))
    return pins, buses, supplies


# LEF macros and DEF pins, with shapes in database units

def lef_tokens(path):
    text = re.sub(r"#[^\n]*", " ", read_text(path))
    return text.replace(";", " ; ").split()


def read_lef_macros(paths, units=1000):
    macros = {}
    for path in paths:
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            if tokens[index] == "PROPERTYDEFINITIONS":
                index = tokens.index("PROPERTYDEFINITIONS", index + 1) + 1
                continue
            if tokens[index] != "MACRO":
                index += 1
                continue
            name = tokens[index + 1]
            macro = {"size": None, "pins": {}}
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                word = tokens[index]
                if word == "SIZE":
                    macro["size"] = (round(float(tokens[index + 1]) * units), round(float(tokens[index + 3]) * units))
                    index += 4
                elif word == "PIN":
                    index = lef_pin(tokens, index + 1, macro["pins"], units)
                elif word == "OBS":
                    while tokens[index] != "END":
                        index += 1
                    index += 1
                else:
                    index += 1
            macros[name] = macro
            index += 2
    return macros


def lef_pin(tokens, index, pins, units):
    name = tokens[index]
    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
    index += 1
    layer = None
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        word = tokens[index]
        if word in ("DIRECTION", "USE"):
            pin[word.lower()] = tokens[index + 1]
            index += 2
        elif word == "LAYER":
            layer = tokens[index + 1]
            index += 2
        elif word == "RECT":
            index += 1
            if tokens[index] == "MASK":
                index += 2
            corners = [round(float(value) * units) for value in tokens[index:index + 4]]
            pin["shapes"].append((layer, *rectangle(*corners)))
            index += 4
        else:
            index += 1
    pins[name] = pin
    return index + 2


def rectangle(x1, y1, x2, y2):
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Die area and pins of a DEF; only the header and the PINS section are read."""
    units, die, lines = 1000, None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = rectangle(*numbers[:4])
            elif line.startswith("PINS"):
                break
        for line in handle:
            if line.startswith("END PINS"):
                break
            lines.append(line)
    pins = {}
    for statement in " ".join(lines).split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens or tokens[0] != "-":
            continue
        pin = {"direction": "", "use": "SIGNAL", "shapes": []}
        waiting = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = tokens[index + 1]
                index += 2
            elif word == "NET":
                index += 2
            elif word == "LAYER":
                layer = tokens[index + 1]
                index += 2
                if tokens[index] == "MASK":
                    index += 2
                waiting.append((layer, [int(value) for value in tokens[index:index + 4]]))
                index += 4
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 3]
                turn = ORIENTATIONS[orientation]
                for layer, (x1, y1, x2, y2) in waiting:
                    (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                    pin["shapes"].append((layer, *rectangle(ax + x, ay + y, bx + x, by + y)))
                waiting = []
                index += 4
            else:
                index += 1
        if waiting:
            raise SystemExit(f"{path}: pin {tokens[1]} has shapes without a placement")
        pins[tokens[1]] = pin
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return units, die, pins


def show(shape, units):
    layer, *corners = shape
    return f"{layer} ({' '.join(f'{value / units:g}' for value in corners)})"


# the pins of the abstract and of every Liberty view against the final DEF

def check_pins(arguments):
    failures = Failures(f"view check pins {arguments.level}")
    units, die, layout = read_def_pins(arguments.layout)

    macros = read_lef_macros([arguments.lef], units)
    if arguments.level not in macros:
        failures.add(f"{arguments.lef} has no macro {arguments.level}")
        return failures.verdict(arguments.report)
    macro = macros[arguments.level]
    size = (die[2] - die[0], die[3] - die[1])
    if macro["size"] != size:
        failures.add(f"{arguments.lef}: size {macro['size']} where the DEF's die is {size} database units")
    abstract = macro["pins"]
    for name in sorted(set(layout) - set(abstract)):
        failures.add(f"{arguments.lef}: pin {name} of the DEF is missing")
    for name in sorted(set(abstract) - set(layout)):
        failures.add(f"{arguments.lef}: pin {name} is not in the DEF")
    shapes = 0
    for name in sorted(set(layout) & set(abstract)):
        drawn, written = layout[name], abstract[name]
        for key in ("direction", "use"):
            if drawn[key] != written[key]:
                failures.add(f"{arguments.lef}: pin {name} has {key} {written[key]} where the DEF has {drawn[key]}")
        # shapes are placed relative to the die's lower left corner in the abstract
        expected = sorted((layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                          for layer, x1, y1, x2, y2 in drawn["shapes"])
        found = sorted(written["shapes"])
        shapes += len(expected)
        if expected != found:
            extra = [shape for shape in found if shape not in expected]
            missing = [shape for shape in expected if shape not in found]
            layers = {shape[0] for shape in expected}
            for shape in extra:
                kind = "on the wrong layer" if shape[0] not in layers else "moved"
                failures.add(f"{arguments.lef}: pin {name} has {show(shape, units)}, {kind}")
            for shape in missing:
                failures.add(f"{arguments.lef}: pin {name} lacks the DEF's {show(shape, units)}")
    print(f"{arguments.lef}: {len(abstract)} pins and {len(layout)} in the DEF, {shapes} shapes compared")

    signals = {name: pin["direction"].lower() for name, pin in layout.items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin["use"] for name, pin in layout.items() if pin["use"] in ("POWER", "GROUND")}
    bits = {}
    for name in signals:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), set()).add(name)
    seen = None
    for path in arguments.liberty:
        pins, buses, pg_pins = liberty_ports(path, arguments.level)
        for name in sorted(set(signals) - set(pins)):
            failures.add(f"{path}: pin {name} of the DEF is missing")
        for name in sorted(set(pins) - set(signals)):
            failures.add(f"{path}: pin {name} is not a signal pin of the DEF")
        for name in sorted(set(signals) & set(pins)):
            if pins[name] != signals[name]:
                failures.add(f"{path}: pin {name} is {pins[name] or 'without a direction'} where the DEF has "
                             f"{signals[name]}")
        for name, (bus_type, members, definition) in sorted(buses.items()):
            if definition is None:
                failures.add(f"{path}: bus {name} has no type {bus_type}")
                continue
            low, high = sorted((int(definition.get("bit_from", -1)), int(definition.get("bit_to", -1))))
            width = int(definition.get("bit_width", -1))
            expanded = {f"{name}[{index}]" for index in range(low, high + 1)}
            if width != high - low + 1 or set(members) != expanded or len(members) != width:
                failures.add(f"{path}: bus {name} holds {len(members)} pins where its type {bus_type} gives "
                             f"{width} from {definition.get('bit_from')} to {definition.get('bit_to')}")
            if set(members) != bits.get(name, set()):
                failures.add(f"{path}: bus {name} holds {len(members)} pins where the DEF has "
                             f"{len(bits.get(name, ()))} bits")
        for name in sorted(set(bits) - set(buses)):
            failures.add(f"{path}: the DEF's bits of {name} are not one bus")
        kinds = {"POWER": "primary_power", "GROUND": "primary_ground"}
        expected = {name: kinds[use] for name, use in supplies.items()}
        if pg_pins != expected:
            failures.add(f"{path}: supply pins {sorted(pg_pins.items())} where the DEF has {sorted(expected.items())}")
        members = sorted((name, tuple(sorted(bits))) for name, (_, bits, _) in buses.items())
        shape = (sorted(pins.items()), members)
        if seen is not None and shape != seen[1]:
            failures.add(f"{path}: pins or buses differ from those of {seen[0]}")
        seen = seen or (path, shape)
        single = len(pins) - sum(len(bits) for _, bits in members)
        print(f"{path}: {len(pins)} pins in {len(buses)} buses and {single} single pins, {len(pg_pins)} supply pins")
    return failures.verdict(arguments.report, f"{len(signals)} signal and {len(supplies)} supply pins")


# resolved constraints of every mode and corner

def sdc_commands(path):
    text = read_text(path).replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def read_references(path):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            table[(row["mode"], row["corner"], row["clock"])] = row
    return table


DELAY = re.compile(r"^set_(input|output)_delay\b.*?-clock \[get_clocks \{([^}]+)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")
ALLOWED = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
           "set_clock_latency", "set_clock_groups", "set_clock_transition", "set_input_delay", "set_output_delay",
           "set_driving_cell", "set_load", "set_input_transition", "set_case_analysis", "set_false_path",
           "set_max_delay", "set_min_delay", "set_multicycle_path", "set_timing_derate", "set_disable_timing",
           "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units", "set_clock_sense",
           "set_sense", "set_logic_zero", "set_logic_one", "set_max_time_borrow", "set_min_pulse_width",
           "set_clock_gating_check", "set_ideal_network"}


def check_sdc(arguments):
    failures = Failures(f"view check constraints {arguments.level}")
    table = read_references(arguments.reference)
    checked = 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = Path(arguments.views) / f"{arguments.level}_{mode}_{corner}.sdc"
            if not path.is_file():
                failures.add(f"{path} is missing")
                continue
            checked += 1
            picked = {}
            for command in sdc_commands(path):
                word = command.split()[0]
                if word not in ALLOWED:
                    failures.add(f"{path.name}: '{command[:80]}' is no plain constraint")
                    continue
                outside = re.sub(r"\{[^}]*\}", "", command)
                if "$" in outside or re.search(r"\[\s*(expr|source|set|info|file|dict|lindex)\b", outside):
                    failures.add(f"{path.name}: '{command[:80]}' holds a Tcl variable or command")
                delay = DELAY.match(command)
                if delay:
                    reference = REFERENCE.search(command)
                    if not reference:
                        failures.add(f"{path.name}: '{command[:80]}' names no reference pin")
                        continue
                    picked.setdefault(delay.group(2), set()).add(reference.group(1))
            for clock, pins in sorted(picked.items()):
                row = table.get((mode, corner, clock))
                if len(pins) != 1:
                    failures.add(f"{path.name}: {clock} counts from {len(pins)} reference pins")
                elif row is None:
                    failures.add(f"{path.name}: {clock} is not in {arguments.reference}")
                elif row["reference_pin"] not in pins:
                    failures.add(f"{path.name}: {clock} counts from {sorted(pins)[0]} where the table has "
                                 f"{row['reference_pin']}")
                else:
                    print(f"{arguments.level} {mode} {corner} {clock}: reference {row['reference_pin']}, "
                          f"{row['midway_ps']} ps")
            if not picked:
                failures.add(f"{path.name}: no port delay")
    return failures.verdict(arguments.report, f"{checked} files")


# the model in a wrapper, timed from the resolved constraints

def write_wrapper(arguments):
    pins, buses, _ = liberty_ports(arguments.liberty, arguments.level)
    in_bus = {member for _, members, _ in buses.values() for member in members}
    ports = []
    for name, (_, members, definition) in sorted(buses.items()):
        directions = {pins[member] for member in members}
        if len(directions) != 1:
            raise SystemExit(f"{arguments.liberty}: bus {name} mixes directions {sorted(directions)}")
        ports.append((name, directions.pop(), f"[{definition['bit_from']}:{definition['bit_to']}] "))
    ports += [(name, pins[name], "") for name in sorted(set(pins) - in_bus)]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = [f"module {arguments.level}_wrapper ({', '.join(name for name, _, _ in ports)});"]
    lines += [f"  {direction} {width}{name};" for name, direction, width in ports]
    lines.append(f"  {arguments.level} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines += ["  );", "endmodule"]
    (out / "wrapper.v").write_text("\n".join(lines) + "\n")

    # The budgets count from the reference register's clock, while the model's arcs start at the clock pin
    # and hold the tree. The netlist's timer counts a budget from the reference's late arrival in setup checks
    # and from its early arrival in hold checks, on inputs and outputs alike. A virtual clock with the late
    # arrival as its source latency gives the budgets for setup, a second file sets the early one for hold,
    # and the real clock enters the pin with none.
    table = read_references(arguments.reference)
    kept = []
    clocks = {}
    for command in sdc_commands(arguments.sdc):
        word = command.split()[0]
        if word == "create_clock":
            name = re.search(r"-name (\S+)", command).group(1)
            clocks[name] = re.sub(r"\s*\[get_ports[^\]]*\]\s*$", "", command)
            kept.append(command)
        elif word in ("set_clock_uncertainty", "set_propagated_clock", "set_driving_cell", "set_load"):
            kept.append(command)
        elif word == "set_timing_derate" and "[get_" not in command:
            kept.append(command)
    references = {}
    for (mode, corner, clock), row in table.items():
        if mode == arguments.mode and corner == arguments.corner:
            references[clock] = row
    virtual = {}
    hold_latency = []
    for clock, row in sorted(references.items()):
        if clock not in clocks:
            raise SystemExit(f"{arguments.reference}: {clock} is not a clock of {arguments.sdc}")
        name = f"{clock}_reference"
        virtual[clock] = name
        kept.append(clocks[clock].replace(f"-name {clock}", f"-name {name}"))
        kept.append(f"set_clock_latency -source {row['late_ps']} [get_clocks {{{name}}}]")
        hold_latency.append(f"set_clock_latency -source {row['early_ps']} [get_clocks {{{name}}}]")
        for command in sdc_commands(arguments.sdc):
            uncertainty = re.fullmatch(r"(set_clock_uncertainty .*) " + re.escape(clock), command)
            if uncertainty:
                kept.append(f"{uncertainty.group(1)} {name}")
    delays = 0
    for command in sdc_commands(arguments.sdc):
        delay = DELAY.match(command)
        if not delay:
            continue
        clock = delay.group(2)
        reference = REFERENCE.search(command)
        if clock not in virtual or not reference or reference.group(1) != references[clock]["reference_pin"]:
            raise SystemExit(f"{arguments.sdc}: '{command[:100]}' does not count from the table's reference of {clock}")
        command = REFERENCE.sub("", command).replace(f"[get_clocks {{{clock}}}]", f"[get_clocks {{{virtual[clock]}}}]")
        kept.append(re.sub(r"\s+", " ", command))
        delays += 1
    (out / "wrapper.sdc").write_text("\n".join(kept) + "\n")
    (out / "wrapper_hold.tcl").write_text("\n".join(hold_latency) + "\n")
    latencies = [f"{name} at {references[clock]['late_ps']} ps for setup and {references[clock]['early_ps']} for hold"
                 for clock, name in virtual.items()]
    print(f"{out}/wrapper.v: {len(ports)} ports; wrapper.sdc: {delays} port delays, {', '.join(latencies)}")


def exceptions(path):
    """{port: [reason]} for the ports that case analysis holds or an exception names."""
    found = {}
    for command in sdc_commands(path):
        word = command.split()[0]
        if word == "set_case_analysis":
            for port in re.findall(r"get_ports \{([^}]+)\}", command):
                found.setdefault(port, []).append(("both", f"held at {command.split()[1]} by case analysis"))
        elif word in ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"):
            side = "setup" if " -setup" in command else "hold" if " -hold" in command else "both"
            if word == "set_max_delay":
                side = "setup"
            elif word == "set_min_delay":
                side = "hold"
            parts = re.split(r"\s(-from|-to|-through|-rise_from|-fall_from|-rise_to|-fall_to)\s", command)
            for option, objects in zip(parts[1::2], parts[2::2]):
                for port in re.findall(r"get_ports \{([^}]+)\}", objects):
                    reason = f"{word}{' -' + side if word == 'set_false_path' and side != 'both' else ''} {option}"
                    found.setdefault(port, []).append((side, reason))
    return found


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            values = []
            for key in ("setup", "hold"):
                try:
                    value = float(row[key])
                except ValueError:
                    value = math.inf
                values.append(math.inf if abs(value) > UNTIMED else value)
            slacks[row["port"]] = (row["direction"], *values)
    return slacks


def group_of(level, port):
    for name, pattern in PORT_GROUPS[level]:
        if re.match(pattern, port):
            return name
    return port


def figure(value):
    return "untimed" if math.isinf(value) else f"{value:+.1f}"


def compare_timing(arguments):
    failures = Failures(f"view check timing {arguments.level}")
    if not len(arguments.corner) == len(arguments.sdc) == len(arguments.model) == len(arguments.netlist):
        raise SystemExit("give --sdc, --model and --netlist once for each --corner")
    rows, left_out, untimed = [], {}, set()
    compared, largest = 0, (0.0, "")
    for corner, sdc, model_path, netlist_path in zip(arguments.corner, arguments.sdc, arguments.model,
                                                     arguments.netlist):
        held = exceptions(sdc)
        clocks = {port for command in sdc_commands(sdc) if command.startswith("create_clock")
                  for port in re.findall(r"get_ports \{([^}]+)\}", command)}
        model, netlist = read_slacks(model_path), read_slacks(netlist_path)
        for port in sorted(set(model) - set(netlist)):
            failures.add(f"{corner}: port {port} is in the model's slacks and not in the netlist's")
        for port in sorted(set(netlist) - set(model)):
            failures.add(f"{corner}: port {port} is in the netlist's slacks and not in the model's")
        groups = {}
        for port in sorted(set(model) & set(netlist)):
            if model[port][0] != netlist[port][0]:
                failures.add(f"{corner}: port {port} is {model[port][0]} in the model and {netlist[port][0]} "
                             f"in the netlist")
                continue
            direction = "in" if netlist[port][0] == "input" else "out"
            if port in clocks:
                left_out.setdefault(port, "clock")
                continue
            for check, column in (("setup", 1), ("hold", 2)):
                reasons = [reason for side, reason in held.get(port, []) if side in (check, "both")]
                if reasons:
                    left_out.setdefault(f"{port} {check}", "; ".join(sorted(set(reasons))))
                    continue
                figures = (model[port][column], netlist[port][column])
                if all(math.isinf(value) for value in figures):
                    untimed.add(f"{port} {check}")
                    continue
                if any(math.isinf(value) for value in figures):
                    failures.add(f"{corner}: {port} {check} is timed in one session only (model, netlist: "
                                 f"{', '.join(figure(value) for value in figures)})")
                    continue

                difference = figures[0] - figures[1]
                compared += 1
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{port} {check} at {corner}")
                if abs(difference) > arguments.bound:
                    failures.add(f"{corner} {port} {direction} {check}: model {figure(figures[0])} ps against "
                                 f"netlist {figure(figures[1])} ps, {figure(difference)} outside "
                                 f"{-arguments.bound:+.1f} to {arguments.bound:+.1f} ps")
                key = (group_of(arguments.level, port), direction, check)
                entry = groups.setdefault(key, {"ports": 0, "model": math.inf, "netlist": math.inf,
                                                "difference": 0.0, "port": ""})
                entry["ports"] += 1
                entry["model"] = min(entry["model"], figures[0])
                entry["netlist"] = min(entry["netlist"], figures[1])
                if abs(difference) >= abs(entry["difference"]):
                    entry["difference"], entry["port"] = difference, port
        if not groups:
            failures.add(f"{corner}: no port is timed in both sessions")
        for (group, direction, check), entry in sorted(groups.items()):
            rows.append((corner, group, direction, check, str(entry["ports"]), figure(entry["model"]),
                         figure(entry["netlist"]), figure(entry["difference"]), entry["port"]))

    # groups for reading, every port for the verdict
    header = ("corner", "ports", "", "check", "compared", "worst, model", "worst, netlist", "largest difference",
              "at port")
    table = [header] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in table]
    grouped = {}
    for key, reason in left_out.items():
        grouped.setdefault(reason, []).append(key)
    for reason, keys in sorted(grouped.items()):
        lines.append(f"not compared, {reason}: {', '.join(compress(keys))}")
    if untimed:
        ports = {}
        for key in untimed:
            port, check = key.rsplit(" ", 1)
            ports.setdefault(port, set()).add(check)
        both = [port for port, checks in ports.items() if len(checks) == 2]
        lines.append(f"no timed path in any session: {', '.join(compress(sorted(both)))}"
                     + "".join(f", {port} {check}" for port, checks in sorted(ports.items()) if len(checks) == 1
                               for check in checks))
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "a") as handle:
            handle.write(f"port timing of {arguments.level} in ps, the model in its wrapper against the final netlist "
                         f"with sign-off's parasitics, worst slack of each group and the largest difference of "
                         f"any of its ports, bound {arguments.bound:g} ps on every port\n" + "\n".join(lines) + "\n")
    summary = f"{compared} port checks in {len(rows)} groups, bound {arguments.bound:g} ps"
    if compared:
        summary += f", largest difference {figure(largest[0])} ps ({largest[1]})"
    return failures.verdict(arguments.report, summary)


def compress(names):
    """prod_data[0] ... prod_data[63] as prod_data[0:63], in sorted order."""
    runs, order = {}, []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\](.*)", name)
        key = (match.group(1), match.group(3)) if match else (name, None)
        if key not in runs:
            order.append(key)
        runs.setdefault(key, []).append(int(match.group(2)) if match else None)
    text = []
    for base, tail in sorted(order):
        indices = runs[(base, tail)]
        if tail is None:
            text.append(base)
            continue
        indices.sort()
        spans, start = [], indices[0]
        for previous, index in zip(indices, indices[1:] + [None]):
            if index != previous + 1:
                spans.append(f"{start}" if start == previous else f"{start}:{previous}")
                start = index
        text.append(f"{base}[{','.join(spans)}]{tail}")
    return text


# supplies of every cell against the power intent

def read_upf(path):
    """Supply sets, the domains with their elements and primary supply set, and the supply ports."""
    text = read_text(path).replace("\\\n", " ")
    sets, domains, ports = {}, [], []
    for line in text.splitlines():
        words = line.split("#")[0].strip()
        if words.startswith("create_supply_port"):
            ports.append(words.split()[1])
        elif words.startswith("create_supply_set"):
            name = words.split()[1]
            sets[name] = dict(re.findall(r"-function \{(\w+) (\S+)\}", words))
        elif words.startswith("create_power_domain"):
            name = words.split()[1]
            elements = re.search(r"-elements \{([^}]*)\}", words)
            supply = re.search(r"-supply \{primary (\S+)\}", words)
            domains.append((name, elements.group(1).split() if elements else None, supply.group(1) if supply else None))
    return sets, domains, ports


def supply_pins(macros):
    found = {}
    for name, macro in macros.items():
        for pin, details in macro["pins"].items():
            if details["use"] in ("POWER", "GROUND"):
                found.setdefault(name, {})[pin] = details["use"].lower()
    return found


def instances(path, module_name):
    """(master, name, {pin: net}) of every instance in one module, with the pins as written."""
    text = gate_netlist.strip_comments(gate_netlist.read_text(path))
    match = re.search(r"\bmodule\s+" + re.escape(module_name) + r"\b(.*?)\bendmodule", text, flags=re.S)
    if not match:
        raise SystemExit(f"{path}: no module {module_name}")
    body = match.group(1)
    ports = set()
    for declaration in re.finditer(r"\b(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]*);", body):
        ports.update(gate_netlist.identifier(name) for name in declaration.group(3).split(","))
    found = []
    for statement in body.split(";"):
        statement = statement.strip()
        instance = re.fullmatch(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, flags=re.S)
        if not instance or instance.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: gate_netlist.identifier(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", instance.group(3))}
        found.append((instance.group(1), gate_netlist.identifier(instance.group(2)), pins))
    return ports, found


def check_supplies(arguments):
    failures = Failures(f"view check supplies {arguments.level}")
    macros = read_lef_macros(arguments.lef)
    supplies = supply_pins(macros)
    ports, cells = instances(arguments.netlist, arguments.level)

    # the expected power and ground of each instance, by its domain
    if arguments.upf:
        sets, domains, supply_ports = read_upf(arguments.upf)
        for port in supply_ports:
            if port not in ports:
                failures.add(f"{arguments.netlist}: supply port {port} of the power intent is not a port")
        scope, placed = None, {}
        for name, elements, supply in domains:
            if supply not in sets:
                failures.add(f"{arguments.upf}: domain {name} has no known supply set")
                continue
            if elements is None:
                scope = (name, sets[supply])
            for element in elements or []:
                placed[element] = (name, sets[supply])
        if scope is None:
            failures.add(f"{arguments.upf}: no domain takes the scope")
            return failures.verdict(arguments.report)
    else:
        own = supply_pins(read_lef_macros([arguments.abstract]))[arguments.level]
        power = sorted(pin for pin, use in own.items() if use == "power")
        ground = sorted(pin for pin, use in own.items() if use == "ground")
        if len(power) != 1 or len(ground) != 1:
            failures.add(f"{arguments.abstract}: supply pins {sorted(own)}, not one power and one ground pin")
            return failures.verdict(arguments.report)
        scope, placed = (arguments.level, {"power": power[0], "ground": ground[0]}), {}
        for pin in own:
            if pin not in ports:
                failures.add(f"{arguments.netlist}: supply pin {pin} of the abstract is not a port")

    counts = {}
    for master, name, pins in cells:
        if master not in supplies:
            failures.add(f"{name} ({master}) has no supply pin in the LEF views given")
            continue
        domain, supply = placed.get(name, scope)
        for pin, use in sorted(supplies[master].items()):
            net = pins.get(pin)
            if net != supply[use]:
                failures.add(f"{name} ({master}) has {use} pin {pin} on {net or 'nothing'} where domain {domain} "
                             f"gives {supply[use]}")
        counts[domain] = counts.get(domain, 0) + 1
    for element in placed:
        if element not in {name for _, name, _ in cells}:
            failures.add(f"{arguments.netlist}: no instance {element}, which the power intent names")
    summary = ", ".join(f"{count} in {domain}" for domain, count in sorted(counts.items()))
    print(f"{arguments.netlist}: {sum(counts.values())} cells checked ({summary})")
    return failures.verdict(arguments.report, f"{sum(counts.values())} cells checked, {summary}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="abstract and Liberty views against the final DEF")
    pins.add_argument("--level", required=True)
    pins.add_argument("--layout", required=True, help="final DEF")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--liberty", nargs="+", required=True)

    sdc = commands.add_parser("sdc", help="resolved constraints of every mode and corner")
    sdc.add_argument("--level", required=True)
    sdc.add_argument("--views", required=True, help="folder with LEVEL_MODE_CORNER.sdc")
    sdc.add_argument("--modes", nargs="+", required=True)
    sdc.add_argument("--corners", nargs="+", required=True)
    sdc.add_argument("--reference", required=True, help="table of the reference registers")

    wrapper = commands.add_parser("wrapper", help="netlist and constraints that time the model alone")
    wrapper.add_argument("--level", required=True)
    wrapper.add_argument("--liberty", required=True)
    wrapper.add_argument("--sdc", required=True)
    wrapper.add_argument("--reference", required=True)
    wrapper.add_argument("--mode", default="func")
    wrapper.add_argument("--corner", required=True)
    wrapper.add_argument("--out", required=True)

    timing = commands.add_parser("timing", help="port slacks of the model against the netlist's")
    timing.add_argument("--level", required=True)
    timing.add_argument("--corner", action="append", required=True)
    timing.add_argument("--sdc", action="append", required=True, help="resolved constraints of the corner")
    timing.add_argument("--model", action="append", required=True, help="port slacks of the model")
    timing.add_argument("--netlist", action="append", required=True, help="of the netlist, sign-off's parasitics")
    timing.add_argument("--bound", type=float, required=True, help="ps")

    supply = commands.add_parser("supplies", help="supply pins of every cell in the netlist with supply pins")
    supply.add_argument("--level", required=True)
    supply.add_argument("--netlist", required=True)
    supply.add_argument("--lef", nargs="+", required=True, help="LEF views of every master")
    supply.add_argument("--upf", help="power intent; without it every cell takes the abstract's own supplies")
    supply.add_argument("--abstract", help="the level's own LEF abstract, without --upf")

    for command in (pins, sdc, timing, supply):
        command.add_argument("--report", help="file that the verdict is added to")
    arguments = parser.parse_args()
    action = {"pins": check_pins, "sdc": check_sdc, "wrapper": write_wrapper, "timing": compare_timing,
              "supplies": check_supplies}[arguments.command]
    sys.exit(action(arguments) or 0)


if __name__ == "__main__":
    main()
