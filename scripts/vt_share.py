#!/usr/bin/env python3
import argparse
import re
import sys

from gated_flops import PHYSICAL, Netlist, NetlistError

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--max-pct", type=float, default=35.0)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except NetlistError as error:
        print(f"vt_share: {args.netlist}: {error}")
        return 2

    # Tap, fill and decap cells carry no function, so they stay out of the count.
    flavors = {}
    macros = 0
    physical = 0
    for cell, _ in netlist.instances.values():
        flavor = STANDARD.search(cell)
        if not flavor:
            macros += 1
        elif PHYSICAL.match(cell):
            physical += 1
        else:
            flavors[flavor.group(1)] = flavors.get(flavor.group(1), 0) + 1
    cells = sum(flavors.values())
    if cells == 0:
        print(f"vt_share: {args.netlist}: no standard cells found")
        return 2

    share = 100.0 * flavors.get("SL", 0) / cells
    print(f"cells {cells} (" + ", ".join(f"{flavor} {count}" for flavor, count in sorted(flavors.items()))
          + f"), left out: {macros} macros, {physical} physical cells")
    print(f"FIGURE slvt_cell_pct {share:.1f}")
    if share > args.max_pct:
        print(f"vt_share: FAIL, {share:.1f}% is above {args.max_pct}%")
        return 1
    print("vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
