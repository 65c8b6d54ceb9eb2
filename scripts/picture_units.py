#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD_MASTER = re.compile(r"_ASAP7_75t_")
TREE_NAME = re.compile(r"^(clkbuf_|clockgate|scan_en_)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SWAPPED = {"W", "E", "FW", "FE"}
SPARE = re.compile(r"^(spare_\d+_\d+)_")

# Units take colors in name order, so a unit keeps its color from run to run.
PALETTE = ["#ff9da7", "#edc948", "#e15759", "#4e79a7", "#59a14f", "#9c755f",
           "#76b7b2", "#b07aa1", "#f28e2b", "#17becf", "#bcbd22", "#8c564b"]
NEUTRAL = "#e3e3e3"
MACRO_FILL = "#f7f7f7"
MACRO_FRAME = "#303030"
SPARE_FRAME = "#000000"
INK = "#202020"
BACKGROUND = "#ffffff"


class DefError(Exception):
    pass


def read_sizes(platform):
    sizes = {}
    for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    design = None
    units_per_micron = 1000
    die = None
    components = {}
    nets = []
    section = None
    statement = ""
    connecting = False
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units_per_micron = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue

            if stripped.startswith("END " + section):
                section = None
                continue

            if section == "COMPONENTS":
                statement = stripped if stripped.startswith("-") else statement + " " + stripped
                if statement.endswith(";"):
                    match = COMPONENT.match(statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components[name] = (master, int(x), int(y), orient)
                    statement = ""
                continue

            # Only the pin list is read, which stops at the first '+' or ';'.
            if stripped.startswith("-"):
                nets.append([])
                connecting = True
            if connecting:
                end = len(stripped)
                for mark in (" + ", ";"):
                    found = stripped.find(mark)
                    if found >= 0:
                        end = min(end, found)
                        connecting = False
                if stripped.startswith("+"):
                    connecting = False
                    end = 0
                for instance, _ in PIN.findall(stripped[:end]):
                    if instance != "PIN":
                        nets[-1].append(instance)

    if die is None or not components:
        raise DefError("no DIEAREA or COMPONENTS")
    return design, units_per_micron, die, components, nets


def unit_of(name):
    head, dot, _ = name.lstrip("\\").partition(".")
    return head if dot else None


def assign_units(components, nets, names_only, max_pins):
    unit = {}
    macros = []
    free = set()
    for name, (master, *_) in components.items():
        if PHYSICAL_MASTER.match(master) or TREE_NAME.match(name):
            continue
        owner = unit_of(name)
        if not STANDARD_MASTER.search(master):
            macros.append(name)
        if owner:
            unit[name] = owner
        else:
            free.add(name)

    # A flat netlist keeps the unit in register and macro names only. Other
    # logic takes the most common unit among its neighbours, spreading out one
    # net at a time from the named cells. Wide nets (clocks, resets, enables)
    # are skipped because they join every unit.
    if not names_only:
        neighbours = collections.defaultdict(list)
        for pins in nets:
            if 2 <= len(pins) <= max_pins:
                members = set(pins)
                for instance in members:
                    if instance in free:
                        neighbours[instance].extend(member for member in members if member != instance)
        while True:
            found = {}
            for name in free:
                votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
                if votes:
                    found[name] = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
            if not found:
                break
            unit.update(found)
            free.difference_update(found)
    return unit, macros, len(free)


def hex_color(text):
    return int(text.lstrip("#"), 16)


def rgb(text):
    value = hex_color(text)
    return np.array([(value >> 16) & 255, (value >> 8) & 255, value & 255], dtype=np.float32)


def to_array(buffer):
    raw = np.frombuffer(buffer.to_bytes()[8:], dtype=np.uint32).reshape(buffer.height(), buffer.width())
    return np.stack([(raw >> 16) & 255, (raw >> 8) & 255, raw & 255], axis=-1).astype(np.float32)


def write_png(image, path):
    pixels = np.clip(image + 0.5, 0, 255).astype(np.uint32)
    packed = (0xff << 24) | (pixels[..., 0] << 16) | (pixels[..., 1] << 8) | pixels[..., 2]
    header = np.array([image.shape[1], image.shape[0]], dtype=np.uint32).tobytes()
    lay.PixelBuffer.from_bytes(header + packed.astype(np.uint32).tobytes()).write_png(path)


# One line of text in the view's own font, as a coverage mask
class TextRenderer:
    def __init__(self, font_size):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("TEXT")
        self.layer = self.layout.layer(1, 0)
        # A far-away box gives the layout an extent, without which the view
        # draws no text.
        self.cell.shapes(self.layout.layer(2, 0)).insert(db.Box(-10000000, -10000000, -9999000, -9999000))
        self.view = lay.LayoutView()
        self.view.show_layout(self.layout, False)
        self.view.clear_layers()
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("text-color", "#000000")
        self.view.set_config("default-font-size", str(font_size))
        properties = lay.LayerPropertiesNode()
        properties.source = "1/0@1"
        properties.text_color = 0
        properties.frame_color = 0
        self.view.insert_layer(self.view.end_layers(), properties)
        self.view.max_hier()
        self.cache = {}
        # The view marks every text origin with a dot, which is cut out.
        self.origin = self.render(" ") > 0.05
        # Every line keeps the same rows, so that baselines line up.
        sample = self.render("Mgjy[]_|")
        sample[self.origin] = 0
        rows = np.nonzero(sample.max(axis=1) > 0.05)[0]
        self.rows = slice(rows[0], rows[-1] + 1)

    def render(self, text):
        self.cell.shapes(self.layer).clear()
        self.cell.shapes(self.layer).insert(db.Text(text, db.Trans(10000, 10000)))
        self.view.max_hier()
        buffer = self.view.get_pixels_with_options(1600, 160, 0, 3, 1 / 3, db.DBox(9, 4, 169, 20))
        return 1.0 - to_array(buffer).mean(axis=-1) / 255.0

    def mask(self, text):
        if text in self.cache:
            return self.cache[text]
        coverage = self.render(text)
        coverage[self.origin] = 0
        coverage = coverage[self.rows]
        columns = np.nonzero(coverage.max(axis=0) > 0.05)[0]
        if len(columns) == 0:
            result = coverage[:, :1] * 0
        else:
            result = coverage[:, columns[0]:columns[-1] + 1]
        self.cache[text] = result
        return result


def paste(image, mask, left, top, color, alpha=1.0):
    height, width = mask.shape
    top, left = int(round(top)), int(round(left))
    y0, x0 = max(top, 0), max(left, 0)
    y1, x1 = min(top + height, image.shape[0]), min(left + width, image.shape[1])
    if y0 >= y1 or x0 >= x1:
        return
    cover = mask[y0 - top:y1 - top, x0 - left:x1 - left, None] * alpha
    image[y0:y1, x0:x1] = image[y0:y1, x0:x1] * (1 - cover) + rgb(color) * cover


def frame(width, height, line):
    outline = np.ones((int(round(height)), int(round(width))), dtype=np.float32)
    outline[line:-line, line:-line] = 0
    return outline


def text_block(renderer, lines, line_gap):
    masks = [renderer.mask(line) for line in lines]
    pitch = max(mask.shape[0] for mask in masks) + line_gap
    width = max(mask.shape[1] for mask in masks)
    block = np.zeros((pitch * len(masks) - line_gap, width), dtype=np.float32)
    for index, mask in enumerate(masks):
        rows = slice(index * pitch, index * pitch + mask.shape[0])
        columns = slice((width - mask.shape[1]) // 2, (width - mask.shape[1]) // 2 + mask.shape[1])
        block[rows, columns] = np.maximum(block[rows, columns], mask)
    inked = np.nonzero(block.max(axis=1) > 0.05)[0]
    return block[inked[0]:inked[-1] + 1]


def wrap_name(renderer, name, room):
    parts = [part + "." for part in name.split(".")]
    parts[-1] = parts[-1][:-1]
    lines = [parts[0]]
    for part in parts[1:]:
        if renderer.mask(lines[-1] + part).shape[1] <= room:
            lines[-1] += part
        else:
            lines.append(part)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Picture of a routed block with its standard cells colored by unit.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png_file", metavar="PNG")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--height", type=int, default=1200, help="picture height in pixels")
    parser.add_argument("--names-only", action="store_true",
                        help="color only cells whose own name carries the unit")
    parser.add_argument("--max-pins", type=int, default=16,
                        help="widest net followed when assigning logic to units")
    args = parser.parse_args()

    sizes = read_sizes(args.platform)
    if not sizes:
        print(f"picture_units: no LEF macros under {args.platform}/lef")
        return 2
    try:
        design, units_per_micron, die, components, nets = read_def(args.def_file)
    except (OSError, DefError) as error:
        print(f"picture_units: {args.def_file}: {error}")
        return 2
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        print(f"picture_units: no LEF size for {', '.join(missing)}")
        return 2

    unit, macros, unassigned = assign_units(components, nets, args.names_only, args.max_pins)
    macro_set = set(macros)
    counts = collections.Counter(owner for name, owner in unit.items() if name not in macro_set)
    named = sum(1 for name in unit if name not in macro_set and unit_of(name))
    print(f"cells {len(components)}, named by unit {named}, "
          f"assigned through nets {sum(counts.values()) - named}, unassigned logic {unassigned}")

    # UNITS AND COLORS
    # Units with a handful of cells (reset synchronizers) go with the neutral rest.
    shown = [owner for owner, count in counts.most_common() if count >= 20][:len(PALETTE)]
    color = {owner: PALETTE[index] for index, owner in enumerate(sorted(shown))}
    for owner, count in counts.most_common():
        print(f"  {owner:12s} {count:7d}{'' if owner in color else '  (neutral)'}")
    rest = sum(count for owner, count in counts.items() if owner not in color) + unassigned

    # GEOMETRY
    scale = 1.0 / units_per_micron
    die_box = db.DBox(die[0] * scale, die[1] * scale, die[2] * scale, die[3] * scale)
    margin = 14
    heading = TextRenderer(2)
    entry = TextRenderer(1)
    note = TextRenderer(0)
    swatch = 18
    title = f"{design}  {die_box.width():.1f} x {die_box.height():.1f} um"
    rows = [(color[owner], f"{owner}  {counts[owner]} cells") for owner in shown]
    rows.append((NEUTRAL, "other: clock tree, fill, taps"))
    notes = [] if args.names_only else ["Logic without a unit in its name",
                                        "takes the unit of its neighbours",
                                        "on nets of up to {} pins.".format(args.max_pins)]
    legend_width = 24 + max([heading.mask(title).shape[1]]
                            + [swatch + 10 + entry.mask(text).shape[1] for _, text in rows]
                            + [note.mask(text).shape[1] for text in notes])
    pixels_per_micron = (args.height - 2 * margin) / die_box.height()
    die_width = int(round(die_box.width() * pixels_per_micron))
    width = margin + die_width + margin + legend_width
    height = args.height

    layout = db.Layout()
    layout.dbu = scale
    top = layout.create_cell(design or "TOP")
    layers = {"neutral": layout.layer(1, 0), "macro": layout.layer(2, 0)}
    for index, owner in enumerate(shown):
        layers[owner] = layout.layer(10 + index, 0)

    macro_boxes = []
    spare_boxes = {}
    for name, (master, x, y, orient) in components.items():
        cell_width, cell_height = sizes[master]
        if orient in SWAPPED:
            cell_width, cell_height = cell_height, cell_width
        box = db.Box(x, y, x + int(round(cell_width * units_per_micron)), y + int(round(cell_height * units_per_micron)))
        spare = SPARE.match(name)
        if spare:
            group = spare.group(1)
            spare_boxes[group] = spare_boxes[group] + box if group in spare_boxes else box
        if name in macro_set:
            top.shapes(layers["macro"]).insert(box)
            macro_boxes.append((name, master, box))
        else:
            owner = unit.get(name)
            top.shapes(layers[owner if owner in color else "neutral"]).insert(box)

    # DRAWING
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    def add_layer(layer, fill, edge):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = hex_color(fill)
        properties.frame_color = hex_color(edge)
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)

    for owner in shown:
        add_layer(layers[owner], color[owner], color[owner])
    add_layer(layers["neutral"], NEUTRAL, NEUTRAL)
    add_layer(layers["macro"], MACRO_FILL, MACRO_FILL)
    view.max_hier()

    left = die_box.left - margin / pixels_per_micron
    bottom = die_box.bottom - margin / pixels_per_micron
    target = db.DBox(left, bottom, left + width / pixels_per_micron, bottom + height / pixels_per_micron)
    # The view's own oversampling tints some edges, so the picture is drawn at
    # three times the size and averaged down here instead.
    large = to_array(view.get_pixels_with_options(3 * width, 3 * height, 0, 1, 1, target))
    image = large.reshape(height, 3, width, 3, 3).mean(axis=(1, 3))

    def to_pixels(x, y):
        return (x * scale - left) * pixels_per_micron, height - (y * scale - bottom) * pixels_per_micron

    # MACRO LABELS
    # Labels run along the long side of the macro and wrap at hierarchy dots.
    # A label longer than its macro gets a backing that breaks the outline.
    label = TextRenderer(0)
    for name, master, box in macro_boxes:
        x0, y1 = to_pixels(box.left, box.bottom)
        x1, y0 = to_pixels(box.right, box.top)
        paste(image, frame(x1 - x0, y1 - y0, 1), x0, y0, MACRO_FRAME)
        upright = (y1 - y0) > (x1 - x0)
        room = max((y1 - y0 if upright else x1 - x0) - 8, label.mask(master).shape[1])
        block = text_block(label, wrap_name(label, name.replace("\\", ""), room) + [master], -1)
        if upright:
            block = np.rot90(block)
        top_edge = (y0 + y1 - block.shape[0]) / 2
        left_edge = (x0 + x1 - block.shape[1]) / 2
        if block.shape[0] > y1 - y0 or block.shape[1] > x1 - x0:
            backing = np.ones((block.shape[0] + 2, block.shape[1] + 2), dtype=np.float32)
            paste(image, backing, left_edge - 1, top_edge - 1, MACRO_FILL)
        paste(image, block, left_edge, top_edge, INK)

    # SPARE CELL GROUPS
    # Each group is framed, a little larger than its cells so that it shows.
    for box in spare_boxes.values():
        x0, y1 = to_pixels(box.left, box.bottom)
        x1, y0 = to_pixels(box.right, box.top)
        paste(image, frame(x1 - x0 + 6, y1 - y0 + 6, 2), x0 - 3, y0 - 3, SPARE_FRAME)

    # DIE OUTLINE
    x0, y1 = to_pixels(*die[:2])
    x1, y0 = to_pixels(*die[2:])
    paste(image, frame(x1 - x0, y1 - y0, 1), x0, y0, INK)

    # LEGEND
    x = margin + die_width + margin + 10
    y = margin + 2
    mask = heading.mask(title)
    paste(image, mask, x, y, INK)
    y += mask.shape[0] + 18
    for fill, text in rows:
        paste(image, np.ones((swatch, swatch), dtype=np.float32), x, y, fill)
        mask = entry.mask(text)
        paste(image, mask, x + swatch + 10, y + (swatch - mask.shape[0]) / 2, INK)
        y += swatch + 10
    paste(image, np.ones((swatch, swatch), dtype=np.float32), x, y, MACRO_FILL)
    paste(image, frame(swatch, swatch, 2), x, y, MACRO_FRAME)
    mask = entry.mask(f"SRAM macro ({len(macros)})")
    paste(image, mask, x + swatch + 10, y + (swatch - mask.shape[0]) / 2, INK)
    y += swatch + 10
    if spare_boxes:
        paste(image, frame(swatch, swatch, 2), x, y, SPARE_FRAME)
        mask = entry.mask(f"spare cell group ({len(spare_boxes)})")
        paste(image, mask, x + swatch + 10, y + (swatch - mask.shape[0]) / 2, INK)
        y += swatch + 10
    y += 12
    for text in notes:
        mask = note.mask(text)
        paste(image, mask, x, y, "#606060")
        y += mask.shape[0] + 5

    write_png(image, args.png_file)
    print(f"picture_units: wrote {args.png_file} ({width} x {height}), {rest} other logic cells in neutral")
    return 0


if __name__ == "__main__":
    sys.exit(main())
