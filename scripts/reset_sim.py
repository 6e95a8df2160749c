#!/usr/bin/env python3
"""Holds every reset of a netlist for its minimum length from an all-unknown start and checks the outputs."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

# clocks in ns, resets as (pin, active level, cycles, clock), wide data buses with their valid,
# and outputs left out with the reason
LEVELS = {
    "lane": {
        "top": "asq_lane",
        "clocks": {"clk": 0.943},
        "resets": [("rst", 1, 16, "clk")],
        "data": {"rd_row_data": "rd_row_valid", "sp_data": "sp_valid"},
        "exempt": {"scan_out": "the last flop of a chain may hold data without a reset, and is read only in shift"},
    },
    "top": {
        "top": "asq_top",
        "clocks": {"clk": 0.943, "ring_clk": 8.0},
        "resets": [("rst_n", 0, 16, "clk"), ("lane_rst_n", 0, 16, "clk"), ("ring_rst_n", 0, 8, "ring_clk")],
        "data": {"cons_data": "cons_valid", "cons_tile": "cons_valid", "cons_last": "cons_valid", "cons_err": "cons_valid",
                 "axi_wdata": "axi_wvalid", "axi_wlast": "axi_wvalid",
                 "axi_awaddr": "axi_awvalid", "axi_awlen": "axi_awvalid",
                 "axi_araddr": "axi_arvalid", "axi_arlen": "axi_arvalid",
                 "nbr_out_data": "nbr_out_valid"},
        "exempt": {"scan_out": "the last flop of a chain may hold data without a reset, and is read only in shift"},
    },
}
CHECK_CYCLES = 64


def setup_text(level, ports):
    lines = []
    for clock, period in level["clocks"].items():
        lines.append(f"  logic {clock}_source = 1'b0;")
        lines.append(f"  always #({period} / 2.0) {clock}_source = !{clock}_source;")
    lines.append(f"  wire check_clock = {next(iter(level['clocks']))}_source;")
    lines.append(f"  localparam int CHECK_CYCLES = {CHECK_CYCLES};")
    lines.append("")

    # each reset held for its minimum length, released on a falling edge of its clock
    holds = []
    for pin, active, cycles, clock in level["resets"]:
        lines.append(f"  logic hold_{pin} = 1'b1;")
        lines.append(f"  initial begin")
        lines.append(f"    repeat ({cycles}) @(posedge {clock}_source);")
        lines.append(f"    @(negedge {clock}_source);")
        lines.append(f"    hold_{pin} = 1'b0;")
        lines.append(f"  end")
        holds.append(f"hold_{pin}")
    lines.append(f"  wire resets_held = {' || '.join(holds)};")
    lines.append("")

    drive = {clock: f"{clock}_source" for clock in level["clocks"]}
    for pin, active, _, _ in level["resets"]:
        drive[pin] = f"hold_{pin} ? 1'b{active} : 1'b{1 - active}"
    lines.append(gate_netlist.harness_instance(level["top"], ports, drive))

    checked = [name for name, direction, _ in ports if direction == "output" and name not in level["exempt"]]
    lines.append("  function automatic int count_unknown();")
    terms = " + ".join(f"int'($isunknown({name}))" for name in checked)
    lines.append(f"    return {terms};")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  task automatic check_outputs(int cycle);")
    for name in checked:
        valid = level["data"].get(name)
        if valid:
            lines.append(f'    check_one("{name}", {valid} === 1\'b1 && $isunknown({name}), cycle);')
        else:
            lines.append(f'    check_one("{name}", $isunknown({name}), cycle);')
    lines.append("  endtask")
    lines.append(f"  localparam int CHECKED_OUTPUTS = {len(checked)};")
    return "\n".join(lines) + "\n"


def prepare(arguments):
    level = LEVELS[arguments.level]
    os.makedirs(arguments.out, exist_ok=True)
    netlist = gate_netlist.Netlist(arguments.netlist)
    ports = gate_netlist.port_declarations(netlist, level["top"])
    for pin, _, _, _ in level["resets"]:
        if pin not in dict((name, width) for name, _, width in ports):
            raise SystemExit(f"{level['top']} has no reset pin {pin}")
    with open(os.path.join(arguments.out, "setup.svh"), "w") as handle:
        handle.write(setup_text(level, ports))
    gate_netlist.write_cell_models(arguments.cells, os.path.join(arguments.out, "cells.v"))
    gate_netlist.write_file_list(os.path.join(arguments.out, "files.f"), os.path.join(arguments.out, "cells.v"),
                                 arguments.model, arguments.netlist + [arguments.harness], os.path.abspath(arguments.out))
    for pin, active, cycles, clock in level["resets"]:
        print(f"reset {pin} at {active} for {cycles} cycles of {clock}")
    for name, reason in level["exempt"].items():
        print(f"not checked: {name}, because {reason}")
    for data, valid in level["data"].items():
        print(f"checked only while {valid} is 1: {data}")


def judge(arguments):
    log = open(os.path.join(arguments.out, "sim.log")).read()
    status = open(os.path.join(arguments.out, "sim.status")).read().strip()
    failures = []
    for line in log.splitlines():
        if line.startswith(("unknown after reset", "ERROR")) or re.match(r"\d+ (of \d+ )?outputs", line):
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
