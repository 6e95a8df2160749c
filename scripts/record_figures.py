#!/usr/bin/env python3
"""Write runs/measured.csv from the layout measurements and the flat timing."""
import argparse
import csv
import subprocess
import sys
from pathlib import Path


def flat_rows(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    for line in lines[2:]:
        fields = line.split()
        if len(fields) < 10 or fields[1] not in ("SS", "FF", "TT"):
            continue
        mode, corner = fields[0], fields[1]
        for index, figure in ((2, "setup_wns_ps"), (3, "setup_tns_ps"), (4, "hold_wns_ps"), (5, "hold_tns_ps"),
                              (6, "register_setup_wns_ps"), (7, "register_hold_wns_ps"), (8, "port_setup_wns_ps"),
                              (9, "port_hold_wns_ps")):
            rows.append(("flat", f"{figure}_{mode}_{corner}", fields[index]))
    if not rows:
        sys.exit(f"{path}: no mode and corner rows")
    verdict = "pass" if lines[-1].endswith("PASS") else "fail"
    rows.append(("flat", "verdict", verdict))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--measure", action="append", default=[], help="level,figure,value rows")
    parser.add_argument("--flat", help="summary of the flat timing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    rows = [("run", "commit", commit or "unknown")]
    for path in args.measure:
        with open(path) as handle:
            rows += [tuple(row) for row in csv.reader(handle) if row]
    if args.flat:
        rows += flat_rows(args.flat)

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("name", "figure", "value"))
        writer.writerows(rows)
    print(f"{len(rows)} figures into {args.out}")


if __name__ == "__main__":
    main()
