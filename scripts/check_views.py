#!/usr/bin/env python3
"""Reads the block's GDS back in KLayout, and holds tool logs to a list of expected warnings."""

import argparse
import pathlib
import re
import sys

MESSAGE = re.compile(r"\[(WARNING|ERROR|CRITICAL)\s+([A-Z]+-\d+)\]|^\s*(Warning|Error)\b", re.I)


def read_expected(path):
    expected = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            number, reason = (line.split(None, 1) + [""])[:2]
            if not reason:
                raise ValueError("%s: %s has no reason" % (path, number))
            expected[number] = reason
    return expected


def check_logs(args):
    expected = read_expected(args.expected)
    unexpected = 0
    for log in args.logs:
        seen = {}
        for line in open(log, errors="replace"):
            match = MESSAGE.search(line)
            if not match:
                continue
            kind, number = match.group(1), match.group(2)
            if kind and kind.upper() == "WARNING" and number in expected:
                seen[number] = seen.get(number, 0) + 1
                continue
            unexpected += 1
            if unexpected <= 20:
                print("%s: %s" % (log, line.rstrip()))
        if seen:
            print("%s: expected %s" % (log, ", ".join("%s x%d" % item for item in sorted(seen.items()))))
    if unexpected:
        print("views: %d unexpected errors or warnings" % unexpected)
        return 1
    return 0


def netlist_ports(path):
    ports = set()
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                                 open(path).read(), re.M):
        if high:
            ports.update("%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            ports.add(name)
    return ports


def check_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    problems = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print("views: top cells %s, not %s alone" % (tops, args.top))
        return 1
    top = layout.top_cell()

    # OUTLINE
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(args.def_file).read(20000), re.M)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read(2000)).group(1))
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    box = top.dbbox()
    if max(abs(box.left - x0), abs(box.bottom - y0), abs(box.right - x1), abs(box.top - y1)) > layout.dbu:
        problems.append("outline %s, the DEF's die is (%g,%g;%g,%g)" % (box, x0, y0, x1, y1))

    # CELLS
    # Only the SRAMs may be empty, since the platform has no layout of them.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    others = [name for name in empty if not re.match(args.empty, name)]
    if others:
        problems.append("empty cells that are no SRAM: %s" % " ".join(others))
    srams = sum(1 for inst in top.each_inst() if re.match(args.empty, inst.cell.name))

    # PIN LABELS
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    ports = netlist_ports(args.netlist) | set(args.supplies)
    if labels != ports:
        missing = sorted(ports - labels)
        extra = sorted(labels - ports)
        problems.append("pin labels differ from the ports: %d missing (%s), %d extra (%s)" % (
            len(missing), " ".join(missing[:5]), len(extra), " ".join(extra[:5])))

    print("views: GDS %s, top %s of %.3f x %.3f um, %d cells, %d layers, %d instances in the top (%d SRAMs in %d empty cells), %d pin labels" % (
        pathlib.Path(args.gds).name, args.top, box.width(), box.height(), layout.cells(), layout.layers(),
        top.child_instances(), srams, len(empty), len(labels)))
    for problem in problems:
        print("views: %s" % problem)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds", help="read a GDS back and compare it with the DEF and netlist")
    gds.add_argument("gds")
    gds.add_argument("--def", dest="def_file", required=True)
    gds.add_argument("--netlist", required=True)
    gds.add_argument("--top", default="ncs_top")
    gds.add_argument("--supplies", nargs="*", default=["VDD", "VSS"])
    gds.add_argument("--empty", default=r"fakeram", help="pattern of the cells that may be empty")
    logs = commands.add_parser("logs", help="fail on errors and on warnings that are not expected")
    logs.add_argument("logs", nargs="+")
    logs.add_argument("--expected", required=True)
    args = parser.parse_args()
    try:
        return check_gds(args) if args.command == "gds" else check_logs(args)
    except (OSError, ValueError, AttributeError) as error:
        print("views: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
