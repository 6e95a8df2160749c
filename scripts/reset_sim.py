#!/usr/bin/env python3
"""Holds every reset of a netlist for its minimum length from an all-unknown start and checks the outputs."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

# clocks in ns, resets as (pin, active level, cycles, clock) in phases that run one after the other,
# wide data buses with their valid, and outputs left out with the reason
# Each phase holds its resets alone, the others released, so that the power-on phase shows that rst_n
# reaches the lanes through the lane reset without help from lane_rst_n.
LEVELS = {
    "lane": {
        "top": "asq_lane",
        "clocks": {"clk": 0.943},
        "phases": [("power-on reset", [("rst", 1, 16, "clk")])],
        "data": {"rd_row_data": "rd_row_valid", "sp_data": "sp_valid"},
        "exempt": {"scan_out": "the last flop of a chain may hold data without a reset, and is read only in shift"},
    },
    "top": {
        "top": "asq_top",
        "clocks": {"clk": 0.943, "ring_clk": 8.0},
        "phases": [("power-on reset", [("rst_n", 0, 16, "clk"), ("ring_rst_n", 0, 8, "ring_clk")]),
                   ("lane reset", [("lane_rst_n", 0, 16, "clk")])],
        "data": {"cons_data": "cons_valid", "cons_tile": "cons_valid", "cons_last": "cons_valid", "cons_err": "cons_valid",
                 "axi_wdata": "axi_wvalid", "axi_wlast": "axi_wvalid",
                 "axi_awaddr": "axi_awvalid", "axi_awlen": "axi_awvalid",
                 "axi_araddr": "axi_arvalid", "axi_arlen": "axi_arvalid",
                 "nbr_out_data": "nbr_out_valid"},
        "exempt": {"scan_out": "the last flop of a chain may hold data without a reset, and is read only in shift"},
    },
}

# four times the longest settling time after a release (lost marking, 16 cycles)
CHECK_CYCLES = 64

# valid and ready flops of both levels, known by the name of the register they were made from
HANDSHAKE_FLOP = re.compile(r"(valid|ready)$")


def register_name(instance):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", instance)).split(".")[-1]


def reference(path):
    return ".".join(part if re.fullmatch(r"[A-Za-z_]\w*", part) else f"\\{part} " for part in path)


def handshake_flops(netlist, top):
    found = []

    def walk(module, path):
        for name, (master, pins) in module.instances.items():
            if master in netlist.modules:
                walk(netlist.modules[master], path + [name])
            elif re.match(r"(SDFH|DFF)", master) and "QN" in pins and HANDSHAKE_FLOP.search(register_name(name)):
                found.append(path + [name])
    walk(netlist.modules[top], [])
    return found


def setup_text(level, ports, flops):
    lines = []
    for clock, period in level["clocks"].items():
        lines.append(f"  logic {clock}_source = 1'b0;")
        lines.append(f"  always #({period} / 2.0) {clock}_source = !{clock}_source;")
    lines.append(f"  wire check_clock = {next(iter(level['clocks']))}_source;")
    lines.append(f"  localparam int CHECK_CYCLES = {CHECK_CYCLES};")
    lines.append(f"  localparam int PHASES = {len(level['phases'])};")
    names = ", ".join(f'"{name}"' for name, _ in level["phases"])
    lines.append(f"  localparam string PHASE_NAME [PHASES] = '{{{names}}};")
    lines.append("")

    # the first phase holds its resets from time 0, later ones assert theirs on a falling edge
    resets = [reset for _, phase in level["phases"] for reset in phase]
    for index, (_, phase) in enumerate(level["phases"]):
        for pin, _, _, _ in phase:
            lines.append(f"  logic hold_{pin} = 1'b{1 if index == 0 else 0};")
    lines.append("")
    lines.append("  task automatic apply_phase(int phase);")
    lines.append("    case (phase)")
    for index, (_, phase) in enumerate(level["phases"]):
        lines.append(f"      {index}: begin")
        if index:
            clock = phase[0][3]
            lines.append(f"        @(negedge {clock}_source);")
            for pin, _, _, _ in phase:
                lines.append(f"        hold_{pin} = 1'b1;")
        lines.append("        fork")
        for pin, _, cycles, clock in phase:
            lines.append(f"          begin repeat ({cycles}) @(posedge {clock}_source); @(negedge {clock}_source); "
                         f"hold_{pin} = 1'b0; end")
        lines.append("        join")
        lines.append("      end")
    lines.append("    endcase")
    lines.append("  endtask")
    lines.append("")

    drive = {clock: f"{clock}_source" for clock in level["clocks"]}
    for pin, active, _, _ in resets:
        drive[pin] = f"hold_{pin} ? 1'b{active} : 1'b{1 - active}"
    lines.append(gate_netlist.harness_instance(level["top"], ports, drive))

    checked = [name for name, direction, _ in ports if direction == "output" and name not in level["exempt"]]
    lines.append("  function automatic int count_unknown();")
    terms = " + ".join(f"int'($isunknown({name}))" for name in checked)
    lines.append(f"    return {terms};")
    lines.append("  endfunction")
    lines.append("  function automatic int count_unknown_flops();")
    terms = " + ".join(f"int'($isunknown(dut.{reference(path)}.QN))" for path in flops) or "0"
    lines.append(f"    return {terms};")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  task automatic check_outputs(string phase, int cycle);")
    for name in checked:
        valid = level["data"].get(name)
        if valid:
            lines.append(f'    check_one(phase, "{name}", {valid} === 1\'b1 && $isunknown({name}), cycle);')
        else:
            lines.append(f'    check_one(phase, "{name}", $isunknown({name}), cycle);')
    for path in flops:
        lines.append(f'    check_one(phase, "{".".join(path)}", $isunknown(dut.{reference(path)}.QN), cycle);')
    lines.append("  endtask")
    lines.append(f"  localparam int CHECKED_OUTPUTS = {len(checked)};")
    lines.append(f"  localparam int CHECKED_FLOPS = {len(flops)};")
    return "\n".join(lines) + "\n"


def prepare(arguments):
    level = LEVELS[arguments.level]
    os.makedirs(arguments.out, exist_ok=True)
    netlist = gate_netlist.Netlist(arguments.netlist)
    ports = gate_netlist.port_declarations(netlist, level["top"])
    names = dict((name, width) for name, _, width in ports)
    for _, phase in level["phases"]:
        for pin, _, _, _ in phase:
            if pin not in names:
                raise SystemExit(f"{level['top']} has no reset pin {pin}")
    flops = handshake_flops(netlist, level["top"])
    with open(os.path.join(arguments.out, "setup.svh"), "w") as handle:
        handle.write(setup_text(level, ports, flops))
    gate_netlist.write_cell_models(arguments.cells, os.path.join(arguments.out, "cells.v"))
    gate_netlist.write_file_list(os.path.join(arguments.out, "files.f"), os.path.join(arguments.out, "cells.v"),
                                 arguments.model, arguments.netlist + [arguments.harness], os.path.abspath(arguments.out))
    for name, phase in level["phases"]:
        held = ", ".join(f"{pin} at {active} for {cycles} cycles of {clock}" for pin, active, cycles, clock in phase)
        print(f"{name}: {held}, the other resets released")
    for name, reason in level["exempt"].items():
        print(f"not checked: {name}, because {reason}")
    for data, valid in level["data"].items():
        print(f"checked only while {valid} is 1: {data}")
    print(f"valid and ready flops checked: {len(flops)}")


def judge(arguments):
    log = open(os.path.join(arguments.out, "sim.log")).read()
    status = open(os.path.join(arguments.out, "sim.status")).read().strip()
    failures = []
    for line in log.splitlines():
        if line.startswith(("unknown after", "ERROR")) or re.match(r"(\d+ (of \d+ )?(outputs|valid)|[a-z -]+: \d+ outputs)", line):
            print(line)
    if status != "0":
        failures.append(f"simulation exit status {status}")
    if not re.search(r"^reset check passed", log, flags=re.M):
        failures.append("simulation did not report a pass")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"reset simulation {arguments.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", choices=sorted(LEVELS), required=True)
    setup.add_argument("--netlist", action="append", required=True)
    setup.add_argument("--model", action="append", default=[])
    setup.add_argument("--cells", required=True, help="folder of the kit's cell models")
    setup.add_argument("--harness", required=True)
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--level", choices=sorted(LEVELS), required=True)
    verdict.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
