#!/usr/bin/env python3
"""Runs the testbench with a monitor on the lane pins: the lane clock and the transfer reports."""

import argparse
import glob
import json
import os
import re
import sys


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", " ".join(word.split("=", 1)[-1] for word in plusargs.split())).strip("_")


def prepare(arguments):
    design = json.load(open(arguments.design))
    bench = design["bench"]
    rtl = [path for pattern in design["files"] for path in sorted(glob.glob(pattern))]
    tb = [path for pattern in bench["files"] for path in sorted(glob.glob(pattern))]
    if not rtl or not tb:
        sys.exit("no design or testbench files in " + arguments.design)
    period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    if len(period) != 1:
        sys.exit("no period for clk in " + arguments.design)

    # models and packages ahead of the files that use them
    files = list(arguments.model)
    files += sorted(rtl, key=lambda path: not path.endswith("_pkg.sv"))
    files += sorted(tb, key=lambda path: not path.endswith("_pkg.sv"))
    files += [arguments.monitor, arguments.harness]
    lines = [f"+define+{name}" for name in arguments.define] + [os.path.abspath(path) for path in files]
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    runs = [plusargs for plusargs in bench["plusargs"] if not arguments.only or run_name(plusargs) in arguments.only]
    if not runs:
        sys.exit("no testbench run chosen")
    names = []
    for plusargs in runs:
        name = run_name(plusargs)
        os.makedirs(os.path.join(arguments.out, name), exist_ok=True)
        with open(os.path.join(arguments.out, name, "plusargs"), "w") as handle:
            handle.write(f"{plusargs} +period_ns={period[0]}\n")
        names.append(name)
    with open(os.path.join(arguments.out, "runs.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")


def judge(arguments):
    names = open(os.path.join(arguments.out, "runs.txt")).read().split()
    failed = 0
    for name in names:
        folder = os.path.join(arguments.out, name)
        try:
            status = int(open(os.path.join(folder, "sim.status")).read())
            log = open(os.path.join(folder, "sim.log"), errors="replace").read()
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: no result ({error})")
            failed += 1
            continue
        errors = [line for line in log.splitlines() if line.startswith("ERROR")]
        passed = status == 0 and "BENCH PASS" in log and not errors
        if not passed:
            failed += 1
        print(f"{name}: pass" if passed else f"FAIL {name}" + ("" if status == 0 else f", exit status {status}"))
        for line in errors[:5]:
            print("  " + line)
        if not passed and not errors:
            print("  the run did not end: " + (log.strip().splitlines() or ["empty log"])[-1])
    print(f"{len(names) - failed} of {len(names)} runs pass")
    print(f"lane pins: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    setup = steps.add_parser("prepare")
    setup.add_argument("--design", required=True)
    setup.add_argument("--harness", required=True)
    setup.add_argument("--monitor", required=True)
    setup.add_argument("--model", action="append", default=[])
    setup.add_argument("--define", action="append", default=[], help="a damage of the harness")
    setup.add_argument("--only", nargs="*", default=[], help="runs to keep, by folder name")
    setup.add_argument("--out", required=True)
    verdict = steps.add_parser("judge")
    verdict.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
