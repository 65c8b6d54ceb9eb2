#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

# BUMP ARRAY
# VDD and VSS alternate in a checkerboard on a 50 um pitch, so bumps of one
# supply are 70.7 um apart. The origin is a VDD bump. From it, a column pair
# at x 60 and 110 um puts a bump of each supply over the SSS metric row
# (row at y 229.3) and over the capture row (row at y 29.3).
PITCH = 50.0
ORIGIN = (10.0, 29.3)
PAD = 16.0
STEP = 2.0
LAYER = "M9"


def read_def(path):
    units = 1000.0
    die = None
    straps = {}
    net = None
    in_special = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                wire = re.search(rf"(?:ROUTED|NEW)\s+{LAYER}\s+(\d+).*?\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
                if net and wire:
                    width = float(wire.group(1)) / units
                    x1, y1 = float(wire.group(2)), float(wire.group(3))
                    x2 = x1 if wire.group(4) == "*" else float(wire.group(4))
                    y2 = y1 if wire.group(5) == "*" else float(wire.group(5))
                    straps.setdefault(net, []).append((width, x1 / units, y1 / units, x2 / units, y2 / units))
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    return die, straps


def bumps(die, origin, pitch):
    found = []
    first_column = -int((origin[0] - die[0]) // pitch)
    first_row = -int((origin[1] - die[1]) // pitch)
    row = first_row
    while origin[1] + row * pitch <= die[3]:
        column = first_column
        while origin[0] + column * pitch <= die[2]:
            x = origin[0] + column * pitch
            y = origin[1] + row * pitch
            if die[0] <= x <= die[2] and die[1] <= y <= die[3]:
                found.append(("VDD" if (row + column) % 2 == 0 else "VSS", x, y))
            column += 1
        row += 1
    return found


def feed_points(bump, straps, pad, step):
    # Points on the centre line of each strap of the bump's supply, where
    # it runs under the landing pad.
    supply, x, y = bump
    half = pad / 2
    points = []
    for width, x1, y1, x2, y2 in straps.get(supply, []):
        if x1 == x2:
            low, high = max(min(y1, y2), y - half), min(max(y1, y2), y + half)
            if abs(x1 - x) <= half + width / 2 and low <= high:
                count = int((high - low) / step + 1e-6)
                points += [(x1, low + index * step) for index in range(count + 1)]
        else:
            low, high = max(min(x1, x2), x - half), min(max(x1, x2), x + half)
            if abs(y1 - y) <= half + width / 2 and low <= high:
                count = int((high - low) / step + 1e-6)
                points += [(low + index * step, y1) for index in range(count + 1)]
    return points


def main():
    parser = argparse.ArgumentParser(description="Power sources of the bump array for the sign-off configuration.")
    parser.add_argument("def_file", nargs="?", default=str(ROOT / "build" / "flow" / "final.def"))
    parser.add_argument("--origin", nargs=2, type=float, default=ORIGIN, metavar=("X", "Y"),
                        help="position of a VDD bump in um (default %(default)s)")
    parser.add_argument("--pitch", type=float, default=PITCH)
    parser.add_argument("--pad", type=float, default=PAD, help="landing pad width in um")
    parser.add_argument("--step", type=float, default=STEP, help="spacing of feed points along a strap in um")
    args = parser.parse_args()

    try:
        die, straps = read_def(args.def_file)
    except (OSError, ValueError) as error:
        print(f"bumps: {error}", file=sys.stderr)
        return 2

    sources = {"VDD": [], "VSS": []}
    for bump in bumps(die, args.origin, args.pitch):
        points = feed_points(bump, straps, args.pad, args.step)
        if not points:
            print(f"bumps: no {LAYER} strap of {bump[0]} under the bump at ({bump[1]:.1f}, {bump[2]:.1f})", file=sys.stderr)
            return 1
        print(f"# {bump[0]} bump at ({bump[1]:.1f}, {bump[2]:.1f}) um, {len(points)} points", file=sys.stderr)
        sources[bump[0]] += points

    for supply in ("VDD", "VSS"):
        print(f"sources.{supply} = [")
        for x, y in sources[supply]:
            print(f'  ["{LAYER}", {x:.3f}, {y:.3f}],')
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
