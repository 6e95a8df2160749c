#!/usr/bin/env python3
"""Writes a copy of a DEF with one placed cell moved along its row, for the base check's failing case."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="design", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--sites", type=int, default=1)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.design).read()
site = re.search(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)
if not site:
    sys.exit(f"{args.design}: no row with a site step")
pattern = re.compile(r"^(\s*-\s+" + re.escape(args.cell) + r"\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)", re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"{args.design}: no placed cell {args.cell}")
moved = int(match.group(2)) + args.sites * int(site.group(1))
text = text[:match.start(2)] + str(moved) + text[match.end(2):]
open(args.out, "w").write(text)
print(f"{args.cell} moved from x {match.group(2)} to {moved} in {args.out}")
