#!/usr/bin/env python3
"""Switches the lanes of the top off and on again in simulation and checks that nothing always-on goes unknown."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
import reset_sim  # noqa: E402

TOP = "asq_top"
LANE = "asq_lane"
ISOLATION_PIN = "lane_iso_en"

# names that are unknown by design in an RTL run: the lanes, their outputs in front of the clamps,
# and SRAM read data, which the kit's models drive unknown in every cycle without a read
RTL_EXPECTED_UNKNOWN = ["tb.dut.u_lane*", "tb.dut.lane_raw*", "tb.dut.g_lane_out*.u_clamp.d*",
                        "tb.dut.g_lane_out*.u_clamp.g_bit*.u_and.A", "*.u_ram.rd_out*", "*.u_ram.rdata*"]

# cells whose state can be lost, through the notifier of the kit's models
STATE_CELL = re.compile(r"(SDFH|DFF|DHL|DLL|ICG)")
MEMORY = re.compile(r"fakeram\w*?_(\d+)x(\d+)$")


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def rtl_ports(path, module):
    text = gate_netlist.strip_comments(open(path).read())
    header = re.search(r"\bmodule\s+" + module + r"\b.*?\((.*?)\);", text, flags=re.S).group(1)
    ports = []
    for match in re.finditer(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
        ports.append((match.group(4), match.group(1), width))
    return ports


def rtl_lanes(path):
    text = gate_netlist.strip_comments(open(path).read())
    return re.findall(r"\b" + LANE + r"\s*(?:#\s*\(.*?\))?\s+(\w+)\s*\(", text, flags=re.S)


# nets that follow a net through buffers and inverters, and the other cells that load them
def buffered(netlist, module, nets):
    pending, reached, loads = list(nets), set(), []
    while pending:
        net = pending.pop()
        if net in reached:
            continue
        reached.add(net)
        for load, pin in module.loads.get(net, []):
            master = module.instances[load][0]
            if pin == "A" and master.startswith(("BUF", "HB", "INV")):
                following = netlist.pin_net(module, load, "Y")
                if following is not None:
                    pending.append(following)
            else:
                loads.append((load, pin))
    return reached, loads


# every lane output must end at an AND gate whose other input is the isolation pin
def check_clamps(netlist, lanes, lane_outputs):
    top = netlist.modules[TOP]
    netlist.index(top)
    tracer = gate_netlist.ScanTracer(netlist, TOP)
    problems, behind, clamps = [], set(), {}
    for instance in lanes:
        for port in lane_outputs:
            bits = netlist.modules[LANE].bits(port)
            for bit in bits:
                net = netlist.pin_net(top, instance, bit if len(bits) > 1 else port)
                if net is None:
                    continue
                reached, loads = buffered(netlist, top, [net])
                behind |= reached
                for load, pin in loads:
                    master, pins = top.instances[load]
                    other = "B" if pin == "A" else "A"
                    sources = set()
                    if other in pins:
                        sources.add(tracer.source([(None, top)], netlist.pin_net(top, load, other)))
                    if master.startswith("AND2") and sources == {ISOLATION_PIN}:
                        clamps[load] = netlist.pin_net(top, load, pin)
                    else:
                        problems.append(f"{instance}.{bit} reaches {master} {load} pin {pin} without a clamp")
    return sorted(set(problems)), behind, clamps


# nets from the lanes' scan outputs through their clamps and buffers to the top's scan outputs
def scan_output_paths(netlist, clamps):
    top = netlist.modules[TOP]
    pending = [top.net(bit) for bit in top.bits("scan_out")]
    paths = set()
    while pending:
        net = pending.pop()
        if net in paths:
            continue
        paths.add(net)
        for instance, _ in top.drivers.get(net, []):
            if instance in clamps:
                pending.append(clamps[instance])
            elif top.instances[instance][0].startswith(("BUF", "HB", "INV")):
                pending.append(netlist.pin_net(top, instance, "A"))

    # the dump names a vector once, so a vector all of whose bits are on the paths is named too
    vectors = {re.sub(r"\[\d+\]$", "", net) for net in paths if net.endswith("]")}
    paths |= {vector for vector in vectors if all(bit in paths for bit in top.bits(vector))}
    return paths


# flops that drive the lane's outputs, through buffers and inverters
def output_flops(netlist, lane_outputs):
    lane = netlist.modules[LANE]
    netlist.index(lane)
    flops, others = set(), set()
    for port in lane_outputs:
        for net in lane.bits(port):
            net = lane.net(net)
            for _ in range(20):
                drivers = lane.drivers.get(net, [])
                if len(drivers) != 1:
                    others.add(port)
                    break
                instance, _ = drivers[0]
                master = lane.instances[instance][0]
                if STATE_CELL.match(master):
                    flops.add(instance)
                    break
                if not master.startswith(("BUF", "HB", "INV")):
                    others.add(port)
                    break
                net = netlist.pin_net(lane, instance, "A")
    return sorted(flops), sorted(others)


# The rail off leaves the outputs floating and loses the output flops and SRAM words of every lane.
# The other flops are left alone to keep the run short: the power-down sequence held them in reset,
# and the lane reset at power-up clears them again before they can reach an output.
def netlist_setup(netlist, lanes, lane_outputs):
    lines = []
    lane = netlist.modules[LANE]
    flops, _ = output_flops(netlist, lane_outputs)
    lines.append("  task automatic rail_off();")
    for instance in lanes:
        for port in lane_outputs:
            lines.append(f"    force dut.{escape(instance)}.{port} = 'x;")
    for value in (0, 1):
        for instance in lanes:
            for name in flops:
                lines.append(f"    dut.{escape(instance)}.{escape(name)}.notifier = 1'b{value};")
        if not value:
            lines.append("    #0.001;")
    for instance in lanes:
        for name, (master, _) in lane.instances.items():
            memory = MEMORY.search(master)
            if memory:
                where = f"dut.{escape(instance)}.{escape(name)}"
                lines.append(f"    for (int word = 0; word < {memory.group(1)}; word++) {where}.mem[word] = 'x;")
                lines.append(f"    {where}.rd_out = 'x;")
    lines.append("  endtask")
    lines.append("")

    # rail on: the outputs are driven again, by flops that are still unknown
    lines.append("  task automatic rail_on();")
    for instance in lanes:
        for port in lane_outputs:
            lines.append(f"    release dut.{escape(instance)}.{port};")
    lines.append("  endtask")
    return lines


def rtl_setup(lanes, lane_outputs):
    lines = ["  task automatic rail_off();"]
    lines += [f"    force dut.{instance}.{port} = 'x;" for instance in lanes for port in lane_outputs]
    lines += ["  endtask", "", "  task automatic rail_on();"]
    lines += [f"    release dut.{instance}.{port};" for instance in lanes for port in lane_outputs]
    lines.append("  endtask")
    return lines


# top outputs as one vector, with the bits that may be unknown from power-up on (the scan outputs, and
# data while its valid is low, as after a reset) and the valid and ready outputs
def output_setup(top_ports):
    outputs = [(name, width) for name, direction, width in top_ports if direction == "output"]
    data = reset_sim.LEVELS["top"]["data"]
    lines = [f"  localparam int OUTPUT_BITS = {sum(width for _, width in outputs)};",
             "  wire [OUTPUT_BITS-1:0] outputs = {" + ", ".join(name for name, _ in outputs) + "};"]
    idle, handshakes = [], []
    for name, width in outputs:
        if name in reset_sim.LEVELS["top"]["exempt"]:
            idle.append(f"{{{width}{{1'b1}}}}")
        elif name in data:
            idle.append(f"{{{width}{{{data[name]} !== 1'b1}}}}")
        else:
            idle.append(f"{{{width}{{1'b0}}}}")
        if re.search(r"(valid|ready)$", name):
            handshakes.append(name)
    lines.append("  wire [OUTPUT_BITS-1:0] idle_bits = {" + ", ".join(idle) + "};")
    lines.append("  wire [" + str(len(handshakes) - 1) + ":0] handshakes = {" + ", ".join(handshakes) + "};")
    lines.append('  localparam string HANDSHAKE_NAMES = "' + " ".join(handshakes) + '";')
    return lines


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    expected, problems, lines = [], [], []
    if arguments.netlist:
        sources = arguments.netlist
        netlist = gate_netlist.Netlist(arguments.netlist)
        top = netlist.modules[TOP]
        lanes = sorted(name for name, (master, _) in top.instances.items() if master == LANE)
        lane_outputs = [name for name, direction in netlist.modules[LANE].ports.items() if direction == "output"]
        top_ports = gate_netlist.port_declarations(netlist, TOP)
        problems, behind, clamps = check_clamps(netlist, lanes, lane_outputs)
        expected.extend(f"tb.dut.{net}" for net in sorted(behind))
        scan_paths = [f"tb.dut.{net}" for net in sorted(scan_output_paths(netlist, clamps))]
        for name, (master, pins) in top.instances.items():
            if master.startswith("fakeram"):
                expected.extend(f"tb.dut.{net}" for net in pins.get("rd_out", []))
        lines = netlist_setup(netlist, lanes, lane_outputs)
        flops, others = output_flops(netlist, lane_outputs)
        print(f"{len(lanes)} lanes, {len(lane_outputs)} output ports each, {len(behind)} nets in front of "
              f"{len(clamps)} clamps, {len(flops)} output flops lost with the rail in each lane")
        if others:
            print(f"lane outputs not driven by a flop: {', '.join(others)}")
    else:
        replaced = dict(item.split("=", 1) for item in arguments.replace)
        files = sorted(os.path.join(arguments.rtl, name) for name in os.listdir(arguments.rtl) if name.endswith(".sv"))
        package = os.path.join(arguments.rtl, "asq_lane_pkg.sv")
        files = [package] + [name for name in files if name != package]
        sources = [replaced.get(os.path.relpath(name), name) for name in files]
        lanes = rtl_lanes(os.path.join(arguments.rtl, "asq_top.sv"))
        lane_outputs = [name for name, direction, _ in rtl_ports(os.path.join(arguments.rtl, "asq_lane.sv"), LANE)
                        if direction == "output"]
        top_ports = rtl_ports(os.path.join(arguments.rtl, "asq_top.sv"), TOP)
        expected = list(RTL_EXPECTED_UNKNOWN)
        scan_paths = ["tb.dut.scan_out"]
        lines = rtl_setup(lanes, lane_outputs)
    lines.append("")
    lines.extend(output_setup(top_ports))
    with open(os.path.join(arguments.out, "setup.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "expected_unknown.txt"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    with open(os.path.join(arguments.out, "scan_paths.txt"), "w") as handle:
        handle.write("\n".join(scan_paths) + "\n")
    with open(os.path.join(arguments.out, "structure.txt"), "w") as handle:
        handle.write("".join(f"{problem}\n" for problem in problems))
    for problem in problems[:10]:
        print(f"clamp: {problem}")
    gate_netlist.write_cell_models(arguments.cells, os.path.join(arguments.out, "cells.v"))
    list_file = os.path.join(arguments.out, "files.f")
    gate_netlist.write_file_list(list_file, os.path.join(arguments.out, "cells.v"), arguments.model,
                                 sources + [arguments.harness], os.path.abspath(arguments.out))
    if arguments.netlist:
        with open(list_file, "a") as handle:
            handle.write("+define+NETLIST\n")
    print(f"lanes-off {'netlist' if arguments.netlist else 'RTL'} run, {len(sources)} design files")


# Reads the dump in two windows split by tb.power_up: with the lanes off, then from power-up to the end
# of the lane reset. Returns the signals that went unknown from a known value in each window, and those
# of the second window that were still unknown at its end.
def read_dump(path):
    names, widths, scope = {}, {}, []
    start, current = {}, {}
    flagged = ({}, {})
    marker = None
    window = 0
    time = 0
    header = True
    first_values = True
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if header:
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    width, code, name = int(words[2]), words[3], words[4]
                    full = ".".join(scope + [name])
                    if full == "tb.power_up":
                        marker = code
                    names.setdefault(code, []).append(full)
                    widths[code] = width
                elif words[0] == "$enddefinitions":
                    header = False
                continue
            if words[0].startswith("#"):
                time = int(words[0][1:])
                continue
            if words[0] == "$dumpoff":
                break
            if words[0] in ("$dumpvars", "$end", "$dumpon"):
                if words[0] == "$end":
                    first_values = False
                continue
            if words[0][0] in "bBrR":
                value, code = words[0][1:], words[1]
            else:
                value, code = words[0][0], words[0][1:]
            if code not in names:
                continue
            width = widths[code]
            pad = value[0] if value[0] in "xXzZ" else "0"
            value = value.lower().rjust(width, pad.lower())[-width:]
            if code == marker:
                window = 1 if value == "1" else window
                continue
            if first_values or code not in start:
                start[code] = value
            before = current.get(code, start[code])
            current[code] = value
            if any(bit in "xz" and before[index] in "01" for index, bit in enumerate(value)):
                flagged[window].setdefault(code, time)
    result = []
    for window, codes in enumerate(flagged):
        signals = [(time, name) for code, time in codes.items() for name in names[code]]
        result.append(sorted(signals))
    remaining = sorted((time, name) for code, time in flagged[1].items() for name in names[code]
                       if any(bit in "xz" for bit in current[code]))
    return result[0], result[1], remaining, marker is not None


def judge(arguments):
    log = open(os.path.join(arguments.out, "sim.log")).read()
    status = open(os.path.join(arguments.out, "sim.status")).read().strip()
    failures = []
    for problem in open(os.path.join(arguments.out, "structure.txt")).read().splitlines()[:10]:
        print(f"clamp: {problem}")
    problems = len(open(os.path.join(arguments.out, "structure.txt")).read().splitlines())
    if problems:
        failures.append(f"{problems} lane output bits reach logic without a clamp")
    for line in log.splitlines():
        if re.match(r"\d+ ns: ", line) or line.startswith("ERROR"):
            print(line)
    if status != "0":
        failures.append(f"simulation exit status {status}")
    if not re.search(r"^lanes-off traffic passed", log, flags=re.M):
        failures.append("simulation did not report a pass")
    dump = os.path.join(arguments.out, "lanes_off.vcd")
    if not os.path.exists(dump):
        failures.append("no value dump of the lanes-off window")
    else:
        expected = open(os.path.join(arguments.out, "expected_unknown.txt")).read().split()

        def is_expected(name):
            return any(fnmatch.fnmatchcase(name, pattern) for pattern in expected)
        off, power_up, remaining, marked = read_dump(dump)
        if not marked:
            failures.append("the dump has no power-up marker")
        behind_clamps = [signal for signal in off if is_expected(signal[1])]
        leaks = [signal for signal in off if not is_expected(signal[1])]
        print(f"{len(behind_clamps)} signals of the lanes, their outputs and SRAM read buses went unknown, as expected")
        if not behind_clamps:
            failures.append("the lane outputs never went unknown in the dump")
        for time, name in leaks[:20]:
            print(f"unknown with the lanes off: {name} from {time} ps")
        if leaks:
            failures.append(f"{len(leaks)} always-on signals went unknown with the lanes off")
        else:
            print("no always-on signal went unknown with the lanes off")

        # Past the clamps the unknown lane outputs may reach the boundary flops and data registers while the
        # lane reset holds the state behind them. Only the paths from the lanes' last scan flops, which have no
        # reset, to the scan outputs may stay unknown once the lane reset has ended.
        scan_paths = set(open(os.path.join(arguments.out, "scan_paths.txt")).read().split())
        passed = [signal for signal in power_up if not is_expected(signal[1])]
        stuck = [signal for signal in remaining if not is_expected(signal[1])]
        on_scan_paths = [signal for signal in stuck if signal[1] in scan_paths or
                         any(fnmatch.fnmatchcase(signal[1], pattern) for pattern in scan_paths if "*" in pattern)]
        stuck = [signal for signal in stuck if signal not in on_scan_paths]
        print(f"{len(passed)} always-on signals went unknown at power-up, {len(on_scan_paths)} on the scan output "
              f"paths and {len(stuck)} others still unknown after the lane reset")
        for time, name in passed[:5]:
            print(f"unknown at power-up: {name} from {time} ps")
        for time, name in stuck[:20]:
            print(f"unknown after the lane reset: {name} from {time} ps")
        if stuck:
            failures.append(f"{len(stuck)} always-on signals still unknown after the lane reset")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"lanes-off simulation: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", action="append", default=[], help="top and lane netlists; RTL when none")
    setup.add_argument("--rtl", default="rtl")
    setup.add_argument("--replace", action="append", default=[], help="FILE=COPY: an RTL file taken from a copy")
    setup.add_argument("--model", action="append", default=[])
    setup.add_argument("--cells", required=True, help="folder of the kit's cell models")
    setup.add_argument("--harness", required=True)
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
