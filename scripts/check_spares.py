#!/usr/bin/env python3
"""Checks a level's spare cells in its DEF against the level's spare plan."""
import argparse
import math
import os
import re
import sys
from collections import defaultdict

# inputs of the approved logic cells, from the kit's sg13g2_stdcell.lef
PIN_SETS = {
    ("A",): "buf_1 buf_2 buf_4 buf_8 buf_16 inv_1 inv_2 inv_4 inv_8 inv_16 dlygate4sd3_1 antennanp",
    ("A", "B"): "and2_1 and2_2 nand2_1 nand2_2 nor2_1 nor2_2 or2_1 or2_2 xor2_1 xnor2_1",
    ("A", "B", "C"): "and3_1 and3_2 nand3_1 nor3_1 nor3_2 or3_1 or3_2",
    ("A_N", "B"): "nand2b_1 nand2b_2",
    ("A_N", "B", "C"): "nand3b_1",
    ("A", "B_N"): "nor2b_1 nor2b_2",
    ("A1", "A2", "B1"): "a21o_1 a21o_2 a21oi_1 a21oi_2 o21ai_1",
    ("A1", "A2", "B1", "B2"): "a22oi_1",
    ("A1", "A2", "B1", "B2", "C1"): "a221oi_1",
    ("A0", "A1", "S"): "mux2_1 mux2_2",
    ("A0", "A1", "A2", "A3", "S0", "S1"): "mux4_1",
    ("D", "RESET_B", "CLK"): "dfrbp_1 dfrbp_2 dfrbpq_1 dfrbpq_2",
    ("D", "SCD", "SCE", "RESET_B", "CLK"): "sdfrbp_1 sdfrbp_2 sdfrbpq_1 sdfrbpq_2",
    ("D", "SCD", "SCE", "RESET_B", "SET_B", "CLK"): "sdfbbp_1",
}
INPUTS = {kind: pins for pins, kinds in PIN_SETS.items() for kind in kinds.split()}
TIES = {"tielo": ("L_LO", "low"), "tiehi": ("L_HI", "high")}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI"}
SUPPLY_PINS = {"VDD", "VSS"}
# DEF orientations as they turn a point about the origin
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
ORIENTS = set(TURNS)
SECTIONS = ("COMPONENTS", "NETS", "PINS", "BLOCKAGES", "REGIONS", "GROUPS")
CATEGORIES = ("count", "master", "placement", "radius", "fence", "row", "blockage", "region", "keepout",
              "near", "tie", "input", "flop clock", "output", "scan chain")
LIMIT = 20


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def is_flop(kind):
    return kind.startswith(("sdf", "df"))


def glob(pattern):
    """Only * and ? are wild; brackets stay literal, since bus names carry them."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern))


# plan

def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text} is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: {text} is not a number")
    return value


def read_plan(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read plan {path}: {error}") from None
    radius = None
    mixes, groups, keepouts = {}, {}, {}
    nears = []
    for line_number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{line_number}"
        key, rest = words[0], words[1:]
        if key == "radius":
            if len(rest) != 1:
                raise InputError(f"{where}: radius takes one value")
            if radius is not None:
                raise InputError(f"{where}: second radius")
            radius = number(rest[0], where)
            if radius <= 0:
                raise InputError(f"{where}: radius must be above zero")
        elif key == "keepout":
            if len(rest) != 5:
                raise InputError(f"{where}: keepout takes a name and x1 y1 x2 y2")
            name = rest[0]
            if not re.fullmatch(r"\w+", name):
                raise InputError(f"{where}: bad keepout name {name}")
            if name in keepouts:
                raise InputError(f"{where}: keepout {name} is defined twice")
            x1, y1, x2, y2 = (number(value, where) for value in rest[1:])
            if x1 >= x2 or y1 >= y2:
                raise InputError(f"{where}: keepout {name} needs x1 below x2 and y1 below y2")
            keepouts[name] = (x1, y1, x2, y2)
        elif key == "near":
            if len(rest) != 3:
                raise InputError(f"{where}: near takes a group, a pin pattern and a distance")
            reach = number(rest[2], where)
            if reach <= 0:
                raise InputError(f"{where}: near distance must be above zero")
            nears.append({"group": rest[0], "pattern": rest[1], "distance": reach, "where": where})
        elif key == "mix":
            if len(rest) < 3 or len(rest) % 2 == 0:
                raise InputError(f"{where}: mix takes a name and pairs of cell and count")
            name = rest[0]
            if not re.fullmatch(r"\w+", name):
                raise InputError(f"{where}: bad mix name {name}")
            if name in mixes:
                raise InputError(f"{where}: mix {name} is defined twice")
            cells = {}
            for kind, count in zip(rest[1::2], rest[2::2]):
                if kind not in INPUTS:
                    raise InputError(f"{where}: unknown cell kind {kind} (kit names without sg13g2_, "
                                     f"one of {' '.join(sorted(INPUTS))})")
                if kind in cells:
                    raise InputError(f"{where}: {kind} is listed twice in mix {name}")
                if not count.isdigit() or int(count) < 1:
                    raise InputError(f"{where}: count {count} of {kind} is not a whole number above zero")
                cells[kind] = int(count)
            mixes[name] = cells
        elif key == "group":
            if len(rest) not in (4, 5):
                raise InputError(f"{where}: group takes a name, a mix, x, y and an optional fence")
            name = rest[0]
            if not re.fullmatch(r"\w+", name):
                raise InputError(f"{where}: bad group name {name}")
            if name in groups:
                raise InputError(f"{where}: group {name} is defined twice")
            groups[name] = {
                "mix": rest[1],
                "anchor": (number(rest[2], where), number(rest[3], where)),
                "fence": unescape(rest[4]) if len(rest) == 5 else None,
                "where": where,
            }
        else:
            raise InputError(f"{where}: unknown keyword {key}")

    if radius is None:
        raise InputError(f"{path}: no radius")
    if not groups:
        raise InputError(f"{path}: no groups")
    for name, group in groups.items():
        if group["mix"] not in mixes:
            raise InputError(f"{group['where']}: group {name} names unknown mix {group['mix']}")
    for near in nears:
        if near["group"] not in groups:
            raise InputError(f"{near['where']}: near names unknown group {near['group']}")
    return {"radius": radius, "mixes": mixes, "groups": groups, "keepouts": keepouts, "nears": nears}


# LEF

def read_lefs(paths):
    """Returns the SIZE of each MACRO and SITE in microns."""
    macros, sites = {}, {}
    for path in paths:
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}") from None
        tokens = [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s"#;]+', text) if not token.startswith("#")]
        owner, kind, size = None, None, None
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if owner is None:
                if token == "PROPERTYDEFINITIONS":
                    # Property definitions name MACRO as an object type.
                    while tokens[i:i + 2] != ["END", "PROPERTYDEFINITIONS"]:
                        if i >= len(tokens):
                            raise InputError(f"{path}: the file ends inside PROPERTYDEFINITIONS")
                        i += 1
                    i += 1
                elif token in ("MACRO", "SITE") and i + 1 < len(tokens):
                    owner, kind, size = tokens[i + 1], token, None
                    i += 1
            elif token == "SIZE" and size is None:
                words = tokens[i + 1:i + 4]
                if len(words) < 3 or words[1] != "BY":
                    raise InputError(f"{path}: cannot parse the SIZE of {kind} {owner}")
                size = (number(words[0], path), number(words[2], path))
                found = macros if kind == "MACRO" else sites
                if found.get(owner, size) != size:
                    raise InputError(f"{path}: {kind} {owner} is {size[0]:g} by {size[1]:g}, "
                                     f"another LEF has {found[owner][0]:g} by {found[owner][1]:g}")
                found[owner] = size
                i += 3
            elif token == "END" and i + 1 < len(tokens) and tokens[i + 1] == owner:
                owner = None
                i += 1
            i += 1
        if owner is not None:
            raise InputError(f"{path}: the file ends inside {kind} {owner}")
    return macros, sites


# geometry, in DEF units

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(box, boxes):
    """Whether the boxes together cover box."""
    xs = sorted({box[0], box[2]} | {x for other in boxes for x in other[::2] if box[0] < x < box[2]})
    ys = sorted({box[1], box[3]} | {y for other in boxes for y in other[1::2] if box[1] < y < box[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(other[0] <= x <= other[2] and other[1] <= y <= other[3] for other in boxes):
                return False
    return True


def rectangle(corners):
    (x1, y1), (x2, y2) = corners
    x1, x2 = sorted((x1, x2))
    y1, y2 = sorted((y1, y2))
    return [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]


def bounds(points):
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def edges(polygon):
    return zip(polygon, polygon[1:] + polygon[:1])


def encloses(polygon, x, y):
    inside = False
    for (ax, ay), (bx, by) in edges(polygon):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            inside = not inside
    return inside


def polygon_overlaps(box, polygon):
    """Whether the box and the polygon share area; touching edges do not count."""
    x1, y1, x2, y2 = box
    if encloses(polygon, (x1 + x2) / 2, (y1 + y2) / 2):
        return True
    for (ax, ay), (bx, by) in edges(polygon):
        # Clip the edge to the closed box. Unless the edge runs along the box's
        # border, the middle of what is left lies inside the box.
        low, high = 0.0, 1.0
        for step, room in ((ax - bx, ax - x1), (bx - ax, x2 - ax), (ay - by, ay - y1), (by - ay, y2 - ay)):
            if step == 0:
                if room < 0:
                    low, high = 1.0, 0.0
            elif step < 0:
                low = max(low, room / step)
            else:
                high = min(high, room / step)
        if low < high:
            middle = (low + high) / 2
            x, y = ax + (bx - ax) * middle, ay + (by - ay) * middle
            if x1 < x < x2 and y1 < y < y2:
                return True
    return False


def distance_to(x, y, polygon):
    if len(polygon) > 2 and encloses(polygon, x, y):
        return 0.0
    best = math.inf
    for (ax, ay), (bx, by) in edges(polygon):
        dx, dy = bx - ax, by - ay
        length = dx * dx + dy * dy
        t = 0.0 if length == 0 else min(1.0, max(0.0, ((x - ax) * dx + (y - ay) * dy) / length))
        best = min(best, math.hypot(x - ax - t * dx, y - ay - t * dy))
    return best


def footprint(entry, macros, scale):
    width, height = macros[entry["master"]]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = entry["location"]
    return x, y, x + round(width * scale), y + round(height * scale)


# DEF

def integer(text, where):
    try:
        return int(text)
    except ValueError:
        raise InputError(f"{where}: {text} is not a whole number") from None


def read_points(tokens, i, where, count=None):
    """Reads ( x y ) points from tokens[i]; * repeats the previous point's value."""
    points = []
    while i < len(tokens) and tokens[i] == "(" and (count is None or len(points) < count):
        point = tokens[i:i + 4]
        if len(point) < 4 or point[3] != ")":
            raise InputError(f"{where}: cannot parse the point {' '.join(point)}")
        values = []
        for axis, value in enumerate(point[1:3]):
            values.append(points[-1][axis] if value == "*" and points else integer(value, where))
        points.append(tuple(values))
        i += 4
    if count is not None and len(points) != count:
        raise InputError(f"{where}: expected {count} points at '{' '.join(tokens[i:i + 4])}'")
    return points, i


def parse_row(tokens, where):
    if len(tokens) < 6 or tokens[5] not in ORIENTS:
        raise InputError(f"{where}: cannot parse {' '.join(tokens)}")
    row = {"name": unescape(tokens[1]), "site": tokens[2], "x": integer(tokens[3], where),
           "y": integer(tokens[4], where), "columns": 1, "lines": 1, "step": (0, 0), "where": where}
    rest = tokens[6:]
    if rest[:1] == ["DO"]:
        if len(rest) < 4 or rest[2] != "BY":
            raise InputError(f"{where}: cannot parse {' '.join(tokens)}")
        row["columns"], row["lines"] = integer(rest[1], where), integer(rest[3], where)
        rest = rest[4:]
        if rest[:1] == ["STEP"]:
            if len(rest) < 3:
                raise InputError(f"{where}: cannot parse {' '.join(tokens)}")
            row["step"] = (integer(rest[1], where), integer(rest[2], where))
            rest = rest[3:]
    if rest and rest[0] != "+":
        raise InputError(f"{where}: cannot parse {' '.join(tokens)}")
    return row


def row_spans(rows, sites, scale):
    """Maps each row's y to its (x1, x2, name) spans."""
    spans = defaultdict(list)
    for row in rows:
        step_x, step_y = row["step"]
        if step_x:
            width = row["columns"] * step_x
        elif row["site"] in sites:
            width = round(sites[row["site"]][0] * scale)
        else:
            raise InputError(f"{row['where']}: row {row['name']} has no x step and site {row['site']} "
                             f"has no SIZE in the LEFs")
        for line in range(row["lines"]):
            spans[row["y"] + line * step_y].append((row["x"], row["x"] + width, row["name"]))
    return spans


def split_line(line):
    tokens = []
    for token in line.split():
        if token.startswith("#"):
            break
        if len(token) > 1 and token.endswith(";") and not token.endswith("\\;"):
            tokens += [token[:-1], ";"]
        else:
            tokens.append(token)
    return tokens


def parse_component(tokens, where):
    if len(tokens) < 3:
        raise InputError(f"{where}: component without a master")
    entry = {"master": unescape(tokens[2]), "status": None, "location": None, "orient": None, "region": None}
    i = 3
    while i < len(tokens):
        if tokens[i] != "+" or i + 1 >= len(tokens):
            raise InputError(f"{where}: cannot parse component {tokens[1]} at '{tokens[i]}'")
        key = tokens[i + 1]
        i += 2
        if key in ("PLACED", "FIXED", "COVER"):
            point = tokens[i:i + 5]
            if len(point) < 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTS:
                raise InputError(f"{where}: cannot parse the location of {tokens[1]}")
            try:
                entry["location"] = (int(point[1]), int(point[2]))
            except ValueError:
                raise InputError(f"{where}: cannot parse the location of {tokens[1]}") from None
            entry["status"] = key
            entry["orient"] = point[4]
            i += 5
        elif key == "UNPLACED":
            entry["status"] = key
        elif key == "REGION" and i < len(tokens) and tokens[i] not in ("(", "+"):
            entry["region"] = unescape(tokens[i])
            i += 1
        else:
            while i < len(tokens) and tokens[i] != "+":
                i += 1
    return unescape(tokens[1]), entry


def parse_net(tokens, where):
    if len(tokens) < 2:
        raise InputError(f"{where}: net without a name")
    pins = []
    i = 2
    while i < len(tokens) and tokens[i] != "+":
        try:
            close = tokens.index(")", i)
        except ValueError:
            close = -1
        inner = tokens[i + 1:close]
        if tokens[i] != "(" or close < 0 or len(inner) < 2 or (len(inner) > 2 and inner[2] != "+"):
            raise InputError(f"{where}: cannot parse the connections of net {tokens[1]}")
        pins.append((unescape(inner[0]), unescape(inner[1])))
        i = close + 1
    return unescape(tokens[1]), pins


def parse_pin(tokens, where):
    if len(tokens) < 2:
        raise InputError(f"{where}: pin without a name")
    ports, port = [], None
    i = 2
    while i < len(tokens):
        if tokens[i] != "+" or i + 1 >= len(tokens):
            raise InputError(f"{where}: cannot parse pin {tokens[1]} at '{tokens[i]}'")
        key = tokens[i + 1]
        i += 2
        # DEF before 5.7 gives the shapes and place without a PORT
        if key == "PORT" or (port is None and key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
            port = {"shapes": [], "location": None}
            ports.append(port)
        if key in ("LAYER", "POLYGON", "VIA"):
            while i < len(tokens) and tokens[i] not in ("(", "+"):
                i += 1
            points, i = read_points(tokens, i, where, {"LAYER": 2, "VIA": 1}.get(key))
            if key == "POLYGON" and len(points) < 3:
                raise InputError(f"{where}: pin {tokens[1]} has a polygon of {len(points)} points")
            # A via counts as its centre point, which can only lengthen a distance.
            port["shapes"].append(rectangle(points) if key == "LAYER" else points)
        elif key in ("PLACED", "FIXED", "COVER"):
            points, i = read_points(tokens, i, where, 1)
            if i >= len(tokens) or tokens[i] not in ORIENTS:
                raise InputError(f"{where}: cannot parse the place of pin {tokens[1]}")
            port["location"] = (points[0], tokens[i])
            i += 1
        elif key != "PORT":
            while i < len(tokens) and tokens[i] != "+":
                i += 1

    shapes = []
    for port in ports:
        if port["location"] is None:
            continue
        (x, y), orient = port["location"]
        for shape in port["shapes"] or [[(0, 0)]]:
            shapes.append([(x + u, y + v) for u, v in (TURNS[orient](*point) for point in shape)])
    return unescape(tokens[1]), {"shapes": shapes}


def parse_blockage(tokens, where):
    if len(tokens) < 2:
        raise InputError(f"{where}: blockage without a kind")
    entry = {"kind": tokens[1], "shapes": [], "soft": False, "partial": None}
    i = 2
    while i < len(tokens):
        if tokens[i] == "RECT":
            corners, i = read_points(tokens, i + 1, where, 2)
            entry["shapes"].append(rectangle(corners))
        elif tokens[i] == "POLYGON":
            points, i = read_points(tokens, i + 1, where)
            if len(points) < 3:
                raise InputError(f"{where}: blockage polygon of {len(points)} points")
            entry["shapes"].append(points)
        elif tokens[i] == "(":
            raise InputError(f"{where}: cannot parse the blockage at '{' '.join(tokens[i:i + 4])}'")
        else:
            if tokens[i] == "SOFT":
                entry["soft"] = True
            elif tokens[i] == "PARTIAL" and i + 1 < len(tokens):
                entry["partial"] = tokens[i + 1]
            i += 1
    if entry["kind"] == "PLACEMENT" and not entry["shapes"]:
        raise InputError(f"{where}: placement blockage without a RECT or POLYGON")
    return None, entry


def parse_region(tokens, where):
    if len(tokens) < 2:
        raise InputError(f"{where}: region without a name")
    boxes, i = [], 2
    while i < len(tokens) and tokens[i] == "(":
        corners, i = read_points(tokens, i, where, 2)
        boxes.append(bounds(corners))
    if i < len(tokens) and tokens[i] != "+":
        raise InputError(f"{where}: cannot parse region {tokens[1]} at '{tokens[i]}'")
    if not boxes:
        raise InputError(f"{where}: region {tokens[1]} has no boxes")
    return unescape(tokens[1]), {"boxes": boxes}


def parse_group(tokens, where):
    if len(tokens) < 2:
        raise InputError(f"{where}: group without a name")
    members, region = [], None
    i = 2
    while i < len(tokens) and tokens[i] != "+":
        members.append(unescape(tokens[i]))
        i += 1
    while i < len(tokens):
        if tokens[i] == "+" and i + 2 < len(tokens) and tokens[i + 1] == "REGION" and tokens[i + 2] != "(":
            region = unescape(tokens[i + 2])
        i += 1
    patterns = [glob(member) for member in members]
    return unescape(tokens[1]), {"members": members, "patterns": patterns, "region": region}


PARSERS = {"COMPONENTS": parse_component, "NETS": parse_net, "PINS": parse_pin, "BLOCKAGES": parse_blockage,
           "REGIONS": parse_region, "GROUPS": parse_group}


def read_def(path):
    found = {}
    scale = None
    section = None
    statement = None
    depth = 0
    wiring = False
    start = 0
    rows, row = [], None
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}") from None
    with handle:
        for line_number, line in enumerate(handle, 1):
            if section is None and row is None and not line.lstrip().startswith(("UNITS", "ROW") + SECTIONS):
                continue
            if wiring and ";" not in line:
                continue
            tokens = split_line(line)
            if not tokens:
                continue
            if section is None:
                if row is not None or tokens[0] == "ROW":
                    if row is None:
                        row, start = [], line_number
                    row += tokens
                    if ";" in row:
                        if row.index(";") != len(row) - 1:
                            raise InputError(f"{path}:{line_number}: cannot parse {line.strip()}")
                        rows.append(parse_row(row[:-1], f"{path}:{start}"))
                        row = None
                elif tokens[0] == "UNITS":
                    if len(tokens) < 4 or tokens[1:3] != ["DISTANCE", "MICRONS"] or not tokens[3].isdigit():
                        raise InputError(f"{path}:{line_number}: cannot parse {line.strip()}")
                    scale = int(tokens[3])
                elif tokens[0] in SECTIONS:
                    section = tokens[0]
                    if section in found:
                        raise InputError(f"{path}:{line_number}: second {section} section")
                    found[section] = {}
                continue
            if tokens[:2] == ["END", section] and statement not in (None, "END"):
                raise InputError(f"{path}:{start}: statement in {section} without its closing ;")
            for token in tokens:
                if statement is None:
                    if token == "END":
                        statement = "END"
                        continue
                    if token != "-":
                        raise InputError(f"{path}:{line_number}: cannot parse in {section}: {line.strip()[:100]}")
                    statement, depth, wiring, start = [], 0, False, line_number
                    continue
                if statement == "END":
                    if token != section:
                        raise InputError(f"{path}:{line_number}: END {token} inside {section}")
                    section, statement = None, None
                    break
                if token == ";":
                    where = f"{path}:{start}"
                    name, entry = PARSERS[section](["-"] + statement, where)
                    if name is None:
                        name = len(found[section])
                    if name in found[section]:
                        raise InputError(f"{where}: {section} lists {name} twice")
                    found[section][name] = entry
                    statement, wiring = None, False
                    continue
                if wiring:
                    continue
                # Keep only a net's connections; its wiring can run to many lines.
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token == "+" and depth == 0 and section == "NETS":
                    wiring = True
                    continue
                statement.append(token)
    if section is not None:
        raise InputError(f"{path}: the file ends inside {section}")
    if row is not None:
        raise InputError(f"{path}:{start}: ROW without its closing ;")
    if scale is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in found:
            raise InputError(f"{path}: no {needed} section")
    if not rows:
        raise InputError(f"{path}: no ROW statements")
    return {"scale": scale, "rows": rows, "components": found["COMPONENTS"], "nets": found["NETS"],
            "pins": found.get("PINS"), "blockages": list(found.get("BLOCKAGES", {}).values()),
            "regions": found.get("REGIONS"), "groups": found.get("GROUPS")}


# spare names

def identify(name, groups, mixes):
    """Returns (group, kind, index) for a spare and (group, tie, suffix) for a tie cell."""
    best = None
    for group, plan in groups.items():
        prefix = f"spare_{group}_"
        if not name.startswith(prefix):
            continue
        rest = name[len(prefix):]
        tie = re.fullmatch(r"(tielo|tiehi)((?:_\d+)?)", rest)
        cell = re.fullmatch(r"(.+)_(\d+)", rest)
        if tie:
            guess, known = (group, tie.group(1), tie.group(2)), True
        elif cell:
            guess = (group, cell.group(1), int(cell.group(2)))
            known = cell.group(1) in mixes[plan["mix"]]
        else:
            guess, known = (group, rest, None), False
        rank = (known, len(group))
        if best is None or rank > best[0]:
            best = (rank, guess)
    return best[1] if best else None


def tie_nets(nets, groups):
    """Maps each group's tie nets, spare_<group>_low or _high with an optional _<n>, to their tie cell pin."""
    found = defaultdict(dict)
    for net in nets:
        if not net.startswith("spare_"):
            continue
        for group in groups:
            match = re.fullmatch(rf"spare_{re.escape(group)}_(low|high)((?:_\d+)?)", net)
            if match:
                tie = "tielo" if match.group(1) == "low" else "tiehi"
                found[group][net] = (f"spare_{group}_{tie}{match.group(2)}", TIES[tie][0])
    return found


def in_def_group(name, group):
    return any(pattern.fullmatch(name) for pattern in group["patterns"])


# checks

def geometry(name, entry, group, plan, layout, macros, blockages, keepouts, fence_regions, fence_boxes,
             violations):
    """Rows, blockages, regions and keepouts of one placed spare."""
    scale = layout["scale"]
    box = footprint(entry, macros, scale)
    at = f"{name} at ({box[0] / scale:.2f}, {box[1] / scale:.2f})"

    def microns(area):
        return f"({area[0] / scale:.2f}, {area[1] / scale:.2f}) to ({area[2] / scale:.2f}, {area[3] / scale:.2f})"

    # rows
    spans = layout["rows"].get(box[1], [])
    if not spans:
        violations["row"].append(f"{at} is on no row")
    elif not any(x1 <= box[0] and box[2] <= x2 for x1, x2, _ in spans):
        x1, x2, row = max(spans, key=lambda span: min(box[2], span[1]) - max(box[0], span[0]))
        violations["row"].append(f"{at} spans x {box[0] / scale:.2f} to {box[2] / scale:.2f}, not inside one row; "
                                 f"the nearest, {row}, spans {x1 / scale:.2f} to {x2 / scale:.2f}")

    # placement blockages
    for index, blockage in blockages:
        if any(polygon_overlaps(box, shape) for shape in blockage["shapes"]):
            kind = "soft " if blockage["soft"] else f"partial ({blockage['partial']}) " if blockage["partial"] else ""
            area = bounds([point for shape in blockage["shapes"] for point in shape])
            violations["blockage"].append(f"{at} overlaps {kind}placement blockage {index}, {microns(area)}")

    # regions
    regions = layout["regions"] or {}
    if plan["fence"]:
        if fence_boxes and not covered(box, fence_boxes):
            violations["region"].append(f"{at} is not wholly inside region {', '.join(fence_regions)} of fence "
                                        f"{plan['fence']}")
    else:
        for region, area in regions.items():
            if any(overlaps(box, other) for other in area["boxes"]):
                violations["region"].append(f"{at} overlaps region {region}, though {group} has no fence")

    # keepouts
    for keepout, area in keepouts.items():
        if overlaps(box, area):
            violations["keepout"].append(f"{at} overlaps keepout {keepout}, {microns(area)}")


def check(layout, spares, macros, chains):
    scale, components, nets = layout["scale"], layout["components"], layout["nets"]
    regions, def_groups = layout["regions"] or {}, layout["groups"]
    radius, mixes, groups = spares["radius"], spares["mixes"], spares["groups"]
    violations = defaultdict(list)
    members = defaultdict(dict)
    found = defaultdict(lambda: defaultdict(set))

    # names and masters
    for name, entry in components.items():
        if not name.startswith("spare_"):
            continue
        role = identify(name, groups, mixes)
        if role is None:
            violations["count"].append(f"{name} ({entry['master']}) belongs to no planned group")
            continue
        group, kind, index = role
        members[group][name] = (kind, entry)
        mix = mixes[groups[group]["mix"]]
        if kind not in TIES and (index is None or kind not in mix):
            violations["count"].append(f"{name} ({entry['master']}) is not a kind of mix {groups[group]['mix']}")
            continue
        if entry["master"] != f"sg13g2_{kind}":
            violations["master"].append(f"{name} is {entry['master']}, not sg13g2_{kind}")
        if kind not in TIES:
            found[group][kind].add(name)

    # counts against the mixes
    summary = defaultdict(lambda: [0, 0])
    for group, plan in groups.items():
        mix = mixes[plan["mix"]]
        if not members[group]:
            violations["count"].append(f"group {group} has no cells in the layout")
        for kind, count in mix.items():
            summary[kind][0] += count
            if not members[group]:
                continue
            names = found[group][kind]
            summary[kind][1] += len(names)
            expected = {f"spare_{group}_{kind}_{i}" for i in range(count)}
            for name in sorted(expected - names):
                violations["count"].append(f"{name} is missing")
            for name in sorted(names - expected):
                violations["count"].append(f"{name} is beyond the {count} {kind} planned for {group}")
        if members[group] and not any(kind == "tielo" for kind, _ in members[group].values()):
            violations["tie"].append(f"group {group} has no tie cell spare_{group}_tielo")

    # placement, radius, fence, rows, blockages, regions and keepouts
    blockages = [(index, blockage) for index, blockage in enumerate(layout["blockages"], 1)
                 if blockage["kind"] == "PLACEMENT"]
    keepouts = {name: tuple(round(value * scale) for value in box) for name, box in spares["keepouts"].items()}
    if def_groups is None:
        fenced = [group for group, plan in groups.items() if plan["fence"]]
        if fenced:
            violations["fence"].append(f"the DEF has no GROUPS section, so the fence of {' '.join(fenced)} "
                                       f"cannot be checked")
    for group, plan in groups.items():
        ax, ay = plan["anchor"]
        fence = plan["fence"]
        holders, places = [], set()
        if fence and def_groups is not None:
            holders = [entry for name, entry in def_groups.items() if fence in (name, entry["region"])]
            places = {fence} | {holder["region"] for holder in holders if holder["region"]}
            if not holders and fence not in regions:
                violations["fence"].append(f"fence {fence} of group {group} is neither a group nor a region "
                                           f"in the DEF")
                fence = None
        fence_regions, fence_boxes = [], []
        if plan["fence"]:
            fence_regions = sorted(({plan["fence"]} | places) & regions.keys())
            fence_boxes = [box for region in fence_regions for box in regions[region]["boxes"]]
            if not fence_regions and fence and def_groups is not None:
                violations["region"].append(f"fence {fence} of group {group} has no region in the DEF, so its "
                                            f"cells cannot be checked inside it")
        for name, (kind, entry) in sorted(members[group].items()):
            if entry["status"] != "FIXED":
                violations["placement"].append(f"{name} is {(entry['status'] or 'without a status').lower()}, "
                                               f"not fixed")
            if entry["location"]:
                x, y = entry["location"][0] / scale, entry["location"][1] / scale
                # Radius is Euclidean, from the group's anchor to the cell's placement origin.
                distance = math.hypot(x - ax, y - ay)
                if distance > radius + 1e-6:
                    violations["radius"].append(f"{name} at ({x:.2f}, {y:.2f}) is {distance:.2f} um from the "
                                                f"anchor of {group}, over {radius:g}")
                geometry(name, entry, group, plan, layout, macros, blockages, keepouts, fence_regions,
                         fence_boxes, violations)
            if def_groups is None:
                continue
            inside = [def_name for def_name, def_group in def_groups.items() if in_def_group(name, def_group)]
            if entry["region"]:
                inside.append(f"region {entry['region']}")
            if plan["fence"] and fence:
                held = any(in_def_group(name, holder) for holder in holders) or entry["region"] in places
                if not held:
                    where = f"in {', '.join(inside)}" if inside else "in no DEF group"
                    violations["fence"].append(f"{name} is {where}, outside fence {fence} of {group}")
            elif not plan["fence"] and inside:
                violations["fence"].append(f"{name} is in {', '.join(inside)}, though {group} has no fence")

    # pins the groups must stay near
    pins = layout["pins"] or {}
    for near in spares["nears"]:
        group, pattern, reach = near["group"], near["pattern"], near["distance"]
        pattern_re = glob(pattern)
        matched = [pin for pin in pins if pattern_re.fullmatch(pin)]
        if not matched:
            where = "in the DEF's PINS" if layout["pins"] is not None else "as the DEF has no PINS section"
            violations["near"].append(f"no pin matches {pattern} {where}, so group {group} cannot be near one")
            continue
        shapes = [(pin, shape) for pin in matched for shape in pins[pin]["shapes"]]
        if not shapes:
            violations["near"].append(f"none of the {len(matched)} pins matching {pattern} is placed, so group "
                                      f"{group} cannot be measured")
            continue
        for name, (kind, entry) in sorted(members[group].items()):
            # A cell without a place is reported under placement.
            if not entry["location"]:
                continue
            x, y = entry["location"]
            gap, pin = min((distance_to(x, y, shape), pin) for pin, shape in shapes)
            if gap / scale > reach + 1e-6:
                violations["near"].append(f"{name} at ({x / scale:.2f}, {y / scale:.2f}) is {gap / scale:.2f} um "
                                          f"from {pin}, the nearest pin matching {pattern}, over {reach:g}")

    # connections
    ties = tie_nets(nets, groups)
    pin_nets = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                pin_nets[inst].append((pin, net))
                if inst not in components:
                    violations["tie"].append(f"net {net} connects {inst} {pin}, which is not a component")
    for group in groups:
        for name, (kind, entry) in sorted(members[group].items()):
            cell = entry["master"].removeprefix("sg13g2_")
            connected = {}
            for pin, net in pin_nets.get(name, []):
                connected.setdefault(pin, net)
                if pin in SUPPLY_PINS:
                    continue
                if kind in TIES:
                    if ties[group].get(net) != (name, pin):
                        violations["tie"].append(f"{name} {pin} is on {net}, not its tie net")
                    continue
                if pin in OUTPUT_PINS:
                    others = [f"{i} {p}" for i, p in nets[net] if (i, p) != (name, pin)]
                    if others:
                        violations["output"].append(f"{name} {pin} is on {net} with {', '.join(others[:3])}"
                                                    + (f" and {len(others) - 3} more" if len(others) > 3 else ""))
                elif net not in ties[group]:
                    category = "flop clock" if is_flop(kind) and pin == "CLK" else "input"
                    violations[category].append(f"{name} {pin} is on {net}, not a tie net of {group}")
            if kind in TIES:
                if TIES[kind][0] not in connected:
                    violations["tie"].append(f"{name} {TIES[kind][0]} drives nothing")
                continue
            for pin in INPUTS.get(cell, INPUTS.get(kind, ())):
                if pin not in connected:
                    category = "flop clock" if is_flop(kind) and pin == "CLK" else "input"
                    violations[category].append(f"{name} {pin} is unconnected")

    # tie nets
    tie_cells = {name for group in groups for name, (kind, _) in members[group].items() if kind in TIES}
    for group in groups:
        has_tielo = any(kind == "tielo" for kind, _ in members[group].values())
        for net, (driver, output) in sorted(ties[group].items()):
            # A group without any tielo is reported once, above.
            if driver not in members[group] and (has_tielo or output != "L_LO"):
                violations["tie"].append(f"net {net} has no tie cell {driver}")
            for inst, pin in nets[net]:
                # Tie cells on a wrong net and dangling names are reported above.
                if (inst, pin) == (driver, output) or inst in tie_cells or (
                        inst.startswith("spare_") and inst not in components):
                    continue
                kind = members[group].get(inst, (None,))[0]
                if kind is None or kind in TIES or pin in OUTPUT_PINS or pin in SUPPLY_PINS:
                    who = f"port {pin}" if inst == "PIN" else f"{inst} {pin}"
                    violations["tie"].append(f"net {net} connects {who}")

    # scan chains
    if chains is not None:
        for line_number, name in chains:
            violations["scan chain"].append(f"{name} is on a scan chain (line {line_number})")

    return violations, summary, members


def read_chains(path):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read scan chain report {path}: {error.strerror}") from None
    names = []
    for line_number, line in enumerate(lines, 1):
        for token in line.split():
            token = unescape(token).strip("\"'{}(),;")
            if token.startswith("spare_"):
                names.append((line_number, token))
    return names


def write_table(path, level, plan_path, def_path, groups, summary, members):
    kinds = [[kind, f"sg13g2_{kind}", str(planned), str(placed)] for kind, (planned, placed) in summary.items()]
    rows = []
    for group, plan in groups.items():
        kinds_found = [kind for kind, _ in members[group].values()]
        ties = [f"{kinds_found.count(tie)} {tie}" for tie in TIES if tie in kinds_found]
        rows.append([group, plan["mix"], f"{plan['anchor'][0]:.2f}", f"{plan['anchor'][1]:.2f}",
                     plan["fence"] or "none", ", ".join(ties) or "none"])

    def list_table(title, header, body, widths):
        text = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {widths}", ""]
        for row in [header] + body:
            text.append(f"   * - {row[0]}")
            text += [f"     - {cell}" for cell in row[1:]]
        return text + [""]

    lines = [f".. Generated by scripts/check_spares.py from {plan_path} and {def_path}; do not edit by hand.", ""]
    lines += list_table(f"Spare cells of {level} by kind", ["Kind", "Cell", "Planned", "In the layout"],
                        kinds, "20 30 15 15")
    lines += list_table(f"Spare groups of {level}", ["Group", "Mix", "Anchor x (um)", "Anchor y (um)", "Fence",
                                                    "Tie cells"], rows, "12 14 14 14 14 18")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_report(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("plan")
    parser.add_argument("--chains", help="scan chain report of the level")
    parser.add_argument("--table", help="reStructuredText tables of the spares to write")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with the SIZE of the masters and sites, repeated for each file")
    parser.add_argument("-o", "--report", required=True)
    args = parser.parse_args()

    head = [f"Spare cells of {args.level} in {args.def_file} against {args.plan}"]
    try:
        spares = read_plan(args.plan)
        if not args.lef:
            raise InputError("no --lef given, so the spares' sizes are unknown")
        macros, sites = read_lefs(args.lef)
        chains = read_chains(args.chains) if args.chains else None
        layout = read_def(args.def_file)
        masters = {entry["master"] for name, entry in layout["components"].items() if name.startswith("spare_")}
        unsized = sorted(masters - macros.keys())
        if unsized:
            raise InputError(f"no SIZE in {' '.join(args.lef)} for {' '.join(unsized)}")
        layout["rows"] = row_spans(layout["rows"], sites, layout["scale"])
    except InputError as error:
        print(f"check_spares.py: {error}", file=sys.stderr)
        write_report(args.report, head + [f"error: {error}", f"FAIL: {args.level} 1 violations"])
        return 2

    radius, groups = spares["radius"], spares["groups"]
    violations, summary, members = check(layout, spares, macros, chains)
    if args.table:
        write_table(args.table, args.level, args.plan, args.def_file, groups, summary, members)

    lines = head + [f"radius {radius:g} um around each group's anchor; scan chains "
                    + (f"from {args.chains}" if args.chains else "not given"),
                    f"cell sizes from {' '.join(args.lef)}"]
    for keepout, (x1, y1, x2, y2) in spares["keepouts"].items():
        lines.append(f"keepout {keepout}: ({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f})")
    lines.append("")
    lines.append(f"{'kind':16s} {'planned':>7s} {'found':>7s}")
    for kind, (planned, placed) in summary.items():
        lines.append(f"{kind:16s} {planned:7d} {placed:7d}")
    for tie in TIES:
        count = sum(1 for group in groups for kind, _ in members[group].values() if kind == tie)
        lines.append(f"{tie:16s} {'-':>7s} {count:7d}")
    lines.append("")
    for group, plan in groups.items():
        fence = f"fence {plan['fence']}" if plan["fence"] else "no fence"
        near = "".join(f", near {item['pattern']} within {item['distance']:g}" for item in spares["nears"]
                       if item["group"] == group)
        lines.append(f"group {group}: mix {plan['mix']}, anchor ({plan['anchor'][0]:.2f}, "
                     f"{plan['anchor'][1]:.2f}), {fence}{near}, {len(members[group])} cells")

    total = 0
    for category in CATEGORIES:
        found = violations.get(category, [])
        total += len(found)
        if not found:
            continue
        lines += ["", f"{category}: {len(found)} violations"]
        lines += [f"  {text}" for text in found[:LIMIT]]
        if len(found) > LIMIT:
            lines.append(f"  ... and {len(found) - LIMIT} more")

    spares = sum(planned for planned, _ in summary.values())
    lines.append("")
    if total:
        lines.append(f"FAIL: {args.level} {total} violations")
    else:
        lines.append(f"PASS: {args.level} {spares} spares in {len(groups)} groups")
    write_report(args.report, lines)
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
