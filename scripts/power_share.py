#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

from gated_flops import Netlist, NetlistError

ROOT = pathlib.Path(__file__).resolve().parents[1]
WORKLOADS = ("full_load", "measure", "idle")
LIMITS = {"idle": 15.0, "measure": 45.0}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
RECORD = re.compile(r"\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TB|TC|IG)\s+\d+\))+)\s*\)")


class ActivityError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_activity(path, scope):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise ActivityError(str(error))
    header = re.search(r"\(TIMESCALE\s+\d+\s*\w+\)\s*\(DURATION\s+\d+\)", text)
    if not header:
        raise ActivityError(f"{path}: no TIMESCALE and DURATION")

    # Walk down the instance path of the scope, then take its own NET block.
    position = header.end()
    for level in scope.split("/"):
        match = re.compile(r"\(INSTANCE\s+" + re.escape(level) + r"\s").search(text, position)
        if not match:
            raise ActivityError(f"{path}: no instance {level} of scope {scope}")
        position = match.end()
    block = re.compile(r"\s*\(NET\s").match(text, position)
    if not block:
        raise ActivityError(f"{path}: scope {scope} has no NET block")
    records = {}
    position = block.end()
    while True:
        record = RECORD.match(text, position)
        if not record:
            break
        records[unescape(record.group(1))] = record.group(2).strip()
        position = re.compile(r"\s*").match(text, record.end()).end()
    if not re.compile(r"\s*\)").match(text, position):
        raise ActivityError(f"{path}: cannot read the NET record at offset {position}")
    if not records:
        raise ActivityError(f"{path}: scope {scope} has no net records")
    return header.group(0), records


def pin_activity(netlist, header, records, scope, path):
    # The timer takes activity from instance pins, and the simulator writes it
    # for nets. Every pin on a net gets the net's counts.
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", header]
    levels = scope.split("/")
    lines += [f"(INSTANCE {level}" for level in levels]
    lines.append("(NET")
    lines += [f"({name} {counts})" for name, counts in records.items() if re.sub(r"\[\d+\]$", "", name) in netlist.ports]
    lines.append(")")
    annotated = 0
    pins = 0
    for instance, (_, connections) in netlist.instances.items():
        entries = []
        for pin, bits in connections.items():
            for index, bit in enumerate(bits):
                pins += 1
                counts = None if bit is None else records.get(bit) or records.get(netlist.resolve(bit))
                if counts is None:
                    continue
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                entries.append(f"({name} {counts})")
                annotated += 1
        if entries:
            lines += [f"(INSTANCE {instance}", "(NET"] + entries + ["))"]
    lines += [")"] * len(levels) + [")"]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return annotated, pins


def busy_share(netlist, records, register):
    """Share of the window in which a register holds 1, from its output net."""
    matches = [(instance, connections) for instance, (_, connections) in netlist.instances.items()
               if instance in (register, register + "_reg") or instance.startswith(register + "$")]
    if len(matches) != 1:
        raise ActivityError(f"{len(matches)} registers named {register} in the netlist")
    instance, connections = matches[0]
    for pin, inverted in (("Q", False), ("QN", True)):
        bits = connections.get(pin)
        if bits and bits[0] is not None:
            counts = records.get(bits[0]) or records.get(netlist.resolve(bits[0]))
            break
    else:
        raise ActivityError(f"{instance} has no Q or QN net")
    if counts is None:
        raise ActivityError(f"no activity for the output of {instance}")
    times = dict((key, int(value)) for key, value in re.findall(r"\((T0|T1|TX)\s+(\d+)\)", counts))
    if "T0" not in times or "T1" not in times:
        raise ActivityError(f"{instance}: cannot read {counts}")
    total = times["T0"] + times["T1"] + times.get("TX", 0)
    if total == 0 or times.get("TX", 0) > 0.01 * total:
        raise ActivityError(f"{instance}: window of {total} with {times.get('TX', 0)} unknown")
    return 100.0 * (times["T0"] if inverted else times["T1"]) / total


def standard_cell_power(report):
    totals = {}
    for line in pathlib.Path(report).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            totals[fields[0]] = float(fields[4])
    missing = [group for group in GROUPS if group not in totals]
    if missing:
        raise ActivityError(f"{report}: no row for " + ", ".join(missing))
    return totals["Sequential"] + totals["Combinational"] + totals["Clock"]


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of idle and measure as shares of full_load.")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--top", default="ncs_top")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--scope", required=True, help="instance of the design in the simulation, as tb/u_dut")
    parser.add_argument("--activity", nargs=3, required=True, metavar=("FULL_LOAD", "MEASURE", "IDLE"),
                        help="SAIF (net level) or VCD of each workload")
    parser.add_argument("--out", default=str(ROOT / "build" / "checks" / "power"))
    parser.add_argument("--busy-register", help="register whose share of time at 1 is printed for each workload")
    parser.add_argument("--busy-name", default="fft", help="name of that figure, as NAME in WORKLOAD_NAME_busy_pct")
    parser.add_argument("--timer", default=os.environ.get("CHECK_TIMER", "openroad"))
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    power = {}
    try:
        netlist = Netlist(args.netlist)
        for workload, activity in zip(WORKLOADS, args.activity):
            if activity.endswith(".vcd"):
                annotation = activity
            else:
                header, records = net_activity(activity, args.scope)
                if args.busy_register:
                    share = busy_share(netlist, records, args.busy_register)
                    print(f"FIGURE {workload}_{args.busy_name}_busy_pct {share:.1f}")
                annotation = out / f"{workload}_pins.saif"
                annotated, pins = pin_activity(netlist, header, records, args.scope, annotation)
                print(f"{workload}: {len(records)} nets, {annotated} of {pins} pins annotated")
                if annotated < 0.9 * pins:
                    raise ActivityError(f"{activity}: activity for only {annotated} of {pins} pins")

            report = out / f"power_{workload}.rpt"
            report.unlink(missing_ok=True)
            environment = dict(os.environ, CHECK_DESIGN=str(args.netlist), CHECK_TOP=args.top,
                               CHECK_SPEF=args.spef, CHECK_SDC=" ".join(args.sdc),
                               CHECK_MACROS=" ".join(args.macros) or "none",
                               CHECK_ACTIVITY=str(annotation), CHECK_SCOPE=args.scope,
                               CHECK_REPORT=str(report))
            run = subprocess.run([args.timer, "-exit", str(ROOT / "scripts" / "power.tcl")],
                                 env=environment, capture_output=True, text=True)
            (out / f"power_{workload}.log").write_text(run.stdout + run.stderr)
            if run.returncode != 0 or not report.is_file():
                print((run.stdout + run.stderr)[-2000:])
                raise ActivityError(f"power run of {workload} failed (exit {run.returncode})")
            power[workload] = standard_cell_power(report)
    except (NetlistError, ActivityError) as error:
        print(f"power_share: {error}")
        return 2

    if power["full_load"] <= 0:
        print("power_share: full_load power is zero")
        return 2
    failed = []
    for workload in WORKLOADS:
        print(f"{workload}: standard cells {1000 * power[workload]:.3f} mW")
    for workload, limit in LIMITS.items():
        share = 100.0 * power[workload] / power["full_load"]
        print(f"FIGURE {workload}_power_pct {share:.1f}")
        if share > limit:
            failed.append(f"{workload} {share:.1f}% is above {limit}%")
    if failed:
        print("power_share: FAIL, " + ", ".join(failed))
        return 1
    print("power_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
