#!/usr/bin/env python3
"""Lists the scan chains of a gate-level netlist of ncs_top, in shift order."""

import argparse
import re
import sys
from collections import defaultdict

from check_layout import APB_CHAINS, CORE_CHAINS, clock_domain

REPEATER = re.compile(r"(BUF|INV|CKINV|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
SCAN_FLOP = "SDFH"


def plain_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    """Nets of one flat module, with the ports as members named PIN, as in a DEF."""

    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        self.components = {}
        self.nets = defaultdict(list)
        self.pin_net = {}
        self.ports = {}
        aliases = {}
        for statement in text.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declaration:
                direction, high, low, name = declaration.groups()
                name = plain_name(name)
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports["%s[%d]" % (name, bit)] = direction
                continue
            alias = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if alias:
                aliases[plain_name(alias.group(1))] = plain_name(alias.group(2))
                continue
            instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not instance or instance.group(1) in ("module", "wire", "input", "output"):
                continue
            master, name, body = instance.groups()
            name = plain_name(name)
            self.components[name] = (master, None)
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                if net and not re.match(r"\d+'", net):
                    self.connect(name, pin, plain_name(net))
        for port in self.ports:
            self.connect("PIN", port, port)
        for left, right in aliases.items():
            for inst, pin in self.nets.pop(left, []):
                self.connect(inst, pin, right)

    def connect(self, inst, pin, net):
        self.nets[net].append((inst, pin))
        self.pin_net[(inst, pin)] = net

    def master(self, inst):
        return self.components.get(inst, ("", None))[0]


def clock_drivers(netlist):
    # What check_layout traces a clock through: clock gates and repeaters
    drivers = {}
    for net, members in netlist.nets.items():
        for inst, pin in members:
            master = netlist.master(inst)
            if pin == "GCLK":
                drivers[net] = (inst, "CLK")
            elif pin == "Y" and re.match(r"(BUF|INV|CKINV|HB)", master):
                drivers[net] = (inst, "A")
    return drivers


def loads_through_repeaters(netlist, net):
    # (inst, pin, inversions) at the far side of any buffers and inverters
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in netlist.nets.get(current, []):
            if inst == "PIN":
                if netlist.ports.get(pin) == "output":
                    found.append((inst, pin, inversions))
                continue
            master = netlist.master(inst)
            if pin == "A" and REPEATER.match(master):
                output = netlist.pin_net.get((inst, "Y"))
                if output is not None:
                    pending.append((output, inversions + (1 if INVERTER.match(master) else 0)))
            elif pin not in ("Y", "QN", "Q", "GCLK"):
                found.append((inst, pin, inversions))
    return found


def trace_chain(netlist, index):
    """Flops from scan_in to scan_out, and the inversions along the way."""
    net = netlist.pin_net.get(("PIN", "scan_in[%d]" % index))
    end = ("PIN", "scan_out[%d]" % index)
    flops = []
    inversions = 0
    while net is not None:
        following = [load for load in loads_through_repeaters(netlist, net) if load[1] == "SI" or load[:2] == end]
        if len(following) != 1:
            raise ValueError("chain %d forks or breaks after %d flops" % (index, len(flops)))
        inst, pin, passed = following[0]
        inversions += passed
        if (inst, pin) == end:
            return flops, inversions
        if inst in flops:
            raise ValueError("chain %d loops at %s" % (index, inst))
        flops.append(inst)
        inversions += 1  # SDFH drives QN
        net = netlist.pin_net.get((inst, "QN"))
    raise ValueError("chain %d does not reach scan_out[%d]" % (index, index))


def scan_enable_tree(netlist):
    """Repeaters on each level below scan_en, the pins that it reaches, their
    depths, and the pins that see it inverted."""
    levels = []
    sinks = defaultdict(int)
    depths = set()
    inverted = []
    pending = [(netlist.pin_net.get(("PIN", "scan_en")), 0)]
    while pending:
        repeaters = []
        following = []
        for net, inversions in pending:
            for inst, pin in netlist.nets.get(net, []):
                if inst == "PIN":
                    continue
                master = netlist.master(inst)
                if pin == "A" and REPEATER.match(master):
                    repeaters.append(inst)
                    output = netlist.pin_net.get((inst, "Y"))
                    if output is not None:
                        following.append((output, inversions + (1 if INVERTER.match(master) else 0)))
                elif pin != "Y":
                    sinks["%s %s" % (re.sub(r"x\w+$", "", master), pin)] += 1
                    depths.add(len(levels))
                    if inversions % 2:
                        inverted.append("%s/%s" % (inst, pin))
        if repeaters:
            levels.append(repeaters)
        pending = following
    return levels, sinks, depths, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", help="chain list to write")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    drivers = clock_drivers(netlist)
    scan_flops = {name for name, (master, _) in netlist.components.items() if master.startswith(SCAN_FLOP)}

    # CHAINS
    chains = []
    problems = []
    for index in range(CORE_CHAINS + APB_CHAINS):
        try:
            flops, inversions = trace_chain(netlist, index)
        except ValueError as error:
            problems.append(str(error))
            continue
        clocks = {clock_domain(netlist, netlist.pin_net.get((flop, "CLK")), drivers) for flop in flops}
        wanted = "clk" if index < CORE_CHAINS else "pclk"
        if clocks != {wanted}:
            problems.append("chain %d holds flops of %s, not of %s alone" % (index, sorted(map(str, clocks)), wanted))
            continue
        chains.append((index, wanted, flops, inversions % 2 == 1))
    stitched = {flop for _, _, flops, _ in chains for flop in flops}
    missing = sorted(scan_flops - stitched)
    if missing:
        problems.append("%d scan flops on no chain, such as %s" % (len(missing), missing[0]))

    # SCAN ENABLE
    levels, sinks, depths, inverted = scan_enable_tree(netlist)
    if inverted:
        problems.append("scan_en reaches %d pins inverted, such as %s" % (len(inverted), inverted[0]))
    if not depths:
        problems.append("scan_en reaches no pin")
        depths = {0}

    lines = ["# chain clock scan_in scan_out flops polarity"]
    for index, clock, flops, inverting in chains:
        lines.append("chain %d %s scan_in[%d] scan_out[%d] %d %s" % (
            index, clock, index, index, len(flops), "inverting" if inverting else "not-inverting"))
    lines.append("# scan_en repeaters by level, from the port: %s" % " ".join(str(len(level)) for level in levels))
    lines.append("# scan_en loads behind %d to %d repeaters" % (min(depths), max(depths)))
    lines.append("# scan_en loads: %s" % ", ".join("%s %d" % (kind, count) for kind, count in sorted(sinks.items())))
    lines.append("# flops of each chain, from scan_in to scan_out")
    for index, _, flops, _ in chains:
        lines.append("")
        lines.append("chain %d" % index)
        lines.extend(flops)
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")

    for index, clock, flops, inverting in chains:
        print("chain %2d  %-4s  %4d flops  %s" % (index, clock, len(flops), "inverting" if inverting else "not inverting"))
    lengths = [len(flops) for _, _, flops, _ in chains]
    if lengths:
        print("%d chains of %d to %d flops, %d scan flops in all" % (len(chains), min(lengths), max(lengths), sum(lengths)))
    print("scan_en: %d repeaters in %d levels, loads behind %d to %d of them: %s" % (
        sum(len(level) for level in levels), len(levels), min(depths), max(depths),
        ", ".join("%s %d" % (kind, count) for kind, count in sorted(sinks.items()))))
    for problem in problems:
        print("scan_chains: %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
