#!/usr/bin/env python3
"""Traces the scan chains of a netlist from its SI pins and shifts patterns through them in the simulator."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

# shift mode of each level, with every clock port on the one shift clock
LEVELS = {
    "lane": {
        "top": "asq_lane",
        "drive": {"clk": "shift_clk", "scan_en": "1'b1", "rst": "1'b1"},
    },
    "top": {
        "top": "asq_top",
        "drive": {
            "clk": "shift_clk", "ring_clk": "shift_clk", "scan_en": "1'b1", "test_mode": "1'b1",
            "rst_n": "1'b0", "ring_rst_n": "1'b0", "lane_rst_n": "1'b1", "lane_iso_en": "1'b0",
        },
    },
}


def reported_lengths(paths):
    lengths = {}
    for path in paths:
        with open(path) as handle:
            for match in re.finditer(r"scan chain (\d+): (\d+) (?:flops|registers)", handle.read()):
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# the chain index inside a hardened block, from the block's own trace, by the first flop of the chain
def block_chains(netlist, module):
    tracer = gate_netlist.ScanTracer(netlist, module)
    width = dict((name, width) for name, _, width in gate_netlist.port_declarations(netlist, module))["scan_in"]
    first = {}
    for index in range(width):
        flops, _, error = tracer.chain(index)
        if flops and not error:
            first[flops[0][2]] = index
    return first


def prepare(arguments):
    level = LEVELS[arguments.level]
    top = level["top"]
    os.makedirs(arguments.out, exist_ok=True)
    netlist = gate_netlist.Netlist(arguments.netlist)
    tracer = gate_netlist.ScanTracer(netlist, top)
    ports = gate_netlist.port_declarations(netlist, top)
    chains = dict((name, width) for name, _, width in ports)["scan_in"]
    reported = reported_lengths(arguments.report)
    block_reports = dict(item.split("=", 1) for item in arguments.block_report)
    block_lengths = {module: reported_lengths([path]) for module, path in block_reports.items()}
    block_firsts = {}

    # trace every chain and compare it with the flow's own count
    rows, problems, lengths, inversions = [], [], [], []
    stitched = 0
    for chain in range(chains):
        flops, inversion, error = tracer.chain(chain)
        clocks = sorted({str(tracer.source(path, netlist.pin_net(path[-1][1], instance, "CLK")))
                         for _, path, instance in flops})
        expected = reported.get(chain)

        # a chain stays in one block, and a block's chain is compared with the block's own report
        blocks = sorted({path[1][0] if len(path) > 1 else top for _, path, _ in flops})
        block = blocks[0] if len(blocks) == 1 else "-"
        if len(blocks) > 1:
            problems.append(f"chain {chain} runs through {', '.join(blocks)}")
        elif flops and len(flops[0][1]) > 1 and expected is None:
            module = flops[0][1][1][1].name
            if module in block_lengths:
                if module not in block_firsts:
                    block_firsts[module] = block_chains(netlist, module)
                inner = block_firsts[module].get(flops[0][2])
                expected = block_lengths[module].get(inner)
                if inner is None or expected is None:
                    problems.append(f"chain {chain} in {block} matches no chain of the report of {module}")
        if error:
            problems.append(f"chain {chain} {error}")
        elif expected is not None and expected != len(flops):
            problems.append(f"chain {chain} has {len(flops)} flops in the netlist and {expected} in the flow's report")
        if len(clocks) > 1:
            problems.append(f"chain {chain} mixes the clocks {', '.join(clocks)}")
        spares = [instance for _, _, instance in flops if instance.startswith("spare_")]
        if spares:
            problems.append(f"chain {chain} holds {len(spares)} spare flops, such as {spares[0]}")
        stitched += len(flops)
        # a broken chain is still shifted at the flow's length, so that the simulation shows the fault too
        length = len(flops) if not error or expected is None else expected
        lengths.append(length)
        inversions.append(inversion if not error else length % 2)
        rows.append((chain, len(flops), "-" if expected is None else expected, inversion, block, " ".join(clocks),
                     error or "scan_out reached"))

    flops = netlist.flops(top)
    # spare flops for metal-only changes stay off the chains
    scan_flops = sum(1 for _, module, instance in flops
                     if module.instances[instance][0].startswith("SDFH") and not instance.startswith("spare_"))
    if not problems and stitched != scan_flops:
        problems.append(f"the chains hold {stitched} of {scan_flops} scan flops")

    # shift needs every clock gate held open by scan_en
    gates = tracer.clock_gates()
    closed = [(name, source) for name, source in gates if source != "scan_en"]
    if closed:
        shown = "; ".join(f"{name} from {source}" for name, source in closed[:4])
        problems.append(f"{len(closed)} of {len(gates)} clock gates take their test enable from elsewhere than "
                        f"scan_en ({shown}{', ...' if len(closed) > 4 else ''})")

    print(f"{'chain':>5} {'traced':>7} {'reported':>8} {'invert':>6}  {'block':<8}  clock  end")
    for row in rows:
        print(f"{row[0]:>5} {row[1]:>7} {row[2]:>8} {row[3]:>6}  {row[4]:<8}  {row[5]}  {row[6]}")
    print(f"scan flops {scan_flops}, in chains {stitched}, flops of every kind {len(flops)}")
    for problem in problems:
        print(f"trace: {problem}")

    with open(os.path.join(arguments.out, "setup.svh"), "w") as handle:
        handle.write(f"  localparam int CHAINS = {chains};\n")
        handle.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        handle.write(f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(bit) for bit in inversions)}}};\n")
        handle.write(f"  localparam int SEGMENT = {max(lengths) + 16};\n\n")
        handle.write(f"  logic [{chains - 1}:0] scan_in;\n")
        drive = dict(level["drive"], scan_in="scan_in")
        handle.write(gate_netlist.harness_instance(top, ports, drive))
    gate_netlist.write_cell_models(arguments.cells, os.path.join(arguments.out, "cells.v"))
    gate_netlist.write_file_list(os.path.join(arguments.out, "files.f"), os.path.join(arguments.out, "cells.v"),
                                 arguments.model, arguments.netlist + [arguments.harness], os.path.abspath(arguments.out))
    with open(os.path.join(arguments.out, "trace.json"), "w") as handle:
        json.dump({"level": arguments.level, "lengths": lengths, "inversions": inversions, "problems": problems}, handle,
                  indent=1)


def judge(arguments):
    with open(os.path.join(arguments.out, "trace.json")) as handle:
        trace = json.load(handle)
    failures = [f"trace: {problem}" for problem in trace["problems"]]
    log = open(os.path.join(arguments.out, "sim.log")).read()
    status = open(os.path.join(arguments.out, "sim.status")).read().strip()
    for line in log.splitlines():
        if line.startswith("chain "):
            print(line)
    if status != "0":
        failures.append(f"simulation exit status {status}")
    if not re.search(r"^scan shift passed on \d+ chains", log, flags=re.M):
        failures.append("simulation did not report a pass")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"scan shift {trace['level']}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", choices=sorted(LEVELS), required=True)
    setup.add_argument("--netlist", action="append", required=True)
    setup.add_argument("--model", action="append", default=[])
    setup.add_argument("--cells", required=True, help="folder of the kit's cell models")
    setup.add_argument("--report", action="append", default=[], help="flow log with the chain lengths")
    setup.add_argument("--block-report", action="append", default=[],
                       help="MODULE=LOG: flow log with the chain lengths of a hardened block")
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
