#!/usr/bin/env python3
"""Compares the figures of a sign-off run and of the project's checks with the README's table."""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("readme")
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--logs", nargs="*", default=[], help="logs of the project's checks, with FIGURE lines")
parser.add_argument("--column", type=int, default=2, help="the table's result column, counted from 0")
parser.add_argument("--tolerance", type=float, default=2.0, help="percent")
args = parser.parse_args()

# MEASURED
measured = {}
try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    sys.exit(f"compare_figures: cannot read {args.report}: {error}")
measured.update({name: value for name, value in report.get("figures", {}).items() if isinstance(value, (int, float))})
for path in args.logs:
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_figures: cannot read {path}: {error}")
    for name, value in re.findall(r"^FIGURE (\S+) (-?[\d.]+)$", text, re.M):
        measured[name] = float(value)

# CLAIMED
# A row of the README's table names its figure in backticks in the last cell
# and gives the claimed number first in the result cell.
claimed = {}
for line in open(args.readme):
    cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
    if len(cells) <= args.column + 2 or not re.fullmatch(r"`\w+`", cells[-1]):
        continue
    number = re.search(r"[-+]?\d[\d,]*\.?\d*", cells[args.column])
    if number:
        name = cells[-1].strip("`")
        value = float(number[0].replace(",", ""))
        # Slacks are given in ps in the table and in ns by the sign-off run.
        if name.endswith("_ns") and re.search(r"\bps\b", cells[args.column]):
            value /= 1000.0
        claimed[name] = value
if not claimed:
    sys.exit("compare_figures: the README's table names no figure")

# COMPARE
misses = 0
for name, value in sorted(claimed.items()):
    if name not in measured:
        print(f"{name}: claimed {value:g}, not measured by this run")
        misses += 1
        continue
    found = measured[name]
    scale = max(abs(value), abs(found), 1e-9)
    apart = 100.0 * abs(found - value) / scale
    verdict = "agrees" if apart <= args.tolerance else "DIFFERS"
    misses += verdict != "agrees"
    print(f"{name}: claimed {value:g}, measured {found:g}, {verdict}")
print(f"compare_figures: {len(claimed) - misses} of {len(claimed)} figures agree")
sys.exit(1 if misses else 0)
