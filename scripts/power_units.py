#!/usr/bin/env python3
import argparse
import collections
import json
import os
import pathlib
import re
import statistics
import subprocess
import sys

from gated_flops import Netlist, NetlistError

ROOT = pathlib.Path(__file__).resolve().parents[1]
GROUPS = ("sequential", "combinational", "clock", "macro")
REPORT_ROWS = {"sequential": "Sequential", "combinational": "Combinational", "clock": "Clock", "macro": "Macro"}
SHARED_CLOCK = "shared clock tree"
SHARED_LOGIC = "shared logic"
UNATTRIBUTED = "unattributed"
PORTS = "ports"
SHARED_FFT = "shared in u_fft"
TOLERANCE = 0.01

# SRAM power by the specification
SRAM_ENABLED_MW = 3.0
SRAM_DISABLED_MW = 0.1

FFT_GROUPS = (
    ("lane 0", r"u_fft\.u_lane0\."),
    ("lane 1", r"u_fft\.u_lane1\."),
    ("multiplier 0", r"u_fft\.u_multiplier0\."),
    ("multiplier 1", r"u_fft\.u_multiplier1\."),
    ("operand copies", r"u_fft\.[ab][01]_[iq]_copy\["),
    ("operands", r"u_fft\.[ab][01]_[iq]\["),
    ("operand control", r"u_fft\.operand_"),
    ("tags", r"u_fft\.tag_"),
    ("multiplied and result", r"u_fft\.(multiplied|result)_"),
    ("read_data", r"u_fft\.read_data\["),
    ("port", r"u_fft\.port_"),
    ("crs", r"u_fft\.crs_"),
    ("twiddle", r"u_fft\.u_twiddle"),
    ("pss table", r"u_fft\.u_pss_table"),
    ("header", r"u_fft\.header"),
    ("packed_points", r"u_fft\.packed_points\["),
    ("saved_sample", r"u_fft\.saved_sample\["),
    ("work RAM", r"u_fft\.u_work\."),
    ("clock gates", r"u_fft\.u_\w+_gate\."),
    ("others", r"u_fft\."),
)


class PowerError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def milliwatts(watts):
    return f"{1000.0 * watts:.3f}"


def microwatts(watts):
    return f"{1e6 * watts:.1f}"


def table(headers, rows):
    lines = ["| " + " | ".join(headers) + " |", "|" + "|".join("---" for _ in headers) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return lines + [""]


# ACTIVITY
def activity_saif(source, scope, path):
    """Writes the sign-off's activity (toggles per second and share of time high, for each pin) as pin-level SAIF."""
    duration = 10 ** 12
    ports = []
    pins = collections.defaultdict(list)
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for line in pathlib.Path(source).read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        name = unescape(match.group(1))
        high = round(min(1.0, max(0.0, float(match.group(3)))) * duration)
        counts = f"(T0 {duration - high}) (T1 {high}) (TX 0) (TC {round(float(match.group(2)))})"
        if "." in name:
            instance, pin = name.rsplit(".", 1)
            pins[instance].append(f"({pin} {counts})")
        else:
            ports.append(f"({name} {counts})")
    if not pins:
        raise PowerError(f"{source}: no pin activity")
    levels = scope.split("/")
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    lines += [f"(INSTANCE {level}" for level in levels] + ["(NET"] + ports + [")"]
    for instance, entries in pins.items():
        lines += [f"(INSTANCE {instance}", "(NET"] + entries + ["))"]
    lines += [")"] * len(levels) + [")"]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return sum(len(entries) for entries in pins.values())


# TIMER RUN
def run_timer(args, out):
    report = out / "power.rpt"
    for stale in (report, out / "groups.rpt", out / "instances.tsv", out / "macro_pins.tsv"):
        stale.unlink(missing_ok=True)
    activity = args.activity
    if activity.endswith(".tcl"):
        activity = out / "activity.saif"
        print(f"activity: {activity_saif(args.activity, args.scope, activity)} pins from {args.activity}")
    environment = dict(os.environ, CHECK_DESIGN=str(args.netlist), CHECK_TOP=args.top,
                       CHECK_SPEF=str(args.spef), CHECK_SDC=" ".join(args.sdc),
                       CHECK_MACROS=" ".join(args.macros) or "none",
                       CHECK_ACTIVITY=str(activity), CHECK_SCOPE=args.scope,
                       CHECK_REPORT=str(report), CHECK_GROUPS=str(out / "groups.rpt"),
                       CHECK_INSTANCES=str(out / "instances.tsv"),
                       CHECK_MACRO_PINS=str(out / "macro_pins.tsv"))
    command = [args.timer, "-threads", str(args.threads), "-exit", str(ROOT / "scripts" / "power_units.tcl")]
    run = subprocess.run(command, env=environment, capture_output=True, text=True)
    (out / "timer.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not (out / "instances.tsv").is_file():
        print((run.stdout + run.stderr)[-2000:])
        raise PowerError(f"timer run failed (exit {run.returncode}), see {out / 'timer.log'}")
    annotation = re.search(r"unannotated\s+(\d+)", run.stdout)
    annotated = re.search(r"Annotated (\d+) pin activities", run.stdout)
    if annotated and annotation:
        print(f"activity: {annotated.group(1)} pins annotated, {annotation.group(1)} not")


def read_report(path):
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            rows[fields[0]] = [float(field) for field in fields[1:5]]
    missing = [name for name in REPORT_ROWS.values() if name not in rows]
    if missing:
        raise PowerError(f"{path}: no row for " + ", ".join(missing))
    return rows


def read_instances(path):
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            name = unescape(fields["instance"])
            instances[name] = {
                "cell": fields["cell"], "group": fields["group"],
                "internal": float(fields["internal"]), "switching": float(fields["switching"]),
                "leakage": float(fields["leakage"]), "total": float(fields["total"]),
                "outputs": {re.sub(r"\[\d+\]$", "", pin) for pin in fields["outputs"].split(",") if pin},
            }
    if not instances:
        raise PowerError(f"{path}: no instances")
    return instances


def read_macro_pins(path):
    pins = collections.defaultdict(dict)
    if not path.is_file():
        return pins
    with open(path) as handle:
        handle.readline()
        for line in handle:
            instance, pin, activity = line.rstrip("\n").split("\t")
            fields = activity.split()
            if len(fields) >= 2:
                pins[unescape(instance)][pin] = (float(fields[0]), float(fields[1]))
    return pins


# RECONCILIATION
def reconcile(instances, report):
    sums = {group: [0.0] * 4 for group in GROUPS}
    for instance in instances.values():
        if instance["group"] not in sums:
            raise PowerError(f"unknown group {instance['group']}")
        for index, key in enumerate(("internal", "switching", "leakage", "total")):
            sums[instance["group"]][index] += instance[key]
    lines = []
    for group in GROUPS:
        reported = report[REPORT_ROWS[group]][3]
        summed = sums[group][3]
        error = abs(summed - reported) / reported if reported else abs(summed)
        lines.append((group, summed, reported, error))
    cells = sum(sums[group][3] for group in ("sequential", "combinational", "clock"))
    reported = sum(report[REPORT_ROWS[group]][3] for group in ("sequential", "combinational", "clock"))
    error = abs(cells - reported) / reported if reported else 1.0
    lines.append(("standard cells", cells, reported, error))
    failed = error > TOLERANCE or reported <= 0.0
    return lines, failed


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, instances):
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.output_ports = set()
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.output_ports.add(port)
        for name, (_, pins) in netlist.instances.items():
            if name not in instances:
                raise PowerError(f"{name} is in the netlist but not in the timer's instances")
            outputs = instances[name]["outputs"]
            for pin, bits in pins.items():
                for bit in bits:
                    if bit is None:
                        continue
                    net = netlist.resolve(bit)
                    if pin in outputs:
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
        missing = set(instances) - set(netlist.instances)
        if missing:
            raise PowerError(f"{len(missing)} timer instances are not in the netlist, such as {min(missing)}")

    def fanout(self, name):
        for net in self.outputs[name]:
            for load in self.loads.get(net, ()):
                yield load[0]

    def drives_port(self, name):
        return any(re.sub(r"\[\d+\]$", "", net) in self.output_ports for net in self.outputs[name])


def common_unit(units, shared):
    if not units:
        return None
    if len(units) == 1:
        return next(iter(units))
    tops = {unit.split(".")[0] for unit in units}
    return next(iter(tops)) if len(tops) == 1 else shared


def clock_sinks(graph, instances, labels):
    """Labels of the sinks below each clock-tree instance, found by walking its output nets."""
    sinks = {}
    for root in instances:
        if instances[root]["group"] != "clock" or root in sinks:
            continue
        stack = [(root, False)]
        active = set()
        while stack:
            name, done = stack.pop()
            if name in sinks:
                continue
            children = [load for load in graph.fanout(name) if instances[load]["group"] == "clock"]
            if not done:
                active.add(name)
                stack.append((name, True))
                stack += [(child, False) for child in children if child not in sinks and child not in active]
                continue
            found = set()
            for load in graph.fanout(name):
                if instances[load]["group"] == "clock":
                    found |= sinks.get(load, set())
                elif labels(load) is not None:
                    found.add(labels(load))
            sinks[name] = found
            active.discard(name)
    return sinks


def cone_labels(graph, instances, endpoint):
    """Endpoint labels in the fanout cone of each combinational instance."""
    cones = {}
    for root in instances:
        if instances[root]["group"] != "combinational" or root in cones:
            continue
        stack = [(root, False)]
        active = set()
        while stack:
            name, done = stack.pop()
            if name in cones:
                continue
            inner = [load for load in graph.fanout(name)
                     if instances[load]["group"] == "combinational" and endpoint(load) is None]
            if not done:
                active.add(name)
                stack.append((name, True))
                stack += [(child, False) for child in inner if child not in cones and child not in active]
                continue
            found = set()
            for load in graph.fanout(name):
                label = endpoint(load)
                if label is not None:
                    found.add(label)
                else:
                    found |= cones.get(load, set())
            if graph.drives_port(name):
                found.add(PORTS)
            cones[name] = frozenset(found)
            active.discard(name)
    return cones


# ATTRIBUTION
def attribute(args, graph, instances):
    split = set(args.split)

    def named_unit(name):
        parts = name.split(".")
        if len(parts) == 1:
            return None
        if parts[0] in split and len(parts) >= 3:
            return parts[0] + "." + parts[1]
        return parts[0]

    unit = {}
    for name, instance in instances.items():
        if instance["group"] in ("sequential", "macro") or named_unit(name):
            unit[name] = named_unit(name) or UNATTRIBUTED

    sinks = clock_sinks(graph, instances, lambda name: unit.get(name))
    # A named clock gate keeps its block, and takes the unit below it within that block.
    for name, instance in instances.items():
        if instance["group"] == "clock":
            below = common_unit(sinks[name], SHARED_CLOCK)
            block = named_unit(name) and name.split(".")[0]
            if block and (below is None or below.split(".")[0] != block):
                below = block
            unit[name] = below or UNATTRIBUTED

    def endpoint(name):
        if instances[name]["group"] == "combinational" and name not in unit:
            return None
        return unit.get(name, UNATTRIBUTED)

    cones = cone_labels(graph, instances, endpoint)
    for name, instance in instances.items():
        if name not in unit:
            labels = cones.get(name, frozenset()) - {PORTS}
            if not labels and PORTS in cones.get(name, ()):
                unit[name] = PORTS
            else:
                unit[name] = common_unit(labels, SHARED_LOGIC) or UNATTRIBUTED
    return unit


def fft_group(name):
    for label, pattern in FFT_GROUPS:
        if re.match(pattern, name):
            return label
    return None


def fft_breakdown(graph, instances, unit):
    group = {name: fft_group(name) for name in instances
             if unit[name] == "u_fft" and instances[name]["group"] in ("sequential", "macro") and fft_group(name)}
    sinks = clock_sinks(graph, instances, lambda name: group.get(name))

    def endpoint(name):
        kind = instances[name]["group"]
        if kind == "clock":
            return common_unit(sinks.get(name, set()), SHARED_FFT) or "outside"
        if kind == "combinational" and not name.startswith("u_fft."):
            return None
        return group.get(name, "outside")

    cones = cone_labels(graph, instances, endpoint)
    rows = collections.defaultdict(collections.Counter)
    for name, instance in instances.items():
        if unit[name] != "u_fft":
            continue
        kind = instance["group"]
        if name in group:
            label = group[name]
        elif kind == "clock":
            label = fft_group(name) if name.startswith("u_fft.") else None
            label = label or common_unit(sinks.get(name, set()), SHARED_FFT) or SHARED_FFT
        else:
            labels = cones.get(name, frozenset()) - {"outside", PORTS}
            label = fft_group(name) if name.startswith("u_fft.") else None
            label = label or (next(iter(labels)) if len(labels) == 1 else SHARED_FFT)
        rows[label][kind] += instance["total"]
        rows[label]["leakage"] += instance["leakage"]
        rows[label]["cells"] += 1
        if kind == "sequential":
            rows[label]["registers"] += 1
    return rows


def clock_subtree(graph, instances, gate):
    buffers = collections.defaultdict(lambda: [0, 0.0])
    gates = [0, 0.0]
    sinks = collections.Counter()
    leaves = []
    stack = [gate]
    seen = set()
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        driven = 0
        for load in graph.fanout(name):
            if instances[load]["group"] == "clock":
                stack.append(load)
            else:
                sinks[instances[load]["group"]] += 1
                driven += 1
        if driven:
            leaves.append((graph.outputs[name][0] if graph.outputs[name] else name, driven))
        if name == gate:
            continue
        if instances[name]["cell"].startswith("ICG"):
            gates[0] += 1
            gates[1] += instances[name]["total"]
        else:
            buffers[instances[name]["cell"]][0] += 1
            buffers[instances[name]["cell"]][1] += instances[name]["total"]
    return buffers, gates, sinks, leaves


def register_name(name):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*$", "", name))


# REPORT
def write_report(args, out, instances, checks, unit, macro_pins, graph):
    lines = [f"# Power by unit, {args.workload}", ""]
    lines.append(f"Activity {args.activity}, netlist {args.netlist}, parasitics {args.spef}. "
                 "Figures are in mW unless marked. Each group column includes its own leakage, "
                 "and the leakage column repeats the unit's total leakage.")
    lines.append("")

    lines += ["## Check against report_power", ""]
    lines += table(("group", "sum of instances (mW)", "report_power (mW)", "difference"),
                   [(group, milliwatts(summed), milliwatts(reported), f"{100.0 * error:.3f}%")
                    for group, summed, reported, error in checks])

    rows = collections.defaultdict(collections.Counter)
    for name, instance in instances.items():
        rows[unit[name]][instance["group"]] += instance["total"]
        rows[unit[name]]["leakage"] += instance["leakage"]
        rows[unit[name]]["total"] += instance["total"]
        rows[unit[name]]["cells"] += 1
    order = sorted(rows, key=lambda name: -rows[name]["total"])
    body = [(name, milliwatts(rows[name]["sequential"]), milliwatts(rows[name]["combinational"]),
             milliwatts(rows[name]["clock"]), milliwatts(rows[name]["macro"]), milliwatts(rows[name]["total"]),
             milliwatts(rows[name]["leakage"]), rows[name]["cells"]) for name in order]
    totals = collections.Counter()
    for counter in rows.values():
        totals.update(counter)
    body.append(("total", milliwatts(totals["sequential"]), milliwatts(totals["combinational"]),
                 milliwatts(totals["clock"]), milliwatts(totals["macro"]), milliwatts(totals["total"]),
                 milliwatts(totals["leakage"]), totals["cells"]))
    lines += ["## Units", ""]
    headers = ("unit", "sequential", "combinational", "clock tree", "SRAM (estimate)", "total", "leakage", "cells")
    lines += table(headers, body)
    lines.append("Unnamed cells are given to a unit by their connections. A clock buffer or clock gate goes to the unit "
                 "of the registers and SRAMs below it, and a combinational cell to the unit of the registers, SRAMs "
                 "and clock-gate enables in its fanout cone. Where these lie in several units of one block "
                 f"(u_sss.g_group[0] and u_sss.u_metric_path) the cell goes to the block, otherwise to "
                 f"'{SHARED_CLOCK}' or '{SHARED_LOGIC}'. Cells that only feed output ports are under '{PORTS}'. "
                 "SRAM power comes from the macros' typical-only Liberty views and is an estimate.")
    lines.append("")

    # FFT REGISTER GROUPS
    fft = fft_breakdown(graph, instances, unit)
    lines += ["## u_fft by register group", ""]
    order = sorted(fft, key=lambda name: -sum(fft[name][kind] for kind in GROUPS))
    lines += table(("group", "registers", "sequential", "combinational", "clock tree", "SRAM", "total", "leakage"),
                   [(name, fft[name]["registers"], milliwatts(fft[name]["sequential"]),
                     milliwatts(fft[name]["combinational"]), milliwatts(fft[name]["clock"]),
                     milliwatts(fft[name]["macro"]), milliwatts(sum(fft[name][kind] for kind in GROUPS)),
                     milliwatts(fft[name]["leakage"])) for name in order])
    empty = [label for label, pattern in FFT_GROUPS
             if not any(re.match(pattern, name) for name in instances)]
    if empty:
        lines.append("No instance of the netlist matches " + ", ".join(empty)
                     + ": that logic has no registers of its own, and its cells are counted with the groups "
                     "that they feed.")
        lines.append("")

    # CLOCK SUBTREES
    gates = sorted(name for name in instances
                   if instances[name]["group"] == "clock" and instances[name]["cell"].startswith("ICG")
                   and name.split(".")[0] in ("u_fft", "u_crs") and "." in name)
    leaf_lines = ["gate\tnet\tfanout"]
    summary = []
    sections = []
    for gate in gates:
        buffers, nested, sinks, leaves = clock_subtree(graph, instances, gate)
        fanouts = sorted((count for _, count in leaves), reverse=True)
        summary.append((gate, milliwatts(instances[gate]["total"]), sum(count for count, _ in buffers.values()),
                        milliwatts(sum(power for _, power in buffers.values())), nested[0], milliwatts(nested[1]),
                        sum(sinks.values()), len(leaves),
                        f"{min(fanouts)}/{statistics.median(fanouts):g}/{max(fanouts)}" if fanouts else "-"))
        sections += [f"### {gate}", ""]
        sections += table(("buffer cell", "count", "power"),
                          [(cell, count, milliwatts(power)) for cell, (count, power)
                           in sorted(buffers.items(), key=lambda item: -item[1][1])] or [("none", 0, milliwatts(0.0))])
        spread = collections.Counter(fanouts)
        sections.append("Sinks: " + (", ".join(f"{count} {kind}" for kind, count in sorted(sinks.items())) or "none")
                        + f". Leaf nets: {len(leaves)}, by fanout: "
                        + (", ".join(f"{spread[size]} of {size}" for size in sorted(spread, reverse=True)) or "none")
                        + ".")
        sections.append("")
        leaf_lines += [f"{gate}\t{net}\t{count}" for net, count in sorted(leaves, key=lambda item: -item[1])]
    lines += ["## Clock trees below the u_fft and u_crs clock gates", ""]
    lines += table(("gate", "gate power", "buffers", "buffer power", "clock gates below", "their power", "sinks",
                    "leaf nets", "fanout min/median/max"), summary)
    lines.append("A gate's tree includes the trees of the clock gates below it. The clock pins of the sinks "
                 "are counted with the sinks.")
    lines.append("")
    lines += sections
    (out / "leaf_nets.tsv").write_text("\n".join(leaf_lines) + "\n")

    # SCHEDULER REGISTERS
    registers = collections.defaultdict(lambda: [0, 0.0])
    for name, instance in instances.items():
        if unit[name] == "u_sched" and instance["group"] == "sequential":
            registers[register_name(name)][0] += 1
            registers[register_name(name)][1] += instance["total"]
    lines += ["## u_sched registers", ""]
    lines += table(("register", "bits", "power", "per bit (uW)"),
                   [(name, bits, milliwatts(power), microwatts(power / bits)) for name, (bits, power)
                    in sorted(registers.items(), key=lambda item: -item[1][1])]
                   + [("all", sum(bits for bits, _ in registers.values()),
                       milliwatts(sum(power for _, power in registers.values())), "")])

    # SRAMS
    lines += ["## SRAMs", ""]
    macros = sorted(name for name in instances if instances[name]["group"] == "macro")
    body = []
    for name in macros:
        pins = macro_pins.get(name, {})
        enable, write, clock = (pins.get(pin) for pin in ("ce_in", "we_in", "clk"))
        body.append((name, instances[name]["cell"], milliwatts(instances[name]["total"]),
                     milliwatts(instances[name]["leakage"]),
                     f"{100.0 * enable[1]:.1f}" if enable else "?", f"{enable[0] / 1e6:.1f}" if enable else "?",
                     f"{100.0 * write[1]:.1f}" if write else "?", f"{clock[0] / 1e6:.0f}" if clock else "?",
                     "yes" if enable and (enable[1] > 0.0 or enable[0] > 0.0) else "no" if enable else "?"))
    lines += table(("instance", "macro", "power (estimate)", "leakage", "ce_in high (%)", "ce_in toggles (M/s)",
                    "we_in high (%)", "clk toggles (M/s)", "enabled"), body)
    lines.append("The macros' Liberty puts their internal power on the clock pin, so an SRAM whose clock runs draws "
                 "its full figure with ce_in low.")
    lines.append("")

    # TOP INSTANCES
    lines += ["## Top instances of each unit", ""]
    members = collections.defaultdict(list)
    for name, instance in instances.items():
        members[unit[name]].append(name)
    for name in sorted(members, key=lambda key: -rows[key]["total"]):
        top = sorted(members[name], key=lambda member: -instances[member]["total"])[:args.top_count]
        lines += [f"### {name}", ""]
        lines += table(("instance", "cell", "group", "power (uW)"),
                       [(member, instances[member]["cell"], instances[member]["group"],
                         microwatts(instances[member]["total"])) for member in top])
    (out / "report.md").write_text("\n".join(lines))

    with open(out / "units.tsv", "w") as handle:
        handle.write("unit\tsequential\tcombinational\tclock\tmacro\ttotal\tleakage\tcells\n")
        for name in sorted(rows, key=lambda key: -rows[key]["total"]):
            handle.write("\t".join([name] + [f"{rows[name][key]:.6e}" for key in
                                             ("sequential", "combinational", "clock", "macro", "total", "leakage")]
                                   + [str(rows[name]["cells"])]) + "\n")
    with open(out / "attribution.tsv", "w") as handle:
        handle.write("instance\tunit\n")
        for name in sorted(instances):
            handle.write(f"{name}\t{unit[name]}\n")
    return rows


# WORKLOAD TABLE
def is_enabled(activity):
    return activity != (0.0, 0.0)


def worst_node(path, supply, ground):
    worst = None
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        for line in handle:
            row = dict(zip(header, line.strip().split(",")))
            drop = float(row["Voltage"]) if ground else supply - float(row["Voltage"])
            if worst is None or drop > worst[0]:
                worst = (drop, row)
    if worst is None:
        raise PowerError(f"{path}: no node")
    return worst


def signoff_run(folder, macros):
    report = json.loads((folder / "report.json").read_text())
    checks = {name: report["checks"].get(name) for name in ("power", "ir")}
    problems = [f"{name} {check['status'] if check else 'not run'}" for name, check in checks.items()
                if not check or check["status"] != "pass"]
    figures = {name: entry["value"] for check in checks.values() if check
               for name, entry in check.get("figures", {}).items()}
    found = {"figures": figures, "problems": problems,
             "notes": [note for check in checks.values() if check for note in check.get("notes", [])]}

    liberty = 0.0
    names = []
    with open(folder / "power" / "instances.tsv") as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[1] in macros:
                names.append(fields[0])
                liberty += float(fields[5])
    found["macro_liberty_mw"] = 1e3 * liberty
    found["memories"] = names
    enables = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\.(ce_in|clk)\)" \{(\S+) (\S+)\}$')
    for line in (folder / "activity" / "activity.tcl").read_text().splitlines():
        match = pattern.match(line)
        if match and unescape(match.group(1)) in names:
            activity = (float(match.group(3)), float(match.group(4)))
            enables.setdefault(unescape(match.group(1)), {})[match.group(2)] = activity
    found["enables"] = enables

    if "ir_drop_mv" in figures and figures.get("ir_drop_pct"):
        supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] * 100.0 / 1e3
        found["rails"] = {}
        for rail in ("VDD", "VSS"):
            path = folder / "ir" / f"{rail}.voltage.csv"
            if path.is_file():
                found["rails"][rail] = (supply,) + worst_node(path, supply, rail == "VSS")
    return found


def workload_table(args):
    macros = set(json.loads((ROOT / "design.json").read_text())["macros"])
    runs = []
    failed = []
    for name, signoff, units in args.run:
        try:
            found = signoff_run(pathlib.Path(signoff), macros)
        except (OSError, ValueError, KeyError, PowerError) as error:
            raise PowerError(f"{name}: cannot read the sign-off run in {signoff}: {error}")
        failed += [f"{name}: {problem}" for problem in found["problems"]]
        unit_rows = {}
        path = pathlib.Path(units) / "units.tsv"
        if path.is_file():
            with open(path) as handle:
                handle.readline()
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    unit_rows[fields[0]] = [float(field) for field in fields[1:7]]
        else:
            failed.append(f"{name}: no {path}")
        runs.append((name, found, unit_rows))

    # Figures derived from each run, in mW
    for _, found, unit_rows in runs:
        figures = found["figures"]
        if all(key in figures for key in ("sequential_power_mw", "combinational_power_mw", "clock_power_mw")):
            figures["cells_mw"] = sum(figures[key] for key in ("sequential_power_mw", "combinational_power_mw",
                                                               "clock_power_mw"))
        figures["macro_liberty_mw"] = found["macro_liberty_mw"]
        if "macro_power_mw" in figures:
            figures["macro_fixed_mw"] = figures["macro_power_mw"] - found["macro_liberty_mw"]
        if unit_rows:
            figures["unit_cells_mw"] = 1e3 * sum(sum(row[:3]) for row in unit_rows.values())

    # Totals by the specification
    # The sign-off adds the fixed power.macro_mw to the Liberty power of every
    # SRAM, enabled or not, and its IR drop rests on that total. The
    # specification takes a flat figure for an enabled and a disabled SRAM.
    for name, found, _ in runs:
        figures = found["figures"]
        memories = found["memories"]
        missing = [key for key in ("sequential_power_mw", "combinational_power_mw", "clock_power_mw", "power_mw")
                   if key not in figures]
        missing += [f"{memory}.ce_in activity" for memory in memories
                    if "ce_in" not in found["enables"].get(memory, {})]
        if not memories:
            missing.append("SRAM in power/instances.tsv")
        if missing:
            failed.append(f"{name}: no {', '.join(missing)} for the totals")
            continue
        enabled = sum(1 for memory in memories if is_enabled(found["enables"][memory]["ce_in"]))
        figures["srams_enabled"] = enabled
        figures["srams"] = len(memories)
        figures["sram_specification_mw"] = (SRAM_ENABLED_MW * enabled
                                            + SRAM_DISABLED_MW * (len(memories) - enabled))
        figures["specification_total_mw"] = figures["cells_mw"] + figures["sram_specification_mw"]

    def figure(found, key):
        value = found["figures"].get(key)
        return f"{value:.3f}" if value is not None else "-"

    def count(found, pin, running):
        memories = found["enables"].values()
        return f"{sum(1 for pins in memories if running(pins.get(pin, (0.0, 0.0))))} of {len(memories)}"

    def enabled_count(found):
        figures = found["figures"]
        return f"{figures['srams_enabled']} of {figures['srams']}" if "srams_enabled" in figures else "-"

    names = [name for name, _, _ in runs]
    rows = []
    for rail in ("VDD", "VSS"):
        cells = []
        places = []
        for _, found, _ in runs:
            entry = found.get("rails", {}).get(rail)
            if entry:
                supply, drop, node = entry
                cells.append(f"{1e3 * drop:.2f} mV ({100.0 * drop / supply:.2f}%)")
                places.append(f"({float(node['X location']):.1f}, {float(node['Y location']):.1f}) "
                              f"{node['Layer']}, {unescape(node['Instance'])}")
            else:
                cells.append("-")
                places.append("-")
        rows.append((f"worst {rail} drop (estimate)", *cells))
        rows.append((f"{rail} worst node, x, y in um", *places))
    rows.append(("SRAMs enabled in the window (ce_in toggles)", *(enabled_count(found) for _, found, _ in runs)))
    rows.append((f"total power by the specification ({SRAM_ENABLED_MW:g} mW per enabled SRAM, "
                 f"{SRAM_DISABLED_MW:g} mW per disabled one), mW (estimate)",
                 *(figure(found, "specification_total_mw") for _, found, _ in runs)))
    rows.append(("total power as the sign-off counted it for IR, mW (estimate)",
                 *(figure(found, "power_mw") for _, found, _ in runs)))
    for key, label in (("cells_mw", "standard cells, mW"),
                       ("sram_specification_mw", "SRAMs by the specification, mW (estimate)"),
                       ("sequential_power_mw", "sequential, mW"),
                       ("combinational_power_mw", "combinational, mW"),
                       ("clock_power_mw", "clock tree, mW"),
                       ("macro_power_mw", "SRAMs as the sign-off counted them, mW (estimate)"),
                       ("macro_liberty_mw", "of which Liberty, mW (typical view)"),
                       ("macro_fixed_mw", "of which fixed power.macro_mw, mW"),
                       ("internal_power_mw", "internal, cells and SRAM Liberty, mW (estimate)"),
                       ("switching_power_mw", "switching, cells and SRAM Liberty, mW (estimate)"),
                       ("leakage_power_mw", "leakage, cells and SRAM Liberty, mW (estimate)")):
        rows.append((label, *(figure(found, key) for _, found, _ in runs)))
    rows.append(("SRAMs clocked (clk toggles)",
                 *(count(found, "clk", lambda activity: activity[0] > 0.0) for _, found, _ in runs)))
    rows.append(("window, ns", *(f"{found['figures']['workload_ns']:.0f}" if "workload_ns" in found["figures"] else "-"
                                 for _, found, _ in runs)))
    rows.append(("standard cells in the split by unit, mW", *(figure(found, "unit_cells_mw") for _, found, _ in runs)))

    lines = [f"# Power and IR drop by workload, {args.layout}", ""]
    lines.append("Each workload was run through the sign-off's power and IR checks on its own, and the same activity "
                 "was then split by unit. The sign-off's total, on which its IR drop rests, adds the fixed "
                 "power.macro_mw figure of each macro to the macros' typical-only Liberty power. The total by the "
                 f"specification takes the sign-off's standard cells with {SRAM_ENABLED_MW:g} mW for each SRAM whose "
                 f"ce_in toggles in the window and {SRAM_DISABLED_MW:g} mW for each other one. Both totals and the "
                 "IR drop are estimates. The worst node is the lowest VDD or highest VSS voltage of the whole grid.")
    lines.append("")
    lines += table(("figure", *names), rows)

    units = sorted({unit for _, _, unit_rows in runs for unit in unit_rows},
                   key=lambda unit: -max(sum(unit_rows.get(unit, [0.0] * 6)[:3]) for _, _, unit_rows in runs))
    lines += ["## Standard-cell power by unit (mW)", ""]
    lines += table(("unit", *names), [(unit, *(f"{1e3 * sum(unit_rows[unit][:3]):.3f}" if unit in unit_rows else "-"
                                                for _, _, unit_rows in runs)) for unit in units])

    lines += ["## SRAM enables", ""]
    memories = sorted({memory for _, found, _ in runs for memory in found["enables"]})
    lines += table(("instance", *(f"{name} ce_in high (%)" for name in names)),
                   [(memory, *(f"{100.0 * found['enables'][memory]['ce_in'][1]:.1f}"
                               if "ce_in" in found["enables"].get(memory, {}) else "-"
                               for _, found, _ in runs)) for memory in memories])

    lines += ["## Notes of the sign-off", ""]
    for name, found, _ in runs:
        lines += [f"- {name}: {note}" for note in found["notes"]]
    lines.append("")
    if failed:
        lines += ["## Failed", ""] + [f"- {problem}" for problem in failed] + [""]
    pathlib.Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines[:len(rows) + 8]))
    return failed


def units_main(args):
    if args.macros is None:
        args.macros = json.loads((ROOT / "design.json").read_text())["macros"]
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not args.reuse:
        run_timer(args, out)
    report = read_report(out / "groups.rpt" if (out / "groups.rpt").is_file() else out / "power.rpt")
    instances = read_instances(out / "instances.tsv")
    checks, failed = reconcile(instances, report)
    for group, summed, reported, error in checks:
        print(f"check {group}: instances {milliwatts(summed)} mW, report_power {milliwatts(reported)} mW, "
              f"difference {100.0 * error:.3f}%")
    if failed:
        raise PowerError(f"per-instance power does not reconcile with report_power within {100 * TOLERANCE:g}%")
    graph = Graph(Netlist(args.netlist), instances)
    unit = attribute(args, graph, instances)
    rows = write_report(args, out, instances, checks, unit, read_macro_pins(out / "macro_pins.tsv"), graph)
    for name in sorted(rows, key=lambda key: -rows[key]["total"]):
        counter = rows[name]
        print(f"{name:24s} seq {milliwatts(counter['sequential'])} comb {milliwatts(counter['combinational'])} "
              f"clock {milliwatts(counter['clock'])} sram {milliwatts(counter['macro'])} "
              f"total {milliwatts(counter['total'])} leakage {milliwatts(counter['leakage'])} mW")
    print(f"power_units: tables in {out / 'report.md'}")


def main():
    parser = argparse.ArgumentParser(description="Power by unit and by group, and the table of every workload.")
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units", help="standard-cell and SRAM power of one workload by unit and by group")
    units.add_argument("--netlist", required=True, help="routed netlist")
    units.add_argument("--top", default="ncs_top")
    units.add_argument("--spef", required=True)
    units.add_argument("--sdc", nargs="+", required=True)
    units.add_argument("--macros", nargs="*", help="macro Liberty names; default: design.json")
    units.add_argument("--scope", default="ncs_tb/dut", help="instance of the design in the simulation")
    units.add_argument("--activity", required=True,
                       help="pin-level SAIF, VCD, or the sign-off's activity/activity.tcl")
    units.add_argument("--workload", required=True, help="name used in the report")
    units.add_argument("--out", required=True)
    units.add_argument("--timer", default=os.environ.get("CHECK_TIMER", "openroad"))
    units.add_argument("--threads", type=int, default=1)
    units.add_argument("--split", nargs="*", default=["u_sss"], help="units whose sub-instances get rows of their own")
    units.add_argument("--top-count", type=int, default=20)
    units.add_argument("--reuse", action="store_true", help="read the timer's tables from --out instead of running it")
    workloads = commands.add_parser("table", help="one table of power and IR drop over the workloads")
    workloads.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "SIGNOFF", "UNITS"),
                           help="workload name, its sign-off folder and its units folder")
    workloads.add_argument("--layout", default="the layout", help="name of the layout in the title")
    workloads.add_argument("--out", required=True, help="markdown file")
    args = parser.parse_args()

    try:
        if args.command == "units":
            units_main(args)
            return 0
        failed = workload_table(args)
    except (NetlistError, PowerError, OSError) as error:
        print(f"power_units: {error}")
        return 2
    if failed:
        print("power_units: FAIL, " + "; ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
