#!/usr/bin/env python3
"""Record a layout's outline and pins from its DEF, or compare a DEF with such a record."""
import argparse
import os
import re
import sys
from collections import Counter

# Site sizes are not in the DEF; CoreSite is taken from the sg13g2 standard-cell LEF.
SITES_UM = {"CoreSite": (0.48, 3.78)}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
SECTIONS = {"PINS", "COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "REGIONS", "BLOCKAGES", "GROUPS",
            "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "STYLES", "FILLS", "SLOTS", "SCANCHAINS",
            "PINPROPERTIES"}
EDGES = ("bottom", "right", "top", "left")
KINDS = ("design", "units", "die", "core", "missing pin", "extra pin", "direction", "ports",
         "layer", "shape", "placement", "edge", "order")
CAP = 20
TOKEN = re.compile(r'"[^"]*"|\S+')


class ParseError(Exception):
    pass


class Port:
    def __init__(self):
        self.shapes = []
        self.place = None

    def bbox(self):
        if self.place is None or not self.shapes:
            return None
        x, y, orient = self.place
        boxes = [transform(rect, orient, x, y) for _, rect in self.shapes]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.supply = False
        self.ports = []

    def kind(self):
        if self.supply:
            return "supply"
        return self.direction or "none"


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.core = None
        self.pins = {}


def transform(rect, orient, x, y):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
        "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
        "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }[orient]
    moved = [turn(a, b) for a, b in corners]
    xs = [p[0] + x for p in moved]
    ys = [p[1] + y for p in moved]
    return min(xs), min(ys), max(xs), max(ys)


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise ParseError(f"{where}: expected an integer, found '{token}'") from None


def point(tokens, i, where):
    if tokens[i:i + 4][0:1] != ["("] or tokens[i + 3:i + 4] != [")"]:
        raise ParseError(f"{where}: expected ( x y ) at '{' '.join(tokens[i:i + 4])}'")
    return integer(tokens[i + 1], where), integer(tokens[i + 2], where)


# DEF reading

def read_def(path):
    layout = Layout()
    rows = []
    pin_lines = []
    pin_count = None
    section = None
    pending = []
    ended = False
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}") from None
    with handle:
        for number, line in enumerate(handle, 1):
            if section is not None:
                head = line.split(None, 2)
                if head[:2] == ["END", section]:
                    section = None
                elif section == "PINS":
                    pin_lines.append((number, line))
                continue
            tokens = TOKEN.findall(line)
            if not tokens:
                continue
            # sections
            if not pending and tokens[0] in SECTIONS:
                section = tokens[0]
                if section == "PINS":
                    if pin_count is not None:
                        raise ParseError(f"{path}:{number}: a second PINS section")
                    if len(tokens) != 3 or tokens[2] != ";":
                        raise ParseError(f"{path}:{number}: cannot parse '{line.strip()}'")
                    pin_count = integer(tokens[1], f"{path}:{number}")
                continue
            if not pending and tokens[:2] == ["END", "DESIGN"]:
                ended = True
                break
            for token in tokens:
                pending.append((token, number))
                if token == ";":
                    statement(layout, rows, pending, path)
                    pending = []

    if section is not None:
        raise ParseError(f"{path}: the {section} section has no END {section}")
    if pending:
        raise ParseError(f"{path}:{pending[0][1]}: statement without ';'")
    if not ended:
        raise ParseError(f"{path}: no END DESIGN, the file looks cut short")
    for what, value in (("DESIGN", layout.design), ("UNITS", layout.units), ("DIEAREA", layout.die)):
        if value is None:
            raise ParseError(f"{path}: no {what} statement")
    if not rows:
        raise ParseError(f"{path}: no ROW statements, so no core area")
    if pin_count is None:
        raise ParseError(f"{path}: no PINS section")

    # core and pins
    layout.core = core_area(rows, layout.units)
    parse_pins(layout, pin_lines, path)
    if len(layout.pins) != pin_count:
        raise ParseError(f"{path}: PINS says {pin_count} but the section holds {len(layout.pins)}")
    return layout


def statement(layout, rows, pending, path):
    tokens = [t for t, _ in pending]
    where = f"{path}:{pending[0][1]}"
    key = tokens[0]
    if key == "DESIGN":
        if len(tokens) != 3:
            raise ParseError(f"{where}: cannot parse DESIGN")
        layout.design = tokens[1]
    elif key == "UNITS":
        if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 5:
            raise ParseError(f"{where}: cannot parse UNITS")
        layout.units = integer(tokens[3], where)
    elif key == "DIEAREA":
        if layout.die is not None:
            raise ParseError(f"{where}: a second DIEAREA")
        layout.die = die_area(tokens, where)
    elif key == "ROW":
        rows.append((parse_row(tokens, where), where))


def die_area(tokens, where):
    body = tokens[1:-1]
    if len(body) % 4 or len(body) < 8:
        raise ParseError(f"{where}: cannot parse DIEAREA")
    points = [point(body, i, where) for i in range(0, len(body), 4)]
    xs = sorted({p[0] for p in points})
    ys = sorted({p[1] for p in points})
    box = (xs[0], ys[0], xs[-1], ys[-1])
    corners = {(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])}
    if len(points) > 2 and (len(points) != 4 or set(points) != corners):
        raise ParseError(f"{where}: the die is not a rectangle, which this check does not handle")
    if box[0] == box[2] or box[1] == box[3]:
        raise ParseError(f"{where}: the die has no area")
    return box


def parse_row(tokens, where):
    if len(tokens) < 7:
        raise ParseError(f"{where}: cannot parse ROW")
    site = tokens[2]
    x, y = integer(tokens[3], where), integer(tokens[4], where)
    orient = tokens[5]
    if orient not in ORIENTS:
        raise ParseError(f"{where}: ROW orientation '{orient}'")
    rest = tokens[6:-1]
    count = (1, 1)
    step = None
    if rest[:1] == ["DO"]:
        if len(rest) < 4 or rest[2] != "BY":
            raise ParseError(f"{where}: cannot parse ROW ... DO n BY m")
        count = (integer(rest[1], where), integer(rest[3], where))
        rest = rest[4:]
        if rest[:1] == ["STEP"]:
            if len(rest) < 3:
                raise ParseError(f"{where}: cannot parse ROW ... STEP x y")
            step = (integer(rest[1], where), integer(rest[2], where))
            rest = rest[3:]
    if rest and rest[:2] != ["+", "PROPERTY"]:
        raise ParseError(f"{where}: cannot parse ROW at '{' '.join(rest)}'")
    if count[0] < 1 or count[1] < 1:
        raise ParseError(f"{where}: ROW with no sites")
    return site, x, y, orient, count, step


def core_area(rows, units):
    boxes = []
    for (site, x, y, orient, count, step), where in rows:
        if site not in SITES_UM:
            raise ParseError(f"{where}: site {site} has no known size")
        width, height = (round(v * units) for v in SITES_UM[site])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        step = step or (width, height)
        boxes.append((x, y, x + (count[0] - 1) * step[0] + width, y + (count[1] - 1) * step[1] + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def parse_pins(layout, pin_lines, path):
    pending = []
    for number, line in pin_lines:
        for token in TOKEN.findall(line):
            pending.append((token, number))
            if token == ";":
                pin = parse_pin(pending, path)
                if pin.name in layout.pins:
                    raise ParseError(f"{path}:{pending[0][1]}: pin {pin.name} appears twice")
                layout.pins[pin.name] = pin
                pending = []
    if pending:
        raise ParseError(f"{path}:{pending[0][1]}: pin statement without ';'")


def parse_pin(pending, path):
    tokens = [t for t, _ in pending[:-1]]
    lines = [n for _, n in pending[:-1]]
    where = f"{path}:{pending[0][1]}"
    if len(tokens) < 2 or tokens[0] != "-" or tokens[1] in ("+", ";"):
        raise ParseError(f"{where}: cannot parse pin statement '{' '.join(tokens[:6])}'")
    pin = Pin(tokens[1])
    starts = [i for i, t in enumerate(tokens) if t == "+"]
    if starts[:1] != [2]:
        raise ParseError(f"{where}: cannot parse pin {pin.name}")
    port = None
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(tokens)
        clause = tokens[start + 1:end]
        here = f"{path}:{lines[start]}"
        if not clause:
            raise ParseError(f"{here}: empty '+' in pin {pin.name}")
        key, args = clause[0], clause[1:]
        if key == "NET" and len(args) == 1:
            pass
        elif key == "SPECIAL" and not args:
            pin.supply = True
        elif key == "DIRECTION" and len(args) == 1 and args[0] in DIRECTIONS:
            pin.direction = args[0]
        elif key == "USE" and len(args) == 1 and args[0] in USES:
            if args[0] in ("POWER", "GROUND"):
                pin.supply = True
        elif key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY") and len(args) == 1:
            pass
        elif key.startswith("ANTENNA") and args:
            pass
        elif key == "PORT" and not args:
            port = Port()
            pin.ports.append(port)
        elif key == "LAYER":
            if port is None:
                port = Port()
                pin.ports.append(port)
            port.shapes.append(layer_shape(args, here, pin.name))
        elif key in ("POLYGON", "VIA"):
            raise ParseError(f"{here}: pin {pin.name} has a {key} shape, which this check does not handle")
        elif key in ("PLACED", "FIXED", "COVER") and len(args) == 5:
            if port is None:
                port = Port()
                pin.ports.append(port)
            if port.place is not None:
                raise ParseError(f"{here}: pin {pin.name} is placed twice in one port")
            x, y = point(args, 0, here)
            if args[4] not in ORIENTS:
                raise ParseError(f"{here}: pin {pin.name} orientation '{args[4]}'")
            port.place = (x, y, args[4])
        else:
            raise ParseError(f"{here}: cannot parse '+ {' '.join(clause)}' in pin {pin.name}")
    return pin


def layer_shape(args, where, name):
    if not args:
        raise ParseError(f"{where}: LAYER without a name in pin {name}")
    layer, rest = args[0], args[1:]
    if rest[:1] == ["MASK"]:
        integer(rest[1] if len(rest) > 1 else "", where)
        rest = rest[2:]
    if rest[:1] in (["SPACING"], ["DESIGNRULEWIDTH"]):
        integer(rest[1] if len(rest) > 1 else "", where)
        rest = rest[2:]
    if len(rest) != 8:
        raise ParseError(f"{where}: cannot parse '+ LAYER {' '.join(args)}' in pin {name}")
    (x1, y1), (x2, y2) = point(rest, 0, where), point(rest, 4, where)
    return layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# record file

def record_lines(layout, source):
    lines = [f"# generated by scripts/outline_record.py from {source}, design {layout.design}",
             f"design {layout.design}",
             f"units {layout.units}",
             "die %d %d %d %d" % layout.die,
             "core %d %d %d %d" % layout.core,
             f"pins {len(layout.pins)}"]
    for pin in layout.pins.values():
        ports = pin.ports or [Port()]
        for number, port in enumerate(ports):
            first = "%s %d %d %d %d" % (port.shapes[0][0], *port.shapes[0][1]) if port.shapes else "- - - - -"
            place = "%d %d %s" % port.place if port.place else "- - -"
            if number == 0:
                lines.append(f"pin {pin.name} {pin.kind()} {first} {place}")
            else:
                lines.append(f"port {pin.name} {first} {place}")
            for layer, rect in port.shapes[1:]:
                lines.append("shape %s %s %d %d %d %d" % (pin.name, layer, *rect))
    return lines


def read_record(path):
    layout = Layout()
    declared = None
    pin = None
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}") from None
    with handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            key = tokens[0]
            if key == "design" and len(tokens) == 2:
                layout.design = tokens[1]
            elif key == "units" and len(tokens) == 2:
                layout.units = integer(tokens[1], where)
            elif key in ("die", "core") and len(tokens) == 5:
                setattr(layout, key, tuple(integer(t, where) for t in tokens[1:]))
            # The pin count guards against a record cut short.
            elif key == "pins" and len(tokens) == 2:
                declared = integer(tokens[1], where)
            elif key == "pin" and len(tokens) == 11 and tokens[2] in DIRECTIONS | {"supply", "none"}:
                if tokens[1] in layout.pins:
                    raise ParseError(f"{where}: pin {tokens[1]} appears twice")
                pin = Pin(tokens[1])
                pin.supply = tokens[2] == "supply"
                pin.direction = None if tokens[2] in ("supply", "none") else tokens[2]
                layout.pins[pin.name] = pin
                pin.ports.append(record_port(tokens[3:], where))
            elif key == "port" and len(tokens) == 10 and pin and tokens[1] == pin.name:
                pin.ports.append(record_port(tokens[2:], where))
            elif key == "shape" and len(tokens) == 7 and pin and tokens[1] == pin.name:
                pin.ports[-1].shapes.append((tokens[2], tuple(integer(t, where) for t in tokens[3:])))
            else:
                raise ParseError(f"{where}: cannot parse '{line.strip()}'")
    for what in ("design", "units", "die", "core"):
        if getattr(layout, what) is None:
            raise ParseError(f"{path}: no '{what}' line")
    if declared is None or declared != len(layout.pins):
        raise ParseError(f"{path}: 'pins' line says {declared}, the record holds {len(layout.pins)} pins")
    return layout


def record_port(fields, where):
    port = Port()
    if fields[0] != "-":
        port.shapes.append((fields[0], tuple(integer(t, where) for t in fields[1:5])))
    if fields[5] != "-":
        if fields[7] not in ORIENTS:
            raise ParseError(f"{where}: orientation '{fields[7]}'")
        port.place = (integer(fields[5], where), integer(fields[6], where), fields[7])
    return port


# comparison

def edge_of(pin, die):
    boxes = [b for b in (port.bbox() for port in pin.ports) if b]
    if not boxes:
        return None, 0
    x1, y1 = min(b[0] for b in boxes), min(b[1] for b in boxes)
    x2, y2 = max(b[2] for b in boxes), max(b[3] for b in boxes)
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    touching = []
    if y1 <= die[1]:
        touching.append((cy - die[1], "bottom"))
    if x2 >= die[2]:
        touching.append((die[2] - cx, "right"))
    if y2 >= die[3]:
        touching.append((die[3] - cy, "top"))
    if x1 <= die[0]:
        touching.append((cx - die[0], "left"))
    if not touching:
        return "inside", 0
    edge = min(touching)[1]
    return edge, cx if edge in ("bottom", "top") else cy


def edge_orders(layout):
    edges = {}
    along = {}
    for pin in layout.pins.values():
        edges[pin.name], along[pin.name] = edge_of(pin, layout.die)
    orders = {edge: sorted((n for n, e in edges.items() if e == edge), key=lambda n: (along[n], n))
              for edge in EDGES}
    return edges, orders


def side_text(edge):
    if edge is None:
        return "unplaced"
    return "inside the die" if edge == "inside" else f"on the {edge} edge"


def microns(values, units):
    return " ".join(f"{v / units:g}" for v in values)


def compare(layout, record):
    found = {kind: [] for kind in KINDS}
    if layout.design != record.design:
        found["design"].append(f"the layout is {layout.design}, the record {record.design}")
    if layout.units != record.units:
        found["units"].append(f"the layout has {layout.units} units per um, the record {record.units}; "
                              "geometry not compared")
        return found
    units = layout.units

    # outline
    for what in ("die", "core"):
        mine, theirs = getattr(layout, what), getattr(record, what)
        if mine != theirs:
            found[what].append(f"{what} is {microns(mine, units)} um, the record has {microns(theirs, units)} um")

    # pin set
    for name in record.pins:
        if name not in layout.pins:
            found["missing pin"].append(f"{name} is in the record but not in the layout")
    for name in layout.pins:
        if name not in record.pins:
            found["extra pin"].append(f"{name} is in the layout but not in the record")

    # each pin
    for name, want in record.pins.items():
        have = layout.pins.get(name)
        if have is None:
            continue
        if have.kind() != want.kind():
            found["direction"].append(f"{name} is {have.kind()}, the record has {want.kind()}")
        if len(have.ports) != len(want.ports):
            found["ports"].append(f"{name} has {len(have.ports)} ports, the record {len(want.ports)}")
            continue
        for number, (port, old) in enumerate(zip(have.ports, want.ports)):
            label = name if len(want.ports) == 1 else f"{name} port {number + 1}"
            layers = sorted({layer for layer, _ in port.shapes})
            old_layers = sorted({layer for layer, _ in old.shapes})
            if layers != old_layers:
                found["layer"].append(f"{label} is on {' '.join(layers) or 'no layer'}, "
                                      f"the record has {' '.join(old_layers) or 'no layer'}")
            elif sorted(port.shapes) != sorted(old.shapes):
                found["shape"].append(f"{label} {shape_change(port.shapes, old.shapes)}")
            if port.place != old.place:
                found["placement"].append(f"{label} is at {place_text(port.place, units)}, "
                                          f"the record has {place_text(old.place, units)}")

    # sides and order along them
    edges, orders = edge_orders(layout)
    old_edges, old_orders = edge_orders(record)
    for name in record.pins:
        if name in edges and edges[name] != old_edges[name]:
            found["edge"].append(f"{name} is {side_text(edges[name])}, "
                                 f"the record has it {side_text(old_edges[name])}")
    # Order only the pins that sit on this edge in both, so that a missing pin or one
    # moved to another side is reported once and not again as an order change.
    for edge in EDGES:
        shared = {n for n in orders[edge] if old_edges.get(n) == edge}
        mine = [n for n in orders[edge] if n in shared]
        theirs = [n for n in old_orders[edge] if n in shared]
        if mine != theirs:
            at = next(i for i, (a, b) in enumerate(zip(mine, theirs)) if a != b)
            window = slice(max(at - 1, 0), at + 4)
            found["order"].append(f"{edge} edge from pin {at + 1} of {len(mine)}: "
                                  f"{' '.join(mine[window])}, the record has {' '.join(theirs[window])}")
    return found


def shape_change(shapes, old):
    if len(shapes) != len(old):
        return f"has {len(shapes)} shapes, the record {len(old)}"
    mine = sorted((Counter(shapes) - Counter(old)).elements())
    theirs = sorted((Counter(old) - Counter(shapes)).elements())
    first = f"{shape_text(mine[0])}, the record has {shape_text(theirs[0])}"
    if len(shapes) == 1:
        return f"shape is {first}"
    return f"has {len(mine)} of {len(shapes)} shapes changed, such as {first}"


def shape_text(shape):
    return "%s %d %d %d %d" % (shape[0], *shape[1])


def place_text(place, units):
    if place is None:
        return "no placement"
    return f"{place[0]} {place[1]} {place[2]} ({place[0] / units:g}, {place[1] / units:g} um)"


def summary(layout):
    edges, orders = edge_orders(layout)
    sides = ", ".join(f"{edge} {len(orders[edge])}" for edge in EDGES)
    sides += f", inside {sum(e == 'inside' for e in edges.values())}"
    unplaced = sum(e is None for e in edges.values())
    if unplaced:
        sides += f", unplaced {unplaced}"
    return [f"die     {microns(layout.die, layout.units)} um",
            f"core    {microns(layout.core, layout.units)} um",
            f"pins    {len(layout.pins)} ({sides})"]


# commands

def write_file(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    scratch = path + ".part"
    with open(scratch, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(scratch, path)


def run_write(args):
    try:
        layout = read_def(args.def_file)
    except ParseError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2
    try:
        write_file(args.output, record_lines(layout, os.path.basename(args.def_file)))
    except OSError as error:
        print(f"error: cannot write {args.output}: {error.strerror}", file=sys.stderr)
        return 2
    print(f"wrote {args.output}: {layout.design}")
    print("\n".join(summary(layout)))
    return 0


def run_compare(args):
    # Remove the old report first so that a crash below cannot leave a stale PASS behind.
    if args.output and os.path.isfile(args.output):
        os.remove(args.output)
    lines = [f"layout  {args.def_file}", f"record  {args.record}"]
    design = "unknown"
    try:
        record = read_record(args.record)
        design = record.design
        layout = read_def(args.def_file)
    except ParseError as error:
        lines += [f"error: {error}", f"FAIL: {design} not checked"]
        return finish(args.output, lines, 2)

    lines += [""] + summary(layout) + [""]
    found = compare(layout, record)
    total = sum(len(v) for v in found.values())
    for kind in KINDS:
        if found[kind]:
            lines.append(f"{kind} differences: {len(found[kind])}")
            lines += [f"  {text}" for text in found[kind][:CAP]]
            if len(found[kind]) > CAP:
                lines.append(f"  ... and {len(found[kind]) - CAP} more")
    if total:
        lines.append(f"FAIL: {record.design} {total} differences")
        return finish(args.output, lines, 1)
    lines.append(f"PASS: {record.design} outline and {len(record.pins)} pins as in the record")
    return finish(args.output, lines, 0)


def finish(output, lines, code):
    if output:
        try:
            write_file(output, lines)
        except OSError as error:
            print(f"error: cannot write {output}: {error.strerror}", file=sys.stderr)
            return 2
        print("\n".join(line for line in lines if line.startswith(("error:", "PASS:", "FAIL:"))))
    else:
        print("\n".join(lines))
    return code


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write a record from a DEF")
    write.add_argument("def_file")
    write.add_argument("-o", "--output", required=True)
    check = commands.add_parser("compare", help="compare a DEF with a record")
    check.add_argument("def_file")
    check.add_argument("record")
    check.add_argument("-o", "--output")
    args = parser.parse_args()
    return run_write(args) if args.command == "write" else run_compare(args)


if __name__ == "__main__":
    sys.exit(main())
