#!/usr/bin/env python3
import argparse
import pathlib
import sys

NUMBERS = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "setup_internal_wns", "hold_internal_wns",
           "setup_port_wns", "hold_port_wns", "clock_mean_arrival")
FIELDS = NUMBERS + ("setup_endpoint", "hold_endpoint", "reference_clk")


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value.strip()
    missing = [field for field in FIELDS if not figures.get(field)]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    for field in NUMBERS:
        figures[field] = float(figures[field])
    return figures


def main():
    parser = argparse.ArgumentParser(description="Summary of the flat timing runs, one per mode and corner.")
    parser.add_argument("--runs", required=True, type=pathlib.Path, help="folder with MODE/CORNER/figures.txt")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--setup-corners", required=True, nargs="+", help="corners at which setup is judged")
    parser.add_argument("--hold-corners", required=True, nargs="+", help="corners at which hold is judged")
    parser.add_argument("--summary", required=True, type=pathlib.Path)
    args = parser.parse_args()

    header = ("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "reg setup", "reg hold", "port setup",
              "port hold", "verdict", "worst setup endpoint", "worst hold endpoint")
    rows = []
    faults = []
    reference_names = []
    for mode in args.modes:
        for corner in args.corners:
            path = args.runs / mode / corner / "figures.txt"
            try:
                figures = read_figures(path)
            except (OSError, ValueError) as error:
                faults.append(f"{mode} {corner}: {error}")
                rows.append((mode, corner, "-", "-", "-", "-", "-", "-", "-", "-", "NO REPORT", "-", "-"))
                continue

            # every path is judged, ports included, since the ports count from the registers that the
            # top's own session chose; a check that is not judged at this corner is shown but cannot fail
            missed = []
            if corner in args.setup_corners and figures["setup_wns"] < 0:
                missed.append("setup")
            if corner in args.hold_corners and figures["hold_wns"] < 0:
                missed.append("hold")
            judged = corner in args.setup_corners or corner in args.hold_corners
            if missed:
                verdict = "MISSED " + "+".join(missed)
                faults.append(f"{mode} {corner}: {' and '.join(missed)} missed")
            else:
                verdict = "met" if judged else "not judged"
            reference_names.append((f"{mode} {corner}", figures["reference_clk"]))
            rows.append((mode, corner, f"{figures['setup_wns']:.1f}", f"{figures['setup_tns']:.1f}",
                         f"{figures['hold_wns']:.1f}", f"{figures['hold_tns']:.1f}",
                         f"{figures['setup_internal_wns']:.1f}", f"{figures['hold_internal_wns']:.1f}",
                         f"{figures['setup_port_wns']:.1f}", f"{figures['hold_port_wns']:.1f}", verdict,
                         figures["setup_endpoint"], figures["hold_endpoint"]))

    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    lines.append("")
    lines.append("Times are in ps. WNS and TNS cover every path, the reg columns the paths between registers and the")
    lines.append("port columns the paths from inputs and to outputs. Port budgets count from the clock register that the")
    lines.append("top's own session, with the lanes as blocks, chose as the constraints' reference:")
    lines += [f"  {run}: {name}" for run, name in reference_names]
    lines.append("Setup is judged at " + " ".join(args.setup_corners) + " and hold at " + " ".join(args.hold_corners) + ".")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append("flat timing: " + ("FAIL" if faults else "PASS"))
    text = "\n".join(lines) + "\n"
    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
