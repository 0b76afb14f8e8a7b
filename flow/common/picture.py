"""Draws a level's final layout, or its global-route congestion, with the macros and partitions
outlined and named and the signal pins marked along the die edge, coloured by bus.

usage: picture.py DEF PNG LEF... [--congestion CSV]
"""

import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# sizes in pixels, where the view's font 1 at half resolution takes 9.5 by 16 pixels a character
WIDTH = 1000
MARGIN = 30
LEGEND = 200
PIN_LENGTH = 14
CHAR = 9.5
LINE = 18

BUS_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
               0xbcbd22, 0x3b4cc0, 0xf4a582, 0x66c2a5, 0xa6761d, 0xe7298a, 0x1b9e77, 0x6a3d9a]
SINGLE_COLOUR = 0x505050
WIRE_COLOURS = {"M1": 0xb8c2d0, "M2": 0x86aee6, "M3": 0xeaa96c, "M4": 0x80c795, "M5": 0xe58c95,
                "M6": 0xb09cdd, "M7": 0x6ccbd6, "M8": 0xc8c8c8, "M9": 0xd4d4d4}
# usage over capacity: upper bound of each bin and its colour
CONGESTION_BINS = [(0.2, 0x313695), (0.4, 0x4575b4), (0.5, 0x74add1), (0.6, 0xabd9e9),
                   (0.7, 0xfee090), (0.8, 0xfdae61), (0.9, 0xf46d43), (1.0, 0xd73027),
                   (float("inf"), 0x67001f)]


def read_blocks(lefs):
    """Sizes of the LEF masters of class BLOCK: the memories and the partitions."""
    sizes, classes = {}, {}
    for path in lefs:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) == 2:
                    name = words[1]
                elif words == ["END", name]:
                    name = None
                elif name is None:
                    continue
                elif words[:1] == ["CLASS"]:
                    classes[name] = words[1]
                elif words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
    return {name: size for name, size in sizes.items() if classes.get(name) == "BLOCK"}


def read_def(path, blocks):
    """Design name, die, placed blocks and signal pins of a DEF, in microns."""
    design, units, die, instances, pins = None, 1000.0, None, [], []
    section = pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS") and section is None:
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                die = db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif section == "COMPONENTS" and words[0] == "-" and words[2] in blocks:
                start = words.index("(")
                x, y = float(words[start + 1]) / units, float(words[start + 2]) / units
                width, height = blocks[words[2]]
                if words[start + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                instances.append((words[1], words[2], db.DBox(x, y, x + width, y + height)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "use": "SIGNAL"}
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if ("PLACED" in words or "FIXED" in words) and "at" not in pin:
                    start = words.index("(")
                    pin["at"] = db.DPoint(float(words[start + 1]) / units, float(words[start + 2]) / units)
                    if pin["use"] == "SIGNAL":
                        pins.append((pin["name"], pin["at"]))
    return design, die, instances, pins


def read_congestion(path):
    """Each gcell's box in microns and its worse direction's usage over capacity."""
    with open(path) as table:
        for row in csv.DictReader(table):
            ratios = [float(row[f"{direction}_usage"]) / float(row[f"{direction}_capacity"])
                      for direction in "hv" if float(row[f"{direction}_capacity"]) > 0]
            box = db.DBox(*(float(row[key]) / 1000 for key in ("x0", "y0", "x1", "y1")))
            yield box, max(ratios, default=0.0)


class Picture:
    """A layout with the style of each layer that is drawn, and texts and labels in microns."""

    def __init__(self, layout, scale):
        self.layout, self.scale = layout, scale
        self.top = layout.top_cells()[0]
        self.styles = []
        self.text_layer = layout.layer(db.LayerInfo("text"))
        self.placed = []

    def layer(self, name, fill, frame=None, width=1, pattern=0):
        index = self.layout.layer(db.LayerInfo(name))
        self.styles.append((index, fill, frame, width, pattern))
        return self.top.shapes(index)

    def text_box(self, lines, x, y):
        """Box of lines of text centred on x, y."""
        half_width = (max(len(line) for line in lines) * CHAR + 8) / 2 * self.scale
        half_height = len(lines) * LINE / 2 * self.scale
        return db.DBox(x - half_width, y - half_height, x + half_width, y + half_height)

    def text(self, words, x, y, centre=False):
        text = db.DText(words, db.DTrans(db.DVector(x, y)), 1, 0)
        if centre:
            text.halign, text.valign = db.HAlign.HAlignCenter, db.VAlign.VAlignCenter
        self.top.shapes(self.text_layer).insert(text)

    def label(self, lines, box, inside, back):
        """Lines of text on a white ground near the centre of a box, clear of earlier labels and
        inside a frame."""
        for step in [0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5]:
            ground = self.text_box(lines, box.center().x, box.center().y + step * LINE * self.scale)
            ground = ground.moved(max(0, inside.left - ground.left) - max(0, ground.right - inside.right), 0)
            if not any(ground.overlaps(other) for other in self.placed):
                break
        self.placed.append(ground)
        back.insert(ground)
        for rank, line in enumerate(lines):
            self.text(line, ground.center().x, ground.top - (rank + 0.5) * LINE * self.scale, True)

    def save(self, path, target):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        # The reader keeps the LEF macros as ghost cells, which the view would draw as black frames
        # with every pin name, so they are hidden and the blocks are drawn as boxes of their own.
        view.set_config("ghost-cells-visible", "false")
        view.set_config("default-font-size", "1")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        # later entries are painted over earlier ones
        for index, fill, frame, width, pattern in self.styles + [(self.text_layer, 0x000000, None, 1, 0)]:
            properties = lay.LayerProperties()
            properties.source_layer_index = index
            properties.source_cellview = 0
            properties.dither_pattern = pattern
            properties.width = width
            properties.fill_color = fill
            properties.frame_color = fill if frame is None else frame
            view.insert_layer(view.end_layers(), properties)
        view.save_image_with_options(path, WIDTH, round(target.height() / self.scale), 1, 2, 0.5, target, False)


def main(argv):
    def_file, png_file = argv[:2]
    rest = argv[2:]
    congestion = None
    if "--congestion" in rest:
        congestion = rest[rest.index("--congestion") + 1]
        rest = rest[:rest.index("--congestion")]
    # absolute LEF paths, because the reader takes relative ones from the DEF's folder
    lefs = [os.path.abspath(path) for path in rest]
    missing = [path for path in lefs + [def_file] + ([congestion] if congestion else []) if not os.path.isfile(path)]
    if missing:
        sys.exit(f"picture: no file {missing[0]}")

    blocks = read_blocks(lefs)
    level, die, instances, pins = read_def(def_file, blocks)
    if die is None or not pins:
        sys.exit(f"picture: {def_file} has no die area or no signal pins")

    # pin groups, and a legend wide enough for their names
    buses = {}
    for name, at in pins:
        buses.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(at)
    wide = sorted((bus for bus in buses if len(buses[bus]) > 1), key=lambda bus: (-len(buses[bus]), bus))
    groups = [(bus, BUS_COLOURS[rank % len(BUS_COLOURS)], buses[bus]) for rank, bus in enumerate(wide)]
    single = [at for bus in buses if len(buses[bus]) == 1 for at in buses[bus]]
    if single:
        groups.append(("1-bit pins", SINGLE_COLOUR, single))
    keys = []
    if congestion:
        gcells = list(read_congestion(congestion))
        over = sum(ratio > CONGESTION_BINS[-2][0] for _, ratio in gcells)
        bounds = [0.0] + [bound for bound, _ in CONGESTION_BINS[:-1]]
        keys = [(colour, 0, f"{low:.0%} to {high:.0%}") for low, (high, colour) in zip(bounds, CONGESTION_BINS)]
        keys[-1] = (CONGESTION_BINS[-1][1], 0, f"over {bounds[-1]:.0%}")
        keys += [(0x000000, 1, f"over {bounds[-1]:.0%}, ringed ({over})"), (0xd8d8d8, 0, "partition or macro")]
    entries = [f"{bus} ({len(points)})" for bus, _, points in groups] + [words for _, _, words in keys]
    legend = 40 + CHAR * max(len(entry) for entry in entries)
    scale = die.width() / (WIDTH - max(legend, LEGEND) - 2 * MARGIN)
    top_margin = (PIN_LENGTH + 2 * LINE) * scale
    target = db.DBox(die.left - MARGIN * scale, die.bottom - MARGIN * scale,
                     die.left + (WIDTH - MARGIN) * scale, die.top + top_margin)
    rows = len(groups) + len(keys) + 5
    if target.height() < rows * LINE * scale:
        target = db.DBox(target.left, target.top - rows * LINE * scale, target.right, target.top)

    # routed layout, or the congestion map
    layout = db.Layout()
    rings = []
    if congestion is None:
        options = db.LoadLayoutOptions()
        config = options.lefdef_config
        config.lef_files = lefs
        config.read_lef_with_def = False
        # supply wires on a datatype of their own, drawn dotted
        config.special_routing_datatype = 10
        layout.read(def_file, options)
        picture = Picture(layout, scale)
        wires = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name in WIRE_COLOURS and info.datatype in (0, 10):
                wires[(int(info.name[1:]), info.datatype)] = index
        for (_, datatype), index in sorted(wires.items()):
            colour = WIRE_COLOURS[layout.get_info(index).name]
            picture.styles.append((index, colour, None, 1, 2 if datatype else 0))
        title = f"{level} final layout, {die.width():.1f} x {die.height():.1f} um"
        block_colour = 0xfff4c2
    else:
        layout.dbu = 0.001
        layout.create_cell(level)
        picture = Picture(layout, scale)
        bins = [picture.layer(f"congestion {bound}", fill=colour) for bound, colour in CONGESTION_BINS]
        for box, ratio in gcells:
            bins[next(rank for rank, (bound, _) in enumerate(CONGESTION_BINS) if ratio <= bound)].insert(box)
            if ratio > CONGESTION_BINS[-2][0]:
                rings.append(box.enlarged(10 * scale, 10 * scale))
        title = f"{level} global route, usage over capacity of each gcell"
        block_colour = keys[-1][0]

    # die, blocks and their names
    picture.layer("die", fill=0x000000, width=2, pattern=1).insert(die)
    block_shapes = picture.layer("blocks", fill=block_colour, frame=0x303030, width=2)
    for _, _, box in instances:
        block_shapes.insert(box)
    label_back = picture.layer("label ground", fill=0xffffff, frame=0x303030)
    for name, master, box in instances:
        picture.label([name, master], box, die, label_back)
    ring_shapes = picture.layer("overflow", fill=0x000000, width=3, pattern=1)
    for ring in rings:
        ring_shapes.insert(ring)

    # pins by bus, outward from their edge
    half, length = 1.0 * scale, PIN_LENGTH * scale
    legend_x = die.right + (MARGIN + 14) * scale
    y = die.top
    picture.text("pins", legend_x, y)
    for bus, colour, points in groups:
        marks = picture.layer(f"pins {bus}", fill=colour)
        for at in points:
            edges = {"W": at.x - die.left, "E": die.right - at.x, "S": at.y - die.bottom, "N": die.top - at.y}
            side = min(edges, key=edges.get)
            if side == "W":
                marks.insert(db.DBox(die.left - length, at.y - half, die.left, at.y + half))
            elif side == "E":
                marks.insert(db.DBox(die.right, at.y - half, die.right + length, at.y + half))
            elif side == "S":
                marks.insert(db.DBox(at.x - half, die.bottom - length, at.x + half, die.bottom))
            else:
                marks.insert(db.DBox(at.x - half, die.top, at.x + half, die.top + length))
        y -= LINE * scale
        marks.insert(db.DBox(legend_x, y, legend_x + 12 * scale, y + 12 * scale))
        picture.text(f"{bus} ({len(points)})", legend_x + 20 * scale, y)

    # key of the congestion map
    if keys:
        y -= 2 * LINE * scale
        picture.text("usage / capacity", legend_x, y)
        for rank, (colour, pattern, words) in enumerate(keys):
            y -= LINE * scale
            key = db.DBox(legend_x, y, legend_x + 12 * scale, y + 12 * scale)
            picture.layer(f"key {rank}", fill=colour, frame=0x303030, pattern=pattern).insert(key)
            picture.text(words, legend_x + 20 * scale, y)

    picture.text(title, die.left, die.top + (PIN_LENGTH + 8) * scale)
    picture.save(png_file, target)
    print(f"picture: {png_file} with {len(instances)} blocks and {len(pins)} pins in {len(groups)} groups")


if __name__ == "__main__":
    main(sys.argv[1:])
