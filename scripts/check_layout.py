#!/usr/bin/env python3
"""Holds a floorplanned or placed DEF to the floorplan and scan targets of the block."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

import numpy

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# FLOORPLAN TARGETS
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
PLACED_UTILIZATION_LIMIT = 70.0
FROZEN_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
HALO = 2.0
FLUSH = 0.1
MACROS = {
    # master: (orientation, edges it is flush with)
    "fakeram7_2048x39": ("FN", {"west", "north"}),
    "fakeram_256x128": ("N", {"south"}),
    "fakeram7_128x64": ("FN", set()),
    "fakeram7_256x32": ("N", {"north"}),
    "fakeram7_64x256": ("N", {"north", "east"}),
}
CHANNELS = 9
CLOCK_PIN_WINDOW = 0.05

# SCAN TARGETS
CORE_CHAINS = 15
APB_CHAINS = 1
LONGEST_CHAIN = 999
FIRST_STAGE = re.compile(r"\.stage1\$")

# SPARE CELLS
SPARE = re.compile(r"spare_")
SPARE_KINDS = ("NAND2", "NOR2", "INV", "BUF", "AO21", "OA21", "AO22", "DFFHQN")

# LANE ARRAY STRAPS
# The second set of M5 and M6 straps lies halfway between the others, at these
# offsets from the core's corner, modulo the pitch, and must cover the placed
# lane cells to within half a pitch and reach no more than a pitch past them.
LANE = re.compile(r"^u_sss\.g_group.*\.u_lane\.")
STRAP_PITCH = 5.4
LANE_STRAPS = {"M5": (0.12, (3.0, 3.192)), "M6": (0.288, (3.213, 3.597))}
PHASE_TOLERANCE = 0.005

# ROUTING TARGETS
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
POWER_ONLY_LAYERS = {"M8", "M9"}


def read_statements(text):
    return [statement.split() for statement in text.split(";")]


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.nets = self._nets(self._section(text, "NETS"))
        self.special_layers = defaultdict(set)
        for statement in read_statements(self._section(text, "SPECIALNETS")):
            if statement and statement[0] == "-":
                name = statement[1]
                for index, word in enumerate(statement):
                    if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and index + 1 < len(statement):
                        self.special_layers[name].add(statement[index + 1])
        self.stripes = []
        for match in re.finditer(r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                 self._section(text, "SPECIALNETS")):
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            self.stripes.append((layer, int(width) / self.units) +
                                tuple(int(value) / self.units for value in (x1, y1, x2, y2)))
        self.blockages = [tuple(int(value) / self.units for value in rect) for rect in re.findall(
            r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self._section(text, "BLOCKAGES"))]
        self.routed_layers = set()
        for statement in read_statements(self._section(text, "NETS")):
            for index, word in enumerate(statement):
                if word in ("ROUTED", "NEW") and index + 1 < len(statement):
                    self.routed_layers.add(statement[index + 1])

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    def _components(self, section):
        found = {}
        for statement in read_statements(section):
            if len(statement) < 3 or statement[0] != "-":
                continue
            place = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(statement[index + 2]) / self.units, int(statement[index + 3]) / self.units,
                             statement[index + 5])
            found[statement[1]] = (statement[2], place)
        return found

    def _pins(self, section):
        found = {}
        for statement in read_statements(section):
            if len(statement) < 2 or statement[0] != "-":
                continue
            layer, place = None, None
            for index, word in enumerate(statement):
                if word == "LAYER" and layer is None:
                    layer = statement[index + 1]
                if word in ("PLACED", "FIXED"):
                    place = (int(statement[index + 2]) / self.units, int(statement[index + 3]) / self.units)
            found[statement[1]] = (layer, place)
        return found

    def _nets(self, section):
        found = {}
        for statement in read_statements(section):
            if len(statement) < 2 or statement[0] != "-":
                continue
            members = []
            for index, word in enumerate(statement):
                if word == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
                    members.append((statement[index + 1], statement[index + 2]))
            found[statement[1]] = members
        return found


def read_sizes():
    sizes = {}
    inputs = defaultdict(set)
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "INPUT"]:
                inputs[macro].add(pin)
    return sizes, inputs


def read_synthesized_area(path, sizes):
    area = 0.0
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(path).read(), re.M):
        width, height = sizes[match.group(1)]
        area += width * height
    return area


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%-12s %s  %s" % (name, "pass" if passed else "FAIL", detail))
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print("%-12s note  %s" % (name, detail))


def core_box(design):
    xs = [row[0] for row in design.rows] + [row[2] for row in design.rows]
    ys = [row[1] for row in design.rows]
    return min(xs), min(ys), max(xs), max(ys) + 0.27


def check_outline(design, sizes, synthesized, frozen, report):
    west, south, east, north = core_box(design)
    width, height = east - west, north - south
    aspect = height / width
    report.check("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                 "core %.2f x %.2f um, height over width %.3f" % (width, height, aspect))
    macro_area = cell_area = tap_area = 0.0
    for name, (master, place) in design.components.items():
        width_um, height_um = sizes.get(master, (0.0, 0.0))
        if master.startswith("fakeram"):
            macro_area += width_um * height_um
        elif master.startswith("TAPCELL"):
            tap_area += width_um * height_um
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width_um * height_um
    core_area = (east - west) * (north - south)
    placed = 100.0 * (cell_area + tap_area + macro_area) / core_area
    # Once the outline is frozen, the core must be exactly the frozen one, and
    # the share that the synthesized netlist fills is only reported, since
    # later changes move it.
    if frozen is not None:
        report.check("outline", abs(width - frozen[0]) <= FROZEN_TOLERANCE and abs(height - frozen[1]) <= FROZEN_TOLERANCE,
                     "core %.3f x %.3f um, frozen at %.3f x %.3f um" % (width, height, frozen[0], frozen[1]))
    if synthesized is not None:
        planned = 100.0 * (synthesized + tap_area + macro_area) / core_area
        detail = "%.1f%% of the core from the synthesized cells, taps and macros" % planned
        if frozen is not None:
            report.note("utilization", detail + " (the outline was sized at %.0f%% at freeze)" % UTILIZATION)
        else:
            report.check("utilization", abs(planned - UTILIZATION) <= UTILIZATION_TOLERANCE, detail)
    report.check("utilization", placed <= PLACED_UTILIZATION_LIMIT,
                 "%.1f%% of the core in the layout (at most %.0f%%)" % (placed, PLACED_UTILIZATION_LIMIT))
    return west, south, east, north


def check_macros(design, sizes, core, report):
    west, south, east, north = core
    boxes = []
    for name, (master, place) in sorted(design.components.items()):
        if master not in MACROS:
            continue
        orientation, edges = MACROS[master]
        x, y, placed_orientation = place
        width, height = sizes[master]
        box = (x, y, x + width, y + height)
        boxes.append((name, box))
        gaps = {"west": box[0] - west, "south": box[1] - south, "east": east - box[2], "north": north - box[3]}
        inside = all(gap >= -0.001 for gap in gaps.values())
        flush = all(gaps[edge] <= FLUSH for edge in edges)
        report.check("macro", placed_orientation == orientation and inside and flush,
                     "%s %s at (%.2f, %.2f), flush %s" % (name, placed_orientation, x, y,
                                                          " ".join(sorted(edges)) or "with no edge"))
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            overlap = box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]
            if overlap:
                report.check("macro", False, "%s overlaps %s" % (name, other))
    return boxes


def check_keepouts(design, sizes, boxes, report):
    intruders = []
    for name, (master, place) in design.components.items():
        if master in MACROS or place is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        x, y, _ = place
        for macro, box in boxes:
            if x < box[2] + HALO and box[0] - HALO < x + width and y < box[3] + HALO and box[1] - HALO < y + height:
                intruders.append("%s near %s" % (name, macro))
    report.check("keep-out", not intruders,
                 "%d cells inside the %.0f um halos%s" % (len(intruders), HALO, (": " + intruders[0]) if intruders else ""))
    report.check("keep-out", len(design.blockages) >= CHANNELS,
                 "%d soft blockages at the channel mouths (%d channels)" % (len(design.blockages), CHANNELS))


def pin_side(place, die):
    x, y = place
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, boxes, report):
    expected = [
        (re.compile(r"fe_"), "west"),
        (re.compile(r"(rpt_|irq|apb_|pclk|presetn)"), "east"),
        (re.compile(r"(clk|rst_n)$"), "east"),
        (re.compile(r"scan_"), "south"),
    ]
    capture_west = min((box[0] for name, box in boxes if "capture" in name), default=design.die[2])
    middle = (design.die[1] + design.die[3]) / 2
    wrong = []
    for name, (layer, place) in sorted(design.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        if place is None:
            wrong.append("%s is not placed" % name)
            continue
        side = pin_side(place, design.die)
        for pattern, wanted in expected:
            if pattern.match(name):
                if side != wanted:
                    wrong.append("%s on the %s edge, not %s" % (name, side, wanted))
                break
        if name in ("clk", "rst_n") and abs(place[1] - middle) > CLOCK_PIN_WINDOW * (design.die[3] - design.die[1]):
            wrong.append("%s at y %.1f, away from the middle (%.1f)" % (name, place[1], middle))
        if name.startswith("scan_") and place[0] > capture_west:
            wrong.append("%s east of the capture row" % name)
        if layer not in SIGNAL_LAYERS:
            wrong.append("%s on %s" % (name, layer))
    signal = [name for name in design.pins if name not in ("VDD", "VSS")]
    report.check("pins", not wrong, "%d signal pins%s" % (len(signal), (": " + wrong[0]) if wrong else ""))


def clock_domain(design, net, drivers):
    for _ in range(64):
        members = design.nets.get(net, [])
        for inst, pin in members:
            if inst == "PIN":
                return pin
        source = drivers.get(net)
        if source is None:
            return None
        inst, input_pin = source
        net = design.pin_net.get((inst, input_pin))
        if net is None:
            return None
    return None


def check_chains(design, report):
    design.pin_net = {}
    drivers = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            design.pin_net[(inst, pin)] = net
            master = design.components.get(inst, ("", None))[0]
            if pin == "GCLK":
                drivers[net] = (inst, "CLK")
            elif pin == "Y" and re.match(r"(BUF|INV|CKINV|HB)", master):
                drivers[net] = (inst, "A")
    flops = sorted(name for name, (master, _) in design.components.items() if master.startswith("SDFH"))
    plain = sorted(name for name, (master, _) in design.components.items()
                   if re.match(r"(DFF|DHL|DLL|ASYNC)", master) and not SPARE.match(name))
    report.check("scan flops", not plain and flops,
                 "%d scan flops, %d flops without a scan twin (spare flops aside)" % (len(flops), len(plain)))
    unstitched = [flop for flop in flops if (flop, "SI") not in design.pin_net]
    if len(unstitched) == len(flops):
        report.check("chains", True, "not stitched yet (floorplan)")
        return
    loads = defaultdict(list)
    for net, members in design.nets.items():
        for inst, pin in members:
            master = design.components.get(inst, ("", None))[0]
            if pin == "SI" or (inst == "PIN" and pin.startswith("scan_out")):
                loads[net].append((inst, pin))
            elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master):
                loads[net].append((inst, "A"))

    def next_stage(net):
        # Repair may put buffers between a scan output and the next scan input.
        found, pending = [], [net]
        for _ in range(8):
            following = []
            for current in pending:
                for inst, pin in loads.get(current, []):
                    if pin == "A":
                        following.append(design.pin_net.get((inst, "Y")))
                    else:
                        found.append((inst, pin))
            pending = [item for item in following if item is not None]
        return found

    seen = set()
    problems = []
    lengths = []
    domains = defaultdict(int)
    for index in range(CORE_CHAINS + APB_CHAINS):
        net = design.pin_net.get(("PIN", "scan_in[%d]" % index))
        chain = []
        ended = False
        while net is not None:
            following = next_stage(net)
            if ("PIN", "scan_out[%d]" % index) in following:
                ended = True
                break
            if len(following) != 1 or following[0][1] != "SI":
                problems.append("chain %d forks or breaks after %d flops" % (index, len(chain)))
                break
            flop = following[0][0]
            if flop in seen:
                problems.append("%s is in two chains" % flop)
                break
            seen.add(flop)
            chain.append(flop)
            net = design.pin_net.get((flop, "QN"))
        if not ended:
            problems.append("chain %d does not reach scan_out[%d]" % (index, index))
        lengths.append(len(chain))
        chain_domains = {clock_domain(design, design.pin_net.get((flop, "CLK")), drivers) for flop in chain}
        wanted = "clk" if index < CORE_CHAINS else "pclk"
        if chain_domains != {wanted}:
            problems.append("chain %d holds domains %s" % (index, sorted(map(str, chain_domains))))
        domains[wanted] += len(chain)
        if len(chain) > LONGEST_CHAIN:
            problems.append("chain %d has %d flops" % (index, len(chain)))
        if chain and FIRST_STAGE.search(chain[-1]):
            problems.append("chain %d ends on the synchronizer stage %s" % (index, chain[-1]))
    missing = [flop for flop in flops if flop not in seen]
    if missing:
        problems.append("%d scan flops on no chain, such as %s" % (len(missing), missing[0]))
    report.check("chains", not problems,
                 "%d chains of %d to %d flops (clk %d, pclk %d)%s" % (
                     len(lengths), min(lengths), max(lengths), domains["clk"], domains["pclk"],
                     (": " + problems[0]) if problems else ""))


def nearest(cells, points):
    """Manhattan distance from each cell to the nearest of the points."""
    distances = numpy.full(len(cells), numpy.inf)
    for x, y in points:
        numpy.minimum(distances, numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y), out=distances)
    return distances


def check_spares(design, sizes, inputs, report):
    # Spares are made right after the chains are stitched.
    spares = {name: master for name, (master, place) in design.components.items() if SPARE.match(name)}
    stitched = any(pin == "SI" for members in design.nets.values() for _, pin in members)
    if not spares and not stitched:
        report.check("spares", True, "none before placement")
        return
    pin_net = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
    tie_nets = {net for net, members in design.nets.items()
                if any(inst in spares and spares[inst].startswith("TIE") for inst, _ in members)}
    problems = []
    counts = defaultdict(int)
    for name, master in sorted(spares.items()):
        counts[master] += 1
        if master.startswith("TIE"):
            continue
        for pin in sorted(inputs[master]):
            if pin_net.get((name, pin)) not in tie_nets:
                problems.append("%s/%s is not tied" % (name, pin))
        for pin in ("Y", "QN"):
            net = pin_net.get((name, pin))
            if net is not None and len(design.nets[net]) > 1:
                problems.append("%s/%s drives %s" % (name, pin, net))
    groups = len({name.rsplit("_", 1)[0] for name in spares if name.endswith("_nand2_0")})
    report.check("spares", bool(spares) and not problems,
                 "%d groups, %d cells (%s)%s" % (
                     groups, len(spares), ", ".join("%d %s" % (count, master) for master, count in sorted(counts.items())),
                     (": " + problems[0]) if problems else ""))
    if not spares:
        return

    def center(name):
        master, (x, y, _) = design.components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    # Cells in the SRAM pin channels are reported apart, since the soft
    # blockages keep spares out of the channels.
    names = [name for name, (master, place) in design.components.items() if place is not None and name not in spares
             and not master.startswith(("fakeram", "TAPCELL", "FILLER", "DECAP"))]
    cells = numpy.array([center(name) for name in names])
    channel = numpy.zeros(len(names), dtype=bool)
    for x0, y0, x1, y1 in design.blockages:
        channel |= (cells[:, 0] > x0) & (cells[:, 0] < x1) & (cells[:, 1] > y0) & (cells[:, 1] < y1)
    outside, inside = [], 0.0
    for kind in SPARE_KINDS:
        points = [center(name) for name, master in spares.items() if re.match(kind + "x", master)]
        if points:
            distances = nearest(cells, points)
            outside.append("%s %.1f" % (kind, distances[~channel].max()))
            inside = max(inside, distances[channel].max(initial=0.0))
    report.note("spares", "largest distance from a cell to a spare, Manhattan: %s um; %.1f um from the %d cells in SRAM pin channels" % (
        ", ".join(outside), inside, channel.sum()))


def lane_straps(design, core):
    """Positions of the lane set's M5 straps (x) and M6 straps (y), in um."""
    found = {"M5": set(), "M6": set()}
    for layer, width, x1, y1, x2, y2 in design.stripes:
        if layer not in LANE_STRAPS or abs(width - LANE_STRAPS[layer][0]) > 0.001:
            continue
        if layer == "M5" and x1 == x2:
            position = x1 - core[0]
        elif layer == "M6" and y1 == y2:
            position = y1 - core[1]
        else:
            continue
        phase = position % STRAP_PITCH
        if any(abs(phase - offset) <= PHASE_TOLERANCE for offset in LANE_STRAPS[layer][1]):
            found[layer].add(round(position, 3))
    return sorted(found["M5"]), sorted(found["M6"])


def check_lanes(design, sizes, core, report):
    verticals, horizontals = lane_straps(design, core)
    lanes = [(master, place) for name, (master, place) in design.components.items() if LANE.match(name)]
    placed = [(master, place) for master, place in lanes if place is not None]
    if not placed:
        report.check("lanes", bool(lanes) and not verticals and not horizontals,
                     "%d lane cells, none placed, and %d lane straps" % (len(lanes), len(verticals) + len(horizontals)))
        return
    if not verticals or not horizontals:
        report.check("lanes", False, "%d placed lane cells and %d M5 and %d M6 lane straps" % (
            len(placed), len(verticals), len(horizontals)))
        return
    west = min(place[0] for master, place in placed) - core[0]
    south = min(place[1] for master, place in placed) - core[1]
    east = max(place[0] + sizes[master][0] for master, place in placed) - core[0]
    north = max(place[1] + sizes[master][1] for master, place in placed) - core[1]
    width, height = core[2] - core[0], core[3] - core[1]
    half = STRAP_PITCH / 2

    def covers(low, high, first, last, extent):
        reaches_low = first - half <= low or first < STRAP_PITCH
        reaches_high = high <= last + half or last + STRAP_PITCH > extent
        tight = first >= low - STRAP_PITCH - half and last <= high + STRAP_PITCH
        return reaches_low and reaches_high and tight

    # The straps come in VDD and VSS pairs, so the span runs from the first
    # strap to the last one of either net.
    passed = covers(west, east, verticals[0], verticals[-1], width) and \
        covers(south, north, horizontals[0], horizontals[-1], height)
    report.check("lanes", passed,
                 "%d lane cells in x %.1f to %.1f um and y %.1f to %.1f um of the core, lane straps in x %.1f to %.1f um (M5) "
                 "and y %.1f to %.1f um (M6)" % (len(placed), west, east, south, north, verticals[0], verticals[-1],
                                                 horizontals[0], horizontals[-1]))


def read_settings(config):
    settings = {}
    for line in open(config):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def check_layers(design, config, report):
    settings = read_settings(config)
    top = settings.get("MAX_ROUTING_LAYER")
    report.check("layers", top == "M7", "signal routing up to %s" % top)
    signal_above = design.routed_layers & POWER_ONLY_LAYERS
    report.check("layers", not signal_above, "signal wires on %s" % (" ".join(sorted(signal_above)) or "no power-only layer"))
    other = sorted(net for net, layers in design.special_layers.items() if layers & POWER_ONLY_LAYERS and net not in ("VDD", "VSS"))
    report.check("layers", not other, "M8 and M9 carry %s" % ("VDD and VSS only" if not other else other[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--synth", help="synthesized netlist, for the utilization of the outline")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.mk"))
    parser.add_argument("--only", nargs="*", help="outline macros keep-out pins chains spares lanes layers")
    arguments = parser.parse_args()
    wanted = set(arguments.only or ["outline", "macros", "keep-out", "pins", "chains", "spares", "lanes", "layers"])

    sizes, inputs = read_sizes()
    design = Design(arguments.def_file)
    report = Report()
    synthesized = read_synthesized_area(arguments.synth, sizes) if arguments.synth else None
    core = core_box(design) if design.rows else tuple(design.die)
    boxes = []
    if "outline" in wanted:
        frozen = read_settings(arguments.config).get("NCS_FROZEN_CORE")
        frozen = tuple(float(size) for size in frozen.split()) if frozen else None
        core = check_outline(design, sizes, synthesized, frozen, report)
    if wanted & {"macros", "keep-out", "pins"}:
        boxes = check_macros(design, sizes, core, report) if "macros" in wanted else [
            (name, (place[0], place[1], place[0] + sizes[master][0], place[1] + sizes[master][1]))
            for name, (master, place) in design.components.items() if master in MACROS]
    if "keep-out" in wanted:
        check_keepouts(design, sizes, boxes, report)
    if "pins" in wanted:
        check_pins(design, boxes, report)
    if "chains" in wanted:
        check_chains(design, report)
    if "spares" in wanted:
        check_spares(design, sizes, inputs, report)
    if "lanes" in wanted:
        check_lanes(design, sizes, core, report)
    if "layers" in wanted:
        check_layers(design, arguments.config, report)
    print("%d failed" % report.failures if report.failures else "layout checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
