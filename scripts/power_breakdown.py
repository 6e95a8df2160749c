#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import pathlib
import re
import sys
import tomllib

# units by instance name, first match wins
UNITS = {
    "asq_lane": [
        (r"u_packer\.u_p3\.", "alignment crossbar"),
        (r"u_packer\.", "packer"),
        (r"u_refill\.u_expanded\.", "expansion crossbar"),
        (r"u_refill\.|u_bitmap_fetch\.", "refill"),
        (r"u_bank_arbiter\.|u_bank\d\.|u_bitmap_memory\.", "bank interfaces"),
        (r"u_lookahead\.", "look-ahead buffer"),
        (r"u_write_fifo\.|u_write_queue\.", "FIFOs"),
        (r"u_transfer\.", "transfer"),
    ],
    "asq_top": [
        (r"u_tile_manager\.", "tile manager"),
        (r"u_axi_master\.|u_transfer\.", "AXI master and staging"),
        (r"u_nbr_(west|east)\.", "neighbor stages"),
        (r"g_lane_out\[\d+\]\.", "clamps and lane outputs"),
        (r"u_ring_node\.|u_config_regs\.", "ring and configuration"),
        (r"u_write_dist\.|u_producer_skid\.", "write distribution"),
        (r"u_read_assembly\.|u_consumer_port\.", "read assembly and consumer port"),
        (r"u_lane\d$", "lanes"),
        (r"g_lane_clock\[|lane_|u_lane_rst_sync\.|u_iso_sync\.|u_reset_sync\.", "rest"),
    ],
}

# cells that the flow adds, by the name that each step gives them
ADDED = [
    (r"clkbuf_", "clock tree", "clock tree synthesis"),
    (r".*_clock_buffer\d*$", "clock tree", "SRAM clock root buffer of the clock tree step"),
    (r"u_lane\d_clock_(near|far)", "clock tree", "lane clock gate feed of the clock tree step"),
    (r"top_tree_delay_", "clock tree", "delay ahead of the top's register tree"),
    (r"hold\d", "hold buffers", "hold repair"),
    (r"load_slew\d", "slew and capacitance fixes", "repair of slew, capacitance and fanout limits"),
    (r"max_length\d", "long-wire repeaters", "repair of wire length"),
    (r"rebuffer\d", "repeaters", "buffering for drive and setup, in placement and setup repair"),
    (r"remap\d", "logic rebuilt by repair", "setup repair that maps logic again"),
    (r"input\d", "port buffers", "input port buffers"),
    (r"output\d", "port buffers", "output port buffers"),
    (r"crossing_driver_", "lane crossing drivers", "strong drivers of nets over a lane, top placement"),
    (r"scan_out_buffer_", "scan output buffers", "scan stitching"),
]
BUFFER = re.compile(r"(BUF|INV|HB)")
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL)")


def clean(name):
    return name.replace("\\", "")


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def mw(watts):
    return float(watts) * 1e3


def flavor(cell):
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[found.group(1)] if found else "macro"


def added_kind(name):
    for pattern, kind, rule in ADDED:
        if re.match(pattern, name):
            return kind, rule
    return None, None


def read_activity(path):
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(path) as handle:
        for line in handle:
            found = entry.match(line)
            if found:
                activity[clean(found.group(1))] = (float(found.group(2)), float(found.group(3)))
    return activity


def synthesized_names(path):
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
    names = {}
    with open(path) as handle:
        for line in handle:
            found = instance.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "inout"):
                names[clean(found.group(2))] = found.group(1)
    return names


def sram_liberty(path):
    models = switching = 0.0
    counts = collections.Counter()
    for row in read_table(path):
        if row["cell"].startswith("fakeram"):
            counts[row["cell"]] += 1
            models += mw(row["internal_w"]) + mw(row["leakage_w"])
            switching += mw(row["switching_w"])
    return counts, models, switching


def def_components(path):
    components = []
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                components.append((clean(fields[1]), fields[2]))
    return components


class Netlist:
    def __init__(self, rows):
        self.pins = collections.defaultdict(list)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.cell = {}
        for row in rows:
            inst, net = clean(row["instance"]), row["net"]
            if inst == "PORT":
                if row["direction"] == "INPUT":
                    self.drivers[net] = ("PORT", row["pin"])
                else:
                    self.loads[net].append(("PORT", row["pin"]))
                continue
            self.cell[inst] = row["cell"]
            self.pins[inst].append((row["pin"], row["direction"], net))
            if row["direction"] == "OUTPUT":
                self.drivers[net] = (inst, row["pin"])
            else:
                self.loads[net].append((inst, row["pin"]))

    def outputs(self, inst):
        return [net for pin, direction, net in self.pins[inst] if direction == "OUTPUT"]

    def input_net(self, inst):
        return next(net for pin, direction, net in self.pins[inst] if direction == "INPUT")


def main():
    parser = argparse.ArgumentParser(description="Power of one level by class, unit and threshold voltage.")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--folder", required=True, type=pathlib.Path, help="output of the power session")
    parser.add_argument("--report", required=True, type=pathlib.Path, help="sign-off's report.json of the level")
    parser.add_argument("--activity", required=True, type=pathlib.Path)
    parser.add_argument("--limits", required=True, type=pathlib.Path, help="sign-off limits with power.macro_mw")
    parser.add_argument("--synth-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, help="final DEF, for the census")
    parser.add_argument("--lane-report", type=pathlib.Path, help="the lane's report.json, at the top")
    parser.add_argument("--lane-limits", type=pathlib.Path, help="the lane's sign-off limits, at the top")
    parser.add_argument("--cells-goal-mw", type=float,
                        help="most power of the standard cells alone, lanes included, at the top")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="largest difference from power_mw")
    parser.add_argument("--annotated-pct", type=float, default=95.0, help="fewest pins annotated from the file")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)
    folder = args.folder
    lines = []

    def say(text=""):
        lines.append(text)

    # inputs
    power = {}
    for row in read_table(folder / "instances.tsv"):
        power[clean(row["instance"])] = (row["cell"], mw(row["internal_w"]), mw(row["switching_w"]), mw(row["leakage_w"]))
    clock_only = {clean(row["instance"]): mw(row["internal_w"]) + mw(row["switching_w"])
                  for row in read_table(folder / "registers_clock_only.tsv")}
    netlist = Netlist(read_table(folder / "pins.tsv"))
    activity = read_activity(args.activity)
    report = json.loads(args.report.read_text())["figures"]
    macro_mw = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
    unannotated = [line.split("\t")[0] for line in (folder / "unannotated.txt").read_text().splitlines() if line]
    pin_count = sum(len(pins) for pins in netlist.pins.values())
    found = re.search(r"Found (\d+) unannotated drivers", (folder / "parasitics.txt").read_text())
    bare_drivers = int(found.group(1)) if found else len(netlist.drivers)

    synthesized = synthesized_names(args.synth_netlist)
    synth_cells = {name for name, cell in synthesized.items() if "ASAP7" in cell}

    # kind of every instance
    kind = {}
    for name, (cell, *_) in power.items():
        added = added_kind(name)[0]
        if cell.startswith("fakeram"):
            kind[name] = "SRAMs"
        elif cell == "asq_lane":
            kind[name] = "lanes"
        elif name.startswith("spare_"):
            kind[name] = "spare cells"
        elif added:
            kind[name] = added
        elif cell.startswith("ICG"):
            kind[name] = "clock gates"
        elif REGISTER.match(cell):
            kind[name] = "registers"
        elif cell.startswith("TIE"):
            kind[name] = "tie cells"
        elif name in synth_cells:
            kind[name] = "combinational logic"
        else:
            kind[name] = "no class"

    # clock network from the clock ports: tree buffers, gates and the registers behind each gate
    tree = set()
    gate_of = {}
    pending = [(net, None) for net, (inst, pin) in netlist.drivers.items() if inst == "PORT" and pin.endswith("clk")]
    while pending:
        net, gate = pending.pop()
        for inst, pin in netlist.loads[net]:
            if inst == "PORT":
                continue
            cell = netlist.cell[inst]
            if cell.startswith("ICG") and pin == "CLK":
                gate_of[inst] = gate
                pending += [(out, inst) for out in netlist.outputs(inst)]
            elif BUFFER.match(cell) and inst not in tree:
                tree.add(inst)
                gate_of[inst] = gate
                pending += [(out, gate) for out in netlist.outputs(inst)]
            elif pin in ("CLK", "clk"):
                gate_of[inst] = gate
    strays = sorted(name for name in tree if kind[name] != "clock tree")
    for name in tree:
        kind[name] = "clock tree"
    classless = sorted(name for name in power if kind[name] == "no class")

    # unit by name, else forward to the units of the loads, repair buffers back to their driver
    units = UNITS[args.level]

    def named_unit(name):
        if name.startswith("spare_"):
            return "spare cells"
        for pattern, unit in units:
            if re.match(pattern, name):
                return unit
        return None

    forward = {}

    def back_unit(inst):
        for _ in range(20):
            source = netlist.drivers.get(netlist.input_net(inst)) if netlist.outputs(inst) else None
            if not source or source[0] == "PORT":
                return "rest"
            inst = source[0]
            if named_unit(inst):
                return named_unit(inst)
        return "rest"

    # a cell that drives only lane pins, such as the inverter behind a register's QN, goes with its driver
    def load_unit(inst):
        if inst in forward:
            return forward[inst]
        # marked before the loads are visited, so that a loop through logic ends
        forward[inst] = "rest"
        votes = collections.Counter()
        for net in netlist.outputs(inst):
            for load, pin in netlist.loads[net]:
                if load == "PORT":
                    votes["rest"] += 1
                elif kind.get(load) not in ("clock tree", "lanes"):
                    votes[named_unit(load) or load_unit(load)] += 1
        forward[inst] = votes.most_common(1)[0][0] if votes else back_unit(inst)
        return forward[inst]

    def unit_of(name):
        if kind[name] in ("clock tree", "SRAMs"):
            return kind[name]
        if named_unit(name):
            return named_unit(name)
        driver = name
        while BUFFER.match(netlist.cell.get(driver, "")) and added_kind(driver)[0]:
            source = netlist.drivers.get(netlist.input_net(driver))
            if not source or source[0] == "PORT":
                break
            driver = source[0]
        if kind.get(driver) == "lanes":
            return load_unit(name)
        return named_unit(driver) or load_unit(driver)

    unit = {name: unit_of(name) for name in power}

    # classes, the registers split into their clock pins and their data
    classes = collections.OrderedDict()

    def add(label, count, internal, switching, leakage):
        row = classes.setdefault(label, [0, 0.0, 0.0, 0.0])
        row[0] += count
        row[1] += internal
        row[2] += switching
        row[3] += leakage

    for name, (cell, internal, switching, leakage) in power.items():
        group = kind[name]
        if group == "lanes":
            continue
        if group == "registers":
            clock = clock_only.get(name, internal + switching)
            add("registers, clock pins", 1, clock, 0.0, leakage)
            add("registers, data", 1, internal + switching - clock, 0.0, 0.0)
            continue
        label = {"SRAMs": "SRAMs, Liberty", "clock tree": "clock tree buffers and inverters"}.get(group, group)
        add(label, 1, internal, switching, leakage)
    sram_counts = collections.Counter(cell for cell, *_ in power.values() if cell in macro_mw)
    fixed = sum(macro_mw[cell] * count for cell, count in sram_counts.items())
    add("SRAMs, fixed figures", sum(sram_counts.values()), fixed, 0.0, 0.0)
    lane_mw = 0.0
    if args.lane_report:
        lanes = sum(1 for cell, *_ in power.values() if cell == "asq_lane")
        lane_mw = json.loads(args.lane_report.read_text())["figures"]["power_mw"]
        add("lanes, each at the lane's power_mw", lanes, lanes * lane_mw, 0.0, 0.0)
    order = ["SRAMs, fixed figures", "SRAMs, Liberty", "lanes, each at the lane's power_mw",
             "clock tree buffers and inverters", "clock gates", "registers, clock pins", "registers, data",
             "combinational logic", "tie cells"] + [group for _, group, _ in ADDED if group != "clock tree"] + ["spare cells"]
    order += sorted(label for label in classes if label not in order)
    classes = collections.OrderedDict((label, classes[label]) for label in order if label in classes)
    total = sum(sum(row[1:]) for row in classes.values())
    write_csv(folder / "classes.csv", ["class", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw"],
              [[label, row[0], *(f"{value:.4f}" for value in row[1:]), f"{sum(row[1:]):.4f}"]
               for label, row in classes.items()])

    # by unit and by threshold voltage, cells and SRAM Liberty power only
    def tally(key):
        table = collections.defaultdict(lambda: [0, 0.0])
        for name, (cell, internal, switching, leakage) in power.items():
            if cell == "asq_lane":
                continue
            row = table[key(name, cell)]
            row[0] += 1
            row[1] += internal + switching + leakage
        return sorted(table.items(), key=lambda item: -item[1][1])

    by_unit = tally(lambda name, cell: unit[name])
    by_both = tally(lambda name, cell: (kind[name], unit[name]))
    write_csv(folder / "classes_by_unit.csv", ["class", "unit", "count", "mw"],
              [[*key, row[0], f"{row[1]:.4f}"] for key, row in by_both])
    by_flavor = tally(lambda name, cell: flavor(cell))
    write_csv(folder / "units.csv", ["unit", "count", "mw"], [[key, row[0], f"{row[1]:.4f}"] for key, row in by_unit])
    write_csv(folder / "vt.csv", ["flavor", "count", "mw"], [[key, row[0], f"{row[1]:.4f}"] for key, row in by_flavor])

    # clock gates at the workload
    def full(name):
        return sum(power[name][1:]) if name in power else 0.0

    gates = []
    for gate in (name for name in power if kind[name] == "clock gates"):
        behind = [name for name, owner in gate_of.items() if owner == gate and kind.get(name) == "registers"]
        buffers = [name for name, owner in gate_of.items() if owner == gate and kind.get(name) == "clock tree"]
        blocks = [name for name, owner in gate_of.items() if owner == gate and kind.get(name) in ("lanes", "SRAMs")]
        density, duty = activity.get(f"{gate}.ENA", (float("nan"), float("nan")))
        gates.append([gate, unit[gate], duty, density, len(behind), sum(full(name) for name in behind),
                      len(buffers), sum(full(name) for name in buffers), " ".join(blocks), full(gate)])
    gates.sort(key=lambda row: -row[5])
    write_csv(folder / "clock_gates.csv",
              ["gate", "unit", "enable_duty", "enable_density_per_s", "registers", "registers_mw",
               "gated_buffers", "gated_buffers_mw", "blocks", "gate_mw"],
              [[row[0], row[1], f"{row[2]:.4f}", f"{row[3]:.4g}", row[4], f"{row[5]:.4f}", row[6], f"{row[7]:.4f}",
                row[8], f"{row[9]:.4f}"] for row in gates])
    ungated = collections.defaultdict(lambda: [0, 0.0])
    for name, owner in gate_of.items():
        if owner is None and kind.get(name) == "registers":
            ungated[unit[name]][0] += 1
            ungated[unit[name]][1] += full(name)
    ungated = sorted(ungated.items(), key=lambda item: -item[1][1])
    write_csv(folder / "ungated.csv", ["unit", "registers", "mw"], [[key, row[0], f"{row[1]:.4f}"] for key, row in ungated])

    # census of the placed cells
    census = []
    if args.def_path:
        components = def_components(args.def_path)
        placed_names = {name for name, _ in components}
        counts = collections.Counter()
        kept = 0
        for name, cell in components:
            if cell.startswith(("FILLER", "DECAP")):
                group = "fill and decap"
            elif cell.startswith("TAPCELL"):
                group = "taps and end caps"
            elif name in kind and kind[name] in ("SRAMs", "lanes"):
                group = "macros"
            elif name.startswith("spare_"):
                group = "spare cells"
            elif name in tree or (added_kind(name)[0] == "clock tree"):
                group = "clock tree buffers"
            elif added_kind(name)[0]:
                group = "added by repair or the flow: " + added_kind(name)[0]
            elif cell.startswith("TIE") and name not in synth_cells:
                group = "added by repair or the flow: tie cells"
            elif name in synth_cells:
                kept += 1
                if cell.startswith("ICG"):
                    group = "synthesis: clock gates"
                elif cell.startswith("SDF"):
                    group = "synthesis: scan flops"
                elif REGISTER.match(cell):
                    group = "synthesis: registers"
                elif cell.startswith("TIE"):
                    group = "synthesis: tie cells"
                else:
                    group = "synthesis: the rest"
            else:
                group = "not named by any rule"
            counts[group] += 1
        census = sorted(counts.items())
        placed = sum(count for group, count in counts.items()
                     if group not in ("fill and decap", "taps and end caps", "macros", "spare cells"))
        write_csv(folder / "census.csv", ["kind", "count"], census)

    # standard cells alone, from sign-off's figures and instance tables
    # the SRAMs' Liberty power is their internal and leakage power, since the switching that sign-off charges to an
    # SRAM is that of the wires and cell inputs it drives, and it stays with the cells
    lanes = sum(1 for cell, *_ in power.values() if cell == "asq_lane")
    if lanes and not (args.lane_report and args.lane_limits):
        parser.error("a level with lanes needs --lane-report and --lane-limits")
    _, own_models, own_nets = sram_liberty(args.report.parent / "power" / "instances.tsv")
    own_mw = report["power_mw"] - lanes * lane_mw
    cells = [[f"{args.level}, own" if lanes else args.level, own_mw, fixed, own_models, own_nets]]
    if lanes:
        lane_counts, lane_models, lane_nets = sram_liberty(args.lane_report.parent / "power" / "instances.tsv")
        lane_macro_mw = tomllib.loads(args.lane_limits.read_text())["power"]["macro_mw"]
        lane_fixed = sum(lane_macro_mw[cell] * count for cell, count in lane_counts.items())
        cells.append([f"asq_lane, each of {lanes}", lane_mw, lane_fixed, lane_models, lane_nets])
        cells.append([f"{args.level}, {lanes} lanes included", report["power_mw"], fixed + lanes * lane_fixed,
                      own_models + lanes * lane_models, own_nets + lanes * lane_nets])
    for row in cells:
        row[5:] = [row[1] - row[2], row[1] - row[2] - row[3]]
    write_csv(folder / "cells.csv", ["level", "power_mw", "fixed_sram_mw", "sram_liberty_mw", "sram_nets_mw",
                                     "cells_and_sram_liberty_mw", "cells_alone_mw"],
              [[row[0], *(f"{value:.4f}" for value in row[1:])] for row in cells])

    # summary
    sign_off = report["internal_power_mw"] + report["switching_power_mw"] + report["leakage_power_mw"]
    expected = sign_off + fixed + lanes * lane_mw
    say(f"{args.level}: power of the workload at TT from {args.report.parent}")
    say(f"sign-off: cells and SRAM Liberty {sign_off:.3f} mW + fixed SRAM figures {fixed:.3f} mW"
        + (f" + lanes {expected - sign_off - fixed:.3f} mW" if lane_mw else "")
        + f" = {expected:.3f} mW against power_mw {report['power_mw']:.3f} mW")
    difference = total - report["power_mw"]
    share = 100.0 * difference / report["power_mw"]
    say(f"this breakdown: {total:.3f} mW, {difference:+.3f} mW ({share:+.2f}%) from power_mw")
    say(f"drivers without parasitics: {bare_drivers} of {len(netlist.drivers)}")
    say(f"pins without activity from the file: {len(unannotated)} of {pin_count}")
    net_of = {(inst, pin): net for inst, pins in netlist.pins.items() for pin, _, net in pins}
    sources = collections.Counter()
    for text in unannotated:
        inst, pin = text.rsplit("/", 1)
        driver = netlist.drivers.get(net_of.get((clean(inst), pin)), ("PORT", ""))[0]
        sources["ports" if driver == "PORT" else kind.get(driver, "other")] += 1
    if sources:
        say("  on nets driven by " + ", ".join(f"{group} ({count})" for group, count in sources.most_common()))
    say()
    say(f"{'standard cells alone':28s} {'power_mw':>9s} {'fixed SRAM':>11s} {'SRAM Liberty':>13s} "
        f"{'cells and SRAM Liberty':>23s} {'cells alone':>12s}")
    for label, total_mw, fixed_mw, models_mw, _, both_mw, alone_mw in cells:
        say(f"{label:28s} {total_mw:9.3f} {fixed_mw:11.3f} {models_mw:13.3f} {both_mw:23.3f} {alone_mw:12.3f}")
    say("Cells and SRAM Liberty is power_mw less the fixed SRAM figures.")
    say("SRAM Liberty is the models' internal and leakage power in sign-off's instance tables.")
    say(f"The {cells[-1][4]:.3f} mW of switching on the nets that the SRAMs drive stays with the cells.")
    goal_missed = None
    if args.cells_goal_mw is not None:
        alone_mw = cells[-1][6]
        verdict = "missed by" if alone_mw > args.cells_goal_mw else "met with"
        say(f"goal of the standard cells alone, {cells[-1][0]}: at most {args.cells_goal_mw:.3f} mW, "
            f"{verdict} {abs(alone_mw - args.cells_goal_mw):.3f} mW")
        if alone_mw > args.cells_goal_mw:
            goal_missed = (f"the standard cells alone draw {alone_mw:.3f} mW ({cells[-1][0]}), "
                           f"over the goal of {args.cells_goal_mw:.3f} mW")
    say()
    say(f"{'class':44s} {'count':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'mW':>9s} {'share':>6s}")
    for label, row in classes.items():
        say(f"{label:44s} {row[0]:7d} {row[1]:9.3f} {row[2]:9.3f} {row[3]:9.3f} {sum(row[1:]):9.3f} "
            f"{100 * sum(row[1:]) / total:5.1f}%")
    say(f"{'total, every instance once':44s} {len(power):7d} {'':29s} {total:9.3f}")
    say()
    say("names of the added cells:")
    for pattern, group, rule in ADDED:
        say(f"  {pattern:22s} {group:28s} {rule}")
    if strays:
        say(f"  {len(strays)} buffers on the clock network carry other names, first {strays[0]}, and count as clock tree")
    sram_clock = [(name, power[name][1] / (activity.get(f"{name}.clk", (0, 0))[0] or float("inf")) * 1e9)
                  for name in power if kind[name] == "SRAMs"]
    if sram_clock:
        say(f"SRAM internal power per clock edge: {min(e for _, e in sram_clock):.3f} to "
            f"{max(e for _, e in sram_clock):.3f} pJ, charged on the clk pin at every edge")
        say(f"  {'SRAM':40s} {'internal mW':>11s} {'ce duty':>8s} {'we duty':>8s}")
        for name, _ in sorted(sram_clock):
            say(f"  {name:40s} {power[name][1]:11.3f} {activity.get(name + '.ce_in', (0, 0))[1]:8.3f} "
                f"{activity.get(name + '.we_in', (0, 0))[1]:8.3f}")
    say()
    say(f"{'unit':34s} {'count':>7s} {'mW':>9s}")
    for key, row in by_unit:
        say(f"{key:34s} {row[0]:7d} {row[1]:9.3f}")
    say()
    say(f"{'largest class and unit pairs':60s} {'count':>7s} {'mW':>9s}")
    for (group, place), row in by_both[:10]:
        say(f"{group + ', ' + place:60s} {row[0]:7d} {row[1]:9.3f}")
    say()
    say(f"{'threshold voltage':34s} {'count':>7s} {'mW':>9s}")
    for key, row in by_flavor:
        say(f"{key:34s} {row[0]:7d} {row[1]:9.3f}")
    say()
    say("clock gates by the duty of their enable")
    say(f"{'enable duty':16s} {'gates':>6s} {'registers':>10s} {'registers mW':>13s} {'gated tree mW':>14s}")
    for low, high in ((0.0, 0.1), (0.1, 0.5), (0.5, 0.9), (0.9, 1.01)):
        chosen = [row for row in gates if low <= row[2] < high]
        say(f"{low:4.1f} to {min(high, 1.0):4.1f}     {len(chosen):6d} {sum(r[4] for r in chosen):10d} "
            f"{sum(r[5] for r in chosen):13.3f} {sum(r[7] for r in chosen):14.3f}")
    say(f"{'largest gates':40s} {'unit':28s} {'duty':>6s} {'regs':>5s} {'mW':>7s}")
    for row in gates[:8]:
        say(f"{row[0][:40]:40s} {row[1][:28]:28s} {row[2]:6.3f} {row[4]:5d} {row[5]:7.3f}")
    say("registers without a clock gate")
    for key, row in ungated:
        say(f"  {key:32s} {row[0]:7d} {row[1]:9.3f}")
    if census:
        say()
        say(f"{'placed cells':56s} {'count':>7s}")
        for group, count in census:
            say(f"{group:56s} {count:7d}")
        say(f"placed cells without fill, decap, taps, spares and macros: {placed}")
        gone = collections.Counter(re.sub(r"_ASAP7.*", "", synthesized[name]) for name in synth_cells - placed_names)
        say(f"synthesized cells {len(synth_cells)}, of which {kept} placed and {len(synth_cells) - kept} "
            f"removed by the layout ({', '.join(f'{count} {cell}' for cell, count in gone.most_common(6))})")

    annotated = 100.0 * (pin_count - len(unannotated)) / pin_count
    faults = []
    if abs(share) > args.limit_pct:
        faults.append(f"the breakdown differs from power_mw by {difference:+.3f} mW ({share:+.2f}%), "
                      f"over {args.limit_pct}%")
    if annotated < args.annotated_pct:
        faults.append(f"only {annotated:.1f}% of the pins took activity from the activity file, "
                      f"under {args.annotated_pct}%")
    if classless:
        faults.append((f"1 instance of {len(power)} falls in no class, as neither its name nor its master matches a rule: "
                       if len(classless) == 1 else
                       f"{len(classless)} instances of {len(power)} fall in no class, as neither their names nor "
                       f"their masters match a rule: ")
                      + ", ".join(f"{name} ({power[name][0]})" for name in classless[:5]))
    if faults:
        say()
        for fault in faults:
            say(f"FAIL: {fault}")
        say(f"  {len(unannotated)} of {pin_count} pins took no activity from {args.activity}")
        say(f"  {bare_drivers} of {len(netlist.drivers)} drivers have no parasitics")
        reference = args.report.parent / "power" / "instances.tsv"
        if reference.exists():
            missing = collections.Counter()
            for row in read_table(reference):
                name = clean(row["instance"])
                if name in power:
                    theirs = mw(row["internal_w"]) + mw(row["switching_w"]) + mw(row["leakage_w"])
                    missing[kind[name]] += theirs - sum(power[name][1:])
            for group, value in sorted(missing.items(), key=lambda item: -abs(item[1]))[:3]:
                say(f"  {group}: {value:+.3f} mW in sign-off's own instance table against this one")

    # a missed goal keeps the exit status at 0 so that make keeps the tables, and power-breakdown fails on this line
    if goal_missed:
        say()
        say(f"FAIL: {goal_missed}")
    text = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
