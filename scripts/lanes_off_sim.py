#!/usr/bin/env python3
"""Switches the lanes of the top off and on again in simulation and checks that nothing always-on goes unknown."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

LANES = [f"u_lane{lane}" for lane in range(4)]

# names that are unknown by design while the lanes are off: the lanes themselves, their outputs in front
# of the clamps, and SRAM read data, which the kit's models drive unknown in every cycle without a read
EXPECTED_UNKNOWN = ["tb.dut.u_lane*", "tb.dut.lane_raw*", "tb.dut.g_lane_out*.u_clamp.d*", "tb.dut.g_lane_out*.u_clamp.g_bit*.u_and.A",
                    "*.u_ram.rd_out*", "*.u_ram.rdata*"]


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    sources = []
    expected = list(EXPECTED_UNKNOWN)
    if arguments.netlist:
        sources = arguments.netlist
        netlist = gate_netlist.Netlist(arguments.netlist)
        top = netlist.modules["asq_top"]
        netlist.index(top)
        lane = netlist.modules.get("asq_lane")
        # lane outputs and the buffers that repair put between them and the clamps
        pending = []
        for instance in LANES:
            master, pins = top.instances[instance]
            for pin, nets in pins.items():
                if lane is not None and lane.ports.get(pin) == "output":
                    pending.extend(top.net(net) for net in nets)
        buffered = set()
        while pending:
            net = pending.pop()
            if net in buffered:
                continue
            buffered.add(net)
            for load, pin in top.loads.get(net, []):
                if pin == "A" and top.instances[load][0].startswith(("BUF", "HB", "INV")):
                    following = netlist.pin_net(top, load, "Y")
                    if following is not None:
                        pending.append(following)
        expected.extend(f"tb.dut.{net}" for net in sorted(buffered))
        for name, (master, pins) in top.instances.items():
            if master.startswith("fakeram"):
                expected.extend(f"tb.dut.{net}" for net in pins.get("rd_out", []))
    else:
        replaced = dict(item.split("=", 1) for item in arguments.replace)
        files = sorted(os.path.join(arguments.rtl, name) for name in os.listdir(arguments.rtl) if name.endswith(".sv"))
        package = os.path.join(arguments.rtl, "asq_lane_pkg.sv")
        files = [package] + [name for name in files if name != package]
        sources = [replaced.get(os.path.relpath(name), name) for name in files]
    with open(os.path.join(arguments.out, "expected_unknown.txt"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    gate_netlist.write_cell_models(arguments.cells, os.path.join(arguments.out, "cells.v"))
    list_file = os.path.join(arguments.out, "files.f")
    gate_netlist.write_file_list(list_file, os.path.join(arguments.out, "cells.v"), arguments.model,
                                 sources + [arguments.harness], os.path.abspath(arguments.out))
    if arguments.netlist:
        with open(list_file, "a") as handle:
            handle.write("+define+NETLIST\n")
    print(f"lanes-off {'netlist' if arguments.netlist else 'RTL'} run, {len(sources)} design files")


# signals known when the dump started that went unknown before it was switched off,
# apart from those expected to, and those that were expected to
def read_dump(path, expected):
    names = {}
    widths = {}
    scope = []
    start = {}
    flagged = {}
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
                    names.setdefault(code, []).append(".".join(scope + [name]))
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
            if first_values or code not in start:
                start[code] = value
            known = start[code]
            if any(bit in "xz" and known[index] in "01" for index, bit in enumerate(value)):
                flagged.setdefault(code, time)
    leaks, behind_clamps = [], []
    for code, time in flagged.items():
        for name in names[code]:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in expected):
                behind_clamps.append((time, name))
            else:
                leaks.append((time, name))
    return sorted(leaks), behind_clamps


def judge(arguments):
    log = open(os.path.join(arguments.out, "sim.log")).read()
    status = open(os.path.join(arguments.out, "sim.status")).read().strip()
    failures = []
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
        leaks, behind_clamps = read_dump(dump, expected)
        print(f"{len(behind_clamps)} signals of the lanes, their outputs and SRAM read buses went unknown, as expected")
        if not behind_clamps:
            failures.append("the lane outputs never went unknown in the dump")
        for time, name in leaks[:20]:
            print(f"unknown with the lanes off: {name} from {time} ps")
        if leaks:
            failures.append(f"{len(leaks)} always-on signals went unknown with the lanes off")
        else:
            print("no always-on signal went unknown with the lanes off")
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
