#!/usr/bin/env python3
"""Layout picture of a placed or routed level with its cells coloured by unit."""

import argparse
import collections
import os
import re
import struct
import subprocess
import tempfile
import zlib

import klayout.db as db
import klayout.lay as lay

Unit = collections.namedtuple("Unit", "label colour pattern")

# units by instance-name prefix, first match wins
UNITS = {
    "bpc_quad": (
        Unit("interpolators", "#1f6fc5", r"g_beam\[\d+\]\.u_(interpolator|window)\b"),
        Unit("coefficient fetch, delay table", "#e69a00", r"u_fetch\b"),
        Unit("row buffers", "#12a06e", r"g_pair\[\d+\]\.u_row_buffer\b"),
        Unit("pin registers, glue logic", "#c0449a", None),
    ),
    "bpc_top": (
        Unit("packet front end", "#e69a00", r"u_front_end\b"),
        Unit("position capture", "#3fb8e8", r"u_(position_capture|sample_sync)\b"),
        Unit("predictor", "#1f4fb5", r"u_predictor\b"),
        Unit("accumulators", "#12a06e", r"u_accumulators\b"),
        Unit("hub and top registers", "#c0449a", None),
    ),
}
GENERIC_UNITS = (Unit("logic", "#1f6fc5", None),)

CLOCK_TREE = Unit("clock tree", "#e0301e", None)
REPAIR_BUFFERS = Unit("repair buffers", "#8a8a8a", None)
PARTITION = Unit("partitions", "#f3ead8", None)
SPARES = Unit("spare cells", "#111111", None)
INNER_BUFFERS = Unit("clock tree, buffers", "#8a8a8a", None)
STRAPS = "#efc8c8"

# Names the flow gives to what it inserts. Clock buffers carry the clock
# net's name, dots included, so they are matched on the whole name.
CLOCK_NAME = re.compile(
    r"^(clkbuf_|clkload|clock_|delaybuf_|cts_|sram_clock_|eco_skew_|eco_repair_skew_)|_clock_crossing_\d+$")
BUFFER_NAME = re.compile(
    r"^(input|output|wire|hold|place|rebuffer|fanout|max_cap|load_slew|split|max_length)\d+$"
    r"|_crossing_\d+$|^scan_(out|port)_buffer_|^reset_delay_|^eco_")
ANONYMOUS_NAME = re.compile(r"^_\d+_$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")

# nets left out of the unit search
SKIPPED_USES = ("CLOCK", "POWER", "GROUND", "RESET", "SCAN", "TIEOFF")
LARGEST_NET = 32


# LEF and DEF reading

Master = collections.namedtuple("Master", "kind width height outputs")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = kind = None
        width = height = 0.0
        outputs = set()
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, kind, width, height, outputs = words[1], "CORE", 0.0, 0.0, set()
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    kind = " ".join(words[1:])
                elif words[0] == "SIZE":
                    width, height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    outputs.add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    masters[name] = Master(kind, width, height, frozenset(outputs))
                    name = None
    return masters


def def_section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    start = text.find("\n", start + 1)
    return text[start:text.find(f"\nEND {name}", start)]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text, re.M).groups()]

    components = []
    placement = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in def_section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        placed = placement.search(statement)
        if placed:
            components.append((words[1].replace("\\", ""), words[2],
                               int(placed.group(2)), int(placed.group(3)), placed.group(4)))

    nets = []
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in def_section(text, "NETS").split(";"):
        head, _, rest = statement.partition("+")
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", "+" + rest)
        pins = [(inst.replace("\\", ""), pin) for inst, pin in connection.findall(head) if inst != "PIN"]
        nets.append((words[1].replace("\\", ""), use.group(1) if use else "SIGNAL", pins))

    straps = []
    wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s*SHAPE\s+\S+\s+)?"
                      r"\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+?)[\s)]")
    for layer, width, x0, y0, x1, y1 in wire.findall(def_section(text, "SPECIALNETS")):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        straps.append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    return design, dbu, die, components, nets, straps


# unit of every cell

def unit_by_name(name, units):
    for unit in units:
        if unit.pattern and re.match(unit.pattern, name):
            return unit
    return None


def assign_units(components, nets, masters, units):
    default = units[-1]
    style = {}
    known = {}
    for name, master, *_ in components:
        kind = masters[master].kind if master in masters else "CORE"
        if kind.startswith(PHYSICAL_CLASSES):
            continue
        if kind.startswith("BLOCK"):
            style[name] = unit_by_name(name, units) or PARTITION
            if style[name] is not PARTITION:
                known[name] = style[name]
        elif name.startswith("spare_"):
            style[name] = SPARES
        elif CLOCK_NAME.search(name):
            style[name] = CLOCK_TREE
        elif BUFFER_NAME.search(name) or BUFFER_NAME.search(re.split(r"[./]", name)[-1]):
            style[name] = REPAIR_BUFFERS
        elif ANONYMOUS_NAME.match(name):
            style[name] = None
        else:
            style[name] = unit_by_name(name, units) or default
            known[name] = style[name]

    # A net named inside a unit was driven from there, so its driver is seeded
    # with that unit before the search.
    masters_of = {name: master for name, master, *_ in components}
    graph = collections.defaultdict(list)
    for net, use, pins in nets:
        if use in SKIPPED_USES or len(pins) > LARGEST_NET:
            continue
        members = [inst for inst, _ in pins if inst in style]
        named = unit_by_name(net, units)
        if named:
            for inst, pin in pins:
                master = masters.get(masters_of.get(inst))
                if style.get(inst, PARTITION) is None and master and pin in master.outputs:
                    known.setdefault(inst, named)
        for inst in members:
            graph[inst].append(members)

    # Anonymous cells and buffers take the unit most of their neighbours
    # have, one ring of nets after the other out from the named cells.
    frontier = list(known)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for inst in frontier:
            for members in graph[inst]:
                for other in members:
                    if other not in known:
                        votes[other][known[inst]] += 1
        for inst, count in votes.items():
            known[inst] = count.most_common(1)[0][0]
        frontier = list(votes)

    for name, unit in style.items():
        if unit is None:
            style[name] = known.get(name, default)
    return style


# picture

def blend(colour, weight):
    value = int(colour[1:], 16)
    channels = [(value >> shift) & 255 for shift in (16, 8, 0)]
    return "#" + "".join(f"{round(255 - (255 - c) * weight):02x}" for c in channels)


class Picture:
    def __init__(self, name, dbu):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell(name)
        self.styles = []

    def layer(self, fill, frame=None, hollow=False):
        key = (fill, frame or fill, hollow)
        if key not in [style[1:] for style in self.styles]:
            index = self.layout.layer(len(self.styles) + 1, 0)
            self.styles.append((index, *key))
        return next(style[0] for style in self.styles if style[1:] == key)

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def text(self, layer, x, y, string, height):
        # KLayout's own font as polygons, so the text scales with the picture
        generator = db.TextGenerator.default_generator()
        region = generator.text(string, self.layout.dbu, height * self.layout.dbu / generator.dheight())
        self.top.shapes(layer).insert(region.moved(x, y))

    def save(self, png, box, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # later entries of the layer list are drawn on top
        for index, fill, frame, hollow in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{index + 1}/0"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = 1 if hollow else 0
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.save_image_with_options(png, width, height, 0, 2, 0, box.to_dtype(self.layout.dbu), False)


# DEF orientation as KLayout's rotation and mirror at the x axis
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}


def placement(x, y, orient, master, dbu):
    outline = db.Box(0, 0, round(master.width * dbu), round(master.height * dbu))
    rotation, mirror = ORIENTATIONS[orient]
    corner = outline.transformed(db.Trans(rotation, mirror, 0, 0)).p1
    return db.Trans(rotation, mirror, x - corner.x, y - corner.y), outline


class Level:
    def __init__(self, path, masters, scratch):
        if not path.endswith(".def"):
            def_path = os.path.join(tempfile.mkdtemp(dir=scratch), "layout.def")
            write_def(os.path.abspath(path), def_path)
            path = def_path
        self.design, self.dbu, self.die, components, nets, self.straps = read_def(path)
        self.units = UNITS.get(self.design, GENERIC_UNITS)
        style = assign_units(components, nets, masters, self.units)
        missing = {master for _, master, *_ in components if master not in masters}
        if missing:
            print(f"{self.design}: no LEF for {' '.join(sorted(missing))}, not drawn")
        self.blocks = []
        self.cells = []
        for name, master, x, y, orient in components:
            if style.get(name) is None or master not in masters:
                continue
            trans, outline = placement(x, y, orient, masters[master], self.dbu)
            shape = (name, master, style[name], outline.transformed(trans), trans)
            (self.blocks if masters[master].kind.startswith("BLOCK") else self.cells).append(shape)


def draw(path, inside, lefs, png, width, strap_layers, title, scratch):
    masters = read_lefs(lefs)
    level = Level(path, masters, scratch)
    partitions = {}
    for inner in inside:
        partition = Level(inner, masters, scratch)
        partitions[partition.design] = partition
    die = level.die
    die_width = die[2] - die[0]
    if width is None:
        width = 900 if die_width >= die[3] - die[1] else 600
    pixel = die_width / width
    picture = Picture(level.design, level.dbu)

    # macros, then the partitions' own cells paler than the level's
    labels = []
    for name, master, unit, box, trans in level.blocks:
        if unit is PARTITION:
            picture.box(picture.layer("#fbf7ef" if master in partitions else unit.colour, "#8a6a30"),
                        box.left, box.bottom, box.right, box.top)
            labels.append((name, box))
        else:
            picture.box(picture.layer(blend(unit.colour, 0.18), blend(unit.colour, 0.8)),
                        box.left, box.bottom, box.right, box.top)
    inner_units = []
    for name, master, unit, box, trans in level.blocks:
        partition = partitions.get(master)
        if partition is None:
            continue
        scale = db.ICplxTrans(level.dbu / partition.dbu)
        for shapes, weight in ((partition.blocks, 0.12), (partition.cells, 0.4)):
            for _, _, inner, inner_box, _ in shapes:
                if inner in (CLOCK_TREE, REPAIR_BUFFERS):
                    inner = INNER_BUFFERS
                if inner is SPARES:
                    continue
                if inner not in inner_units:
                    inner_units.append(inner)
                placed = inner_box.transformed(scale).transformed(trans)
                picture.box(picture.layer(blend(inner.colour, weight)),
                            placed.left, placed.bottom, placed.right, placed.top)

    strap_layer = picture.layer(STRAPS)
    for layer, strap_width, x0, y0, x1, y1 in level.straps:
        if layer in strap_layers and strap_width > 0:
            half = strap_width // 2
            picture.box(strap_layer, x0 - half, y0 - half, x1 + half, y1 + half)

    counts = collections.Counter()
    for name, master, unit, box, trans in level.cells:
        if unit is not SPARES:
            picture.box(picture.layer(unit.colour), box.left, box.bottom, box.right, box.top)
        counts[unit] += 1

    # Spare cells are too small to see, so each is marked by a hollow square
    # a few pixels wide, the partitions' spares as well as the level's own.
    spare_layer = picture.layer(SPARES.colour, hollow=True)
    marks = [box for _, _, unit, box, _ in level.cells if unit is SPARES]
    for name, master, unit, box, trans in level.blocks:
        partition = partitions.get(master)
        if partition is None:
            continue
        scale = db.ICplxTrans(level.dbu / partition.dbu)
        for _, _, inner, inner_box, _ in partition.cells:
            if inner is SPARES:
                marks.append(inner_box.transformed(scale).transformed(trans))
                counts[SPARES] += 1
    half = 3 * pixel
    for box in marks:
        x = (box.left + box.right) / 2
        y = (box.bottom + box.top) / 2
        picture.box(spare_layer, x - half, y - half, x + half, y + half)

    ink = picture.layer("#202020")
    for name, box in labels:
        picture.text(ink, box.left + 8 * pixel, box.top - 22 * pixel, name, 13 * pixel)
    picture.box(picture.layer("#000000", hollow=True), *die)

    # legend under the die, in as many columns as fit
    entries = [(picture.layer(unit.colour), f"{unit.label} ({counts[unit]})")
               for unit in (*level.units, CLOCK_TREE, REPAIR_BUFFERS) if counts[unit]]
    if counts[SPARES]:
        entries.append((spare_layer, f"{SPARES.label} ({counts[SPARES]})"))
    for unit in inner_units:
        entries.append((picture.layer(blend(unit.colour, 0.4)), f"quad {unit.label}"))
    if partitions:
        entries.append((picture.layer("#fbf7ef", "#8a6a30"), "quad outline"))
    elif any(unit is PARTITION for _, _, unit, *_ in level.blocks):
        entries.append((picture.layer(PARTITION.colour, "#8a6a30"), "partitions"))
    elif level.blocks:
        entries.append((picture.layer(blend("#808080", 0.18), blend("#808080", 0.8)), "SRAMs, tinted by unit"))
    entries.append((strap_layer, "power straps"))
    line = 18 * pixel
    column = 8.6 * pixel * max(len(label) for _, label in entries) + 44 * pixel
    columns = max(1, int((die_width - 8 * pixel) // column))
    rows = -(-len(entries) // columns)
    top = die[1] - 10 * pixel
    picture.text(ink, die[0], top - 13 * pixel, f"{level.design}, {title}", 13 * pixel)
    for number, (layer, label) in enumerate(entries):
        x = die[0] + (number // rows) * column
        y = top - (number % rows + 2) * line
        if layer == strap_layer:
            picture.box(layer, x, y + 4 * pixel, x + 16 * pixel, y + 7 * pixel)
        else:
            picture.box(layer, x, y, x + 16 * pixel, y + 11 * pixel)
        picture.text(ink, x + 22 * pixel, y, label, 11 * pixel)

    bottom = top - (rows + 2) * line
    frame = db.Box(die[0] - 4 * pixel, bottom, die[2] + 4 * pixel, die[3] + 4 * pixel)
    picture.save(png, frame, width, round(width * frame.height() / frame.width()))


def write_def(odb, def_path):
    script = def_path + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\nwrite_def {def_path}\n")
    subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "2", "-exit", script],
                   check=True, stdout=subprocess.DEVNULL)


def stamp(png, source):
    with open(png, "rb") as handle:
        data = handle.read()
    chunks = b""
    for key, value in (("Software", "scripts/layout_picture.py"), ("Source", source)):
        text = f"{key}\0{value}".encode("latin-1", "replace")
        chunks += struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
    # after the signature and the header chunk
    with open(png, "wb") as handle:
        handle.write(data[:33] + chunks + data[33:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="OpenROAD database, or a DEF")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="LEFs of every master in the design")
    parser.add_argument("--width", type=int, help="pixels, 900 for a wide die and 600 for a tall one by default")
    parser.add_argument("--strap-layer", action="append", help="layer of the straps drawn, TopMetal1 by default")
    parser.add_argument("--inside", action="append", default=[],
                        help="database or DEF of a partition, drawn inside its instances")
    args = parser.parse_args()

    stage = os.path.splitext(os.path.basename(args.odb))[0]
    with tempfile.TemporaryDirectory() as scratch:
        draw(args.odb, args.inside, args.lef, args.png, args.width, args.strap_layer or ["TopMetal1"], stage, scratch)
    stamp(args.png, args.odb)
    print(f"{args.png}: {os.path.getsize(args.png)} bytes")


if __name__ == "__main__":
    main()
