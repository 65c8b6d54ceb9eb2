#!/usr/bin/env python3
"""Parasitics of chosen nets from two SPEF files, side by side."""
import argparse
import collections
import gzip
import re
import sys


class SpefError(Exception):
    pass


def opener(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read(path, wanted):
    """Return {net: figures} for the nets named in wanted (plain names)."""
    names = {}
    cap_unit = res_unit = None
    found = {}
    net = None
    section = None
    with opener(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * UNITS[unit.upper()]
            elif line.startswith("*") and line[1:2].isdigit() and net is None and section != "net":
                index, name = line.split(None, 1)
                names[index] = unescape(name.strip())
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], unescape(fields[1]))
                if name in wanted:
                    net = {"total": float(fields[2]) * cap_unit, "ground": 0.0, "coupling": 0.0, "couplings": 0,
                           "res": 0.0, "resistors": 0, "edges": [], "driver": None}
                    found[name] = net
                else:
                    net = None
                section = "net"
            elif net is not None:
                if line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*CONN"):
                    section = "conn"
                elif line.startswith("*END"):
                    net = None
                elif section == "conn" and line.startswith("*I") and " O " in line + " ":
                    if line.split()[2] == "O":
                        net["driver"] = line.split()[1]
                elif section == "conn" and line.startswith("*P") and line.split()[2] == "I":
                    net["driver"] = line.split()[1]
                elif section == "cap":
                    fields = line.split()
                    if len(fields) == 3:
                        net["ground"] += float(fields[2]) * cap_unit
                    elif len(fields) == 4:
                        net["coupling"] += float(fields[3]) * cap_unit
                        net["couplings"] += 1
                elif section == "res":
                    fields = line.split()
                    if len(fields) == 4:
                        ohms = float(fields[3]) * res_unit
                        net["res"] += ohms
                        net["resistors"] += 1
                        net["edges"].append((fields[1], fields[2], ohms))
    if cap_unit is None or res_unit is None:
        raise SpefError(f"{path}: no *C_UNIT or *R_UNIT")
    for name, net in found.items():
        net["reach"] = reach(net, names)
    return found


def node_name(node, names):
    if node.startswith("*"):
        index, _, pin = node.partition(":")
        return names.get(index, index) + (":" + pin if pin else "")
    return node


def reach(net, names):
    graph = collections.defaultdict(list)
    for a, b, ohms in net["edges"]:
        graph[a].append((b, ohms))
        graph[b].append((a, ohms))
    if not net["driver"] or net["driver"] not in graph:
        return 0.0
    best = {net["driver"]: 0.0}
    stack = [net["driver"]]
    while stack:
        node = stack.pop()
        for other, ohms in graph[node]:
            if other not in best:
                best[other] = best[node] + ohms
                stack.append(other)
    return max(best.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--labels", nargs=2, default=("first", "second"))
    args = parser.parse_args()
    wanted = set(args.nets)
    try:
        first = read(args.first, wanted)
        second = read(args.second, wanted)
    except (OSError, SpefError, ValueError, KeyError) as error:
        print(f"spef_compare: {error}")
        return 2
    missing = [net for net in args.nets if net not in first or net not in second]
    if missing:
        print("spef_compare: nets missing from a file: " + " ".join(missing))
        return 2
    head = ("net", "total fF", "ground fF", "coupling fF (n)", "resistors ohm (n)", "driver to farthest ohm")
    print(" | ".join(head))
    for net in args.nets:
        for label, data in zip(args.labels, (first[net], second[net])):
            print(f"{net} [{label}] | {data['total']:.3f} | {data['ground']:.3f} | "
                  f"{data['coupling']:.3f} ({data['couplings']}) | {data['res']:.2f} ({data['resistors']}) | "
                  f"{data['reach']:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
