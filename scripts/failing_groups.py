#!/usr/bin/env python3
"""Group failing setup endpoints by unit and cause."""
import argparse
import collections
import csv
import re
import sys


def block(name, depth):
    parts = re.split(r"[./]", name.replace("\\", ""))
    if "/" not in name:
        return "ports"
    if not parts[0].startswith("u_"):
        return "top"
    if depth > 1 and len(parts) > 2 and parts[1].startswith(("u_", "g_")):
        return ".".join(parts[:2])
    return parts[0]


def cause(start, end, path):
    if "/" not in start or "/" not in end:
        return "port budget"
    # An endpoint that meets with ideal clocks and estimated wires fails on
    # the clock tree and the extracted wires.
    if path is None:
        return "clock, wires"
    if float(path["longest_wire_ps"]) >= 15.0 or float(path["wire_ps"]) >= 40.0:
        return "wire"
    if int(path["max_fanout"]) >= 24:
        return "fanout"
    return "logic depth"


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max":
                slacks[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    if not slacks:
        sys.exit("failing_groups: no endpoint slack in " + path)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv", help="endpoint slacks of the timing run (sta.tsv)")
    parser.add_argument("--paths", help="worst path of each failing endpoint (scripts/path_groups.tcl)")
    parser.add_argument("--after", help="endpoint slacks of a later run, read for the same endpoints")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy that name a unit")
    args = parser.parse_args()

    paths = {}
    if args.paths:
        with open(args.paths) as handle:
            for row in csv.DictReader(handle):
                paths[row["end"]] = row

    slacks = read_slacks(args.tsv)
    later = read_slacks(args.after) if args.after else {}
    groups = collections.defaultdict(list)
    for end, (slack, start) in slacks.items():
        if slack < 0.0:
            groups[(block(end, args.depth), cause(start, end, paths.get(end)))].append((slack, end, start))

    after = f" {'after ps':>9s}" if args.after else ""
    print(f"{'unit':32s} {'cause':12s} {'count':>6s} {'WNS ps':>8s} {'TNS ps':>9s}{after}  worst endpoint")
    order = sorted(groups.items(), key=lambda item: min(entry[0] for entry in item[1]))
    for (unit, reason), entries in order:
        worst = min(entries)
        tns = sum(entry[0] for entry in entries)
        if args.after:
            found = [later[entry[1]][0] for entry in entries if entry[1] in later]
            if len(found) != len(entries):
                sys.exit(f"failing_groups: {len(entries) - len(found)} endpoints of {unit} are not in {args.after}")
            after = f" {min(found):9.1f}"
        print(f"{unit:32s} {reason:12s} {len(entries):6d} {worst[0]:8.1f} {tns:9.1f}{after}  {worst[2]} to {worst[1]}")
    failing = sum(len(entries) for entries in groups.values())
    print(f"{failing} endpoints fail")


if __name__ == "__main__":
    main()
