#!/usr/bin/env python3
"""Sign-off power of one workload by kind of cell, threshold voltage, unit and clock tree level."""
import argparse
import collections
import json
import pathlib
import re
import sys

from gated_flops import Netlist, NetlistError

KINDS = ("logic", "logic from timing repair", "flops", "setup repair buffers and inverters",
         "hold buffers", "scan enable buffers", "clock buffers", "clock gates", "spares", "ties")
LEVELS = ("above level-1 gates", "level-1 gates", "between gate levels", "gates below level 1", "leaves")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(FILLER|TAP|DECAP|PHY_EDGE)")
REPAIR = re.compile(r"^(rebuffer|split|wire|max_cap|max_length|max_slew|load_slew|input|output|gain|fanout)\d")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
GATE = re.compile(r"^ICG")


class BreakdownError(Exception):
    pass


def flavor(cell):
    match = re.search(r"_75t_(SL|L|R)$", cell)
    if not match:
        raise BreakdownError(f"no threshold flavor in {cell}")
    return FLAVORS[match.group(1)]


def read_instances(path):
    rows = {}
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {head}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}: cannot read {line.strip()!r}")
            rows[fields[0]] = {"cell": fields[1], "internal": float(fields[2]), "switching": float(fields[3]),
                               "leakage": float(fields[4])}
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def read_table(path, key, value):
    table = {}
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(head, line.rstrip("\n").split("\t")))
            table[fields[key]] = fields[value]
    return table


class ClockTree:
    """Cells of the clock network from the clock port, each with its gate level."""

    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.loads = collections.defaultdict(list)
        for instance, (cell, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                if pin in ("A", "CLK", "clk"):
                    for bit in bits:
                        if bit is not None:
                            self.loads[netlist.resolve(bit)].append((instance, pin))
        self.level = {}
        self.sinks = collections.Counter()
        self.gates_below = collections.Counter()
        self.parent = {}
        self.direct = collections.Counter()
        for clock in clocks:
            self.walk(clock)

    def output(self, instance):
        cell, pins = self.netlist.instances[instance]
        for pin in ("Y", "GCLK"):
            if pin in pins and pins[pin] and pins[pin][0] is not None:
                return self.netlist.resolve(pins[pin][0])
        return None

    def walk(self, clock):
        stack = [(clock, 0, None)]
        while stack:
            net, level, above = stack.pop()
            for instance, pin in self.loads.get(net, []):
                cell = self.netlist.instances[instance][0]
                if GATE.match(cell) and pin == "CLK":
                    self.level[instance] = level + 1
                    self.parent[instance] = above
                    stack.append((self.output(instance), level + 1, instance))
                elif BUFFER.match(cell) and pin == "A":
                    self.level[instance] = level
                    self.parent[instance] = above
                    stack.append((self.output(instance), level, instance))
                elif pin in ("CLK", "clk"):
                    node = above
                    while node is not None:
                        self.sinks[node] += 1
                        node = self.parent[node]
                    if above is not None:
                        self.direct[above] += 1

    def place(self, instance):
        """Level of the tree that a clock cell stands at."""
        cell = self.netlist.instances[instance][0]
        level = self.level[instance]
        if GATE.match(cell):
            return "level-1 gates" if level == 1 else "gates below level 1"
        if level == 0:
            return "above level-1 gates"
        return "leaves" if self.direct[instance] else "between gate levels"

    def gate_sinks(self, instance):
        return self.sinks[instance]


def kind(name, cell, clock):
    if GATE.match(cell):
        return "clock gates"
    if name in clock.level:
        return "clock buffers"
    if cell.startswith("TIE"):
        return "ties"
    if name.startswith("spare"):
        return "spares"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("scan_en_"):
        return "scan enable buffers"
    if SEQUENTIAL.match(cell):
        return "flops"
    if REPAIR.match(name):
        return "setup repair buffers and inverters"
    if name.startswith("remap"):
        return "logic from timing repair"
    return "logic"


def report(args):
    try:
        netlist = Netlist(args.netlist)
        rows = read_instances(args.instances)
        activity = read_activity(args.activity)
        units = read_table(args.units, "instance", "unit") if args.units else {}
        setup = read_table(args.setup_slack, "instance", "slack_ps") if args.setup_slack else {}
        hold = read_table(args.hold_slack, "instance", "slack_ps") if args.hold_slack else {}
    except (OSError, NetlistError, BreakdownError, ValueError) as error:
        print(f"power_breakdown: {error}")
        return 2
    clock = ClockTree(netlist, args.clocks)
    if not clock.level:
        print(f"power_breakdown: no clock cell below ports {args.clocks}")
        return 2
    result = {"label": args.label, "by_kind": {}, "by_unit": {}, "clock": {}, "gates_on": [], "slack": {},
              "hold_buffers": {}}
    by_kind = collections.defaultdict(lambda: collections.defaultdict(float))
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_level = collections.defaultdict(lambda: collections.defaultdict(float))
    missing = 0
    for name, row in rows.items():
        cell = row["cell"]
        if cell.startswith("fakeram") or PHYSICAL.match(name) or PHYSICAL.match(cell):
            continue
        if name not in netlist.instances:
            missing += 1
            continue
        try:
            vt = flavor(cell)
        except BreakdownError as error:
            print(f"power_breakdown: {error}")
            return 2
        what = kind(name, cell, clock)
        entry = by_kind[what]
        entry["cells"] += 1
        entry[f"cells {vt}"] += 1
        entry[f"leakage {vt}"] += row["leakage"]
        for power in ("internal", "switching", "leakage"):
            entry[power] += row[power]
        unit = units.get(name, name.split(".")[0] if name.startswith("u_") else "unattributed")
        for power in ("internal", "switching", "leakage"):
            by_unit[unit][power] += row[power]
        by_unit[unit]["cells"] += 1
        if what in ("clock buffers", "clock gates"):
            place = clock.place(name)
            for power in ("internal", "switching", "leakage"):
                by_level[place][power] += row[power]
            by_level[place]["cells"] += 1
            by_level[place][f"cells {vt}"] += 1
        if vt != "RVT" and name in setup and what not in ("clock buffers", "clock gates"):
            bucket = result["slack"].setdefault(f"{what} {vt}", collections.Counter())
            slack = setup[name]
            band = "unconstrained" if slack == "none" else band_of(float(slack))
            bucket[band] += 1
            bucket[f"leakage {band}"] += row["leakage"]
        if what == "hold buffers" and name in hold:
            slack = hold[name]
            band = "unconstrained" if slack == "none" else band_of(float(slack))
            result["hold_buffers"].setdefault(band, [0, 0.0])
            result["hold_buffers"][band][0] += 1
            result["hold_buffers"][band][1] += row["leakage"]
    if missing:
        print(f"power_breakdown: {missing} instances of the power table are not in the netlist")
        return 2
    for name in sorted(clock.level):
        cell = netlist.instances[name][0]
        if GATE.match(cell):
            enable = activity.get(f"{name}.ENA")
            if enable is None:
                print(f"power_breakdown: no activity at {name}.ENA")
                return 2
            if enable[1] > 0:
                result["gates_on"].append({"gate": name, "level": clock.level[name], "duty": enable[1],
                                           "registers": clock.gate_sinks(name),
                                           "power_w": sum(rows[name][p] for p in ("internal", "switching", "leakage"))})
    result["by_kind"] = {k: dict(v) for k, v in by_kind.items()}
    result["by_unit"] = {k: dict(v) for k, v in by_unit.items()}
    result["clock"] = {k: dict(v) for k, v in by_level.items()}
    pathlib.Path(args.json).write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
    print(f"power_breakdown: {args.label}: {sum(v['cells'] for v in by_kind.values()):.0f} standard cells")
    return 0


BANDS = (0, 10, 15, 20, 30, 50, 100)


def band_of(slack):
    if slack < BANDS[0]:
        return "below 0 ps"
    for low, high in zip(BANDS, BANDS[1:]):
        if slack < high:
            return f"{low} to {high} ps"
    return f"{BANDS[-1]} ps and more"


def uw(watts):
    return f"{watts * 1e6:,.1f}"


def table(args):
    runs = []
    for path in args.runs:
        try:
            runs.append(json.loads(pathlib.Path(path).read_text()))
        except (OSError, ValueError) as error:
            print(f"power_breakdown: {path}: {error}")
            return 2
    lines = []
    labels = [run["label"] for run in runs]

    lines += ["## Standard cells by kind (uW)", ""]
    head = ["kind"] + [f"{label} {what}" for label in labels for what in ("cells", "leakage", "dynamic")]
    lines += ["| " + " | ".join(head) + " |", "|" + "---|" * len(head)]
    totals = [collections.Counter() for _ in runs]
    for what in KINDS:
        row = [what]
        for run, total in zip(runs, totals):
            entry = run["by_kind"].get(what, {})
            row += [f"{entry.get('cells', 0):,.0f}", uw(entry.get("leakage", 0)),
                    uw(entry.get("internal", 0) + entry.get("switching", 0))]
            total["cells"] += entry.get("cells", 0)
            total["leakage"] += entry.get("leakage", 0)
            total["dynamic"] += entry.get("internal", 0) + entry.get("switching", 0)
        lines.append("| " + " | ".join(row) + " |")
    lines.append("| total | " + " | ".join(f"{t['cells']:,.0f} | {uw(t['leakage'])} | {uw(t['dynamic'])}"
                                          for t in totals) + " |")

    lines += ["", "## Leakage by kind and threshold voltage (cells / uW)", ""]
    head = ["kind"] + [f"{label} {vt}" for label in labels for vt in ("RVT", "LVT", "SLVT")]
    lines += ["| " + " | ".join(head) + " |", "|" + "---|" * len(head)]
    for what in KINDS:
        row = [what]
        for run in runs:
            entry = run["by_kind"].get(what, {})
            for vt in ("RVT", "LVT", "SLVT"):
                row.append(f"{entry.get(f'cells {vt}', 0):,.0f} / {uw(entry.get(f'leakage {vt}', 0))}")
        lines.append("| " + " | ".join(row) + " |")

    lines += ["", "## Clock network by level of the tree (uW)", ""]
    head = ["level"] + [f"{label} {what}" for label in labels for what in ("cells", "internal", "switching", "leakage")]
    lines += ["| " + " | ".join(head) + " |", "|" + "---|" * len(head)]
    for level in LEVELS:
        row = [level]
        for run in runs:
            entry = run["clock"].get(level, {})
            row += [f"{entry.get('cells', 0):,.0f}", uw(entry.get("internal", 0)), uw(entry.get("switching", 0)),
                    uw(entry.get("leakage", 0))]
        lines.append("| " + " | ".join(row) + " |")

    lines += ["", "## By unit (uW)", ""]
    units = sorted({unit for run in runs for unit in run["by_unit"]})
    head = ["unit"] + [f"{label} {what}" for label in labels for what in ("internal", "switching", "leakage")]
    lines += ["| " + " | ".join(head) + " |", "|" + "---|" * len(head)]
    for unit in units:
        row = [unit]
        for run in runs:
            entry = run["by_unit"].get(unit, {})
            row += [uw(entry.get("internal", 0)), uw(entry.get("switching", 0)), uw(entry.get("leakage", 0))]
        lines.append("| " + " | ".join(row) + " |")

    for run in runs:
        lines += ["", f"## Clock gates with their enable on, {run['label']}", ""]
        if not run["gates_on"]:
            lines.append("None.")
            continue
        lines += ["| gate | level | enable duty | registers and SRAMs below | gate power (uW) |", "|---|---|---|---|---|"]
        for gate in sorted(run["gates_on"], key=lambda g: -g["duty"] * g["registers"]):
            lines.append(f"| `{gate['gate']}` | {gate['level']} | {gate['duty']:.4f} | {gate['registers']} | "
                         f"{uw(gate['power_w'])} |")

    for run in runs:
        if run["slack"]:
            lines += ["", f"## LVT and SLVT cells by setup slack at their output, {run['label']} (cells / uW of leakage)",
                      ""]
            bands = ["below 0 ps"] + [f"{low} to {high} ps" for low, high in zip(BANDS, BANDS[1:])] + \
                    [f"{BANDS[-1]} ps and more", "unconstrained"]
            lines += ["| cells | " + " | ".join(bands) + " |", "|" + "---|" * (len(bands) + 1)]
            for what in sorted(run["slack"]):
                bucket = run["slack"][what]
                lines.append(f"| {what} | " + " | ".join(
                    f"{bucket.get(band, 0)} / {uw(bucket.get('leakage ' + band, 0))}" for band in bands) + " |")
        if run["hold_buffers"]:
            lines += ["", f"## Hold buffers by hold slack at FF at their output, {run['label']}", "",
                      "| hold slack | buffers | leakage (uW) |", "|---|---|---|"]
            for band, (count, leakage) in sorted(run["hold_buffers"].items()):
                lines.append(f"| {band} | {count} | {uw(leakage)} |")
    text = "\n".join(lines) + "\n"
    if args.out:
        pathlib.Path(args.out).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("report")
    one.add_argument("--label", required=True)
    one.add_argument("--netlist", required=True)
    one.add_argument("--instances", required=True, help="power/instances.tsv of the sign-off's power check")
    one.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    one.add_argument("--units", help="attribution.tsv of scripts/power_units.py")
    one.add_argument("--setup-slack", help="scripts/cell_slack.tcl at SS")
    one.add_argument("--hold-slack", help="scripts/cell_slack.tcl at FF")
    one.add_argument("--clocks", nargs="+", default=["clk", "pclk"], help="clock ports")
    one.add_argument("--json", required=True)
    many = commands.add_parser("table")
    many.add_argument("runs", nargs="+")
    many.add_argument("--out")
    args = parser.parse_args()
    return report(args) if args.command == "report" else table(args)


if __name__ == "__main__":
    sys.exit(main())
