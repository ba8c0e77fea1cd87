#!/usr/bin/env python3
"""Holds a level's hand-off views (LEF, netlists, Liberty) to its pin order"""
import argparse
import os
import re
import sys

EDGES = ("north", "east", "south", "west")
# Pin centres in the pins file are rounded to 1 nm.
TOLERANCE_UM = 0.0015


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def listed(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# pins file of the final stage: edge, pin, layer, x and y in um
def read_pins(path):
    pins = []
    seen = set()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields == ["edge", "pin", "layer", "x_um", "y_um"]:
            continue
        try:
            edge, name, layer, x, y = fields
            x, y = float(x), float(y)
        except ValueError:
            raise InputError(f"{path}:{number}: expected edge, pin, layer, x and y: {line.strip()}")
        if edge not in EDGES:
            raise InputError(f"{path}:{number}: unknown edge {edge}")
        if name in seen:
            raise InputError(f"{path}:{number}: {name} listed twice")
        seen.add(name)
        pins.append({"edge": edge, "name": name, "layer": layer, "x": x, "y": y})
    if not pins:
        raise InputError(f"{path}: no pins")
    return pins


# pin order of the floorplan: edge and pin, in order along each edge
def read_pin_order(path):
    order = {edge: [] for edge in EDGES}
    seen = set()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 2 or fields[0] not in EDGES:
            raise InputError(f"{path}:{number}: expected an edge and a pin: {line.strip()}")
        if fields[1] in seen:
            raise InputError(f"{path}:{number}: {fields[1]} listed twice")
        seen.add(fields[1])
        order[fields[0]].append(fields[1])
    if not seen:
        raise InputError(f"{path}: no pins")
    return order


# LEF macro: size, and each pin's direction, use, layer and centre
def read_lef(path, top):
    tokens = re.sub(r"#[^\n]*", " ", read_text(path)).replace(";", " ; ").split()
    position = 0

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    macro = None
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "MACRO" and position < len(tokens) and tokens[position] == top:
            position += 1
            macro = {"size": None, "pins": {}}
            break
    if macro is None:
        raise InputError(f"{path}: no MACRO {top}")

    pin = None
    port = None
    block = None
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "END":
            label = tokens[position] if position < len(tokens) else ""
            if port is not None:
                port = None
            elif block is not None:
                block = None
            elif pin is not None and label == pin["name"]:
                position += 1
                pin = None
            elif pin is None and label == top:
                break
            else:
                raise InputError(f"{path}: unexpected END {label} in MACRO {top}")
        elif token == "PIN" and pin is None:
            name = tokens[position]
            position += 1
            if name in macro["pins"]:
                raise InputError(f"{path}: PIN {name} twice")
            pin = {"name": name, "direction": None, "use": "SIGNAL", "layer": None, "box": None, "ports": 0}
            macro["pins"][name] = pin
        elif token == "PORT" and pin is not None:
            port = []
            pin["ports"] += 1
        elif token == "OBS" and pin is None:
            block = "OBS"
        elif port is not None and token == "LAYER":
            layer = statement()
            if pin["ports"] == 1 and pin["layer"] is None and layer:
                pin["layer"] = layer[0]
        elif port is not None and token == "RECT":
            values = [value for value in statement() if value != "MASK"]
            try:
                x1, y1, x2, y2 = (float(value) for value in values[-4:])
            except ValueError:
                raise InputError(f"{path}: RECT of {pin['name']} unreadable")
            if pin["ports"] == 1:
                box = pin["box"] or [x1, y1, x2, y2]
                pin["box"] = [min(box[0], x1, x2), min(box[1], y1, y2), max(box[2], x1, x2), max(box[3], y1, y2)]
        elif pin is not None and port is None and token == "DIRECTION":
            pin["direction"] = " ".join(statement()).lower()
        elif pin is not None and port is None and token == "USE":
            pin["use"] = " ".join(statement()).upper()
        elif pin is None and block is None and token == "SIZE":
            size = statement()
            try:
                macro["size"] = (float(size[0]), float(size[2]))
            except (IndexError, ValueError):
                raise InputError(f"{path}: SIZE of {top} unreadable")
        else:
            statement()
    else:
        raise InputError(f"{path}: MACRO {top} has no END")
    if macro["size"] is None:
        raise InputError(f"{path}: MACRO {top} has no SIZE")
    for pin in macro["pins"].values():
        if pin["direction"] is None:
            raise InputError(f"{path}: PIN {pin['name']} has no DIRECTION")
        if pin["use"] == "SIGNAL" and pin["box"] is None:
            raise InputError(f"{path}: PIN {pin['name']} has no RECT")
    return macro


# ports of a module in structural Verilog
DECLARATION_RE = re.compile(r"\b(input|output|inout)\b\s*(?:wire\b\s*)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]*);")


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise InputError(f"{path}: no module {top} with a port list")
    header, body = module.groups()
    ports = {}
    order = []
    if re.search(r"\b(input|output|inout)\b", header):
        direction = msb = lsb = None
        for item in header.split(","):
            found = re.fullmatch(r"\s*(?:(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?)?"
                                 r"\s*([A-Za-z_]\w*)\s*", item)
            if not found:
                raise InputError(f"{path}: port declaration unreadable: {item.strip()}")
            if found.group(1):
                direction = found.group(1)
                msb, lsb = (int(found.group(2)), int(found.group(3))) if found.group(2) else (None, None)
            if direction is None:
                raise InputError(f"{path}: port {found.group(4)} has no direction")
            ports[found.group(4)] = (direction, msb, lsb)
            order.append(found.group(4))
    else:
        order = [name.strip() for name in header.split(",") if name.strip()]
        for found in DECLARATION_RE.finditer(body):
            direction = found.group(1)
            msb, lsb = (int(found.group(2)), int(found.group(3))) if found.group(2) else (None, None)
            for name in found.group(4).split(","):
                name = name.strip()
                if not re.fullmatch(r"[A-Za-z_]\w*", name):
                    raise InputError(f"{path}: port name unreadable: {name}")
                if name in ports:
                    raise InputError(f"{path}: port {name} declared twice")
                ports[name] = (direction, msb, lsb)
    undeclared = [name for name in order if name not in ports]
    unlisted = [name for name in ports if name not in order]
    if undeclared or unlisted:
        raise InputError(f"{path}: ports without a direction: {listed(undeclared)}; "
                         f"declared but not in the port list: {listed(unlisted)}")
    return ports


# Liberty cell: scalar pins, and buses with their types
LIBERTY_RE = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>\w+)\s*\(\s*"?(?P<label>[^()"{};]*?)"?\s*\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<key>\w+)\s*:\s*"?(?P<value>[^";{}\n]*?)"?\s*;'
    r'|"(?:\\.|[^"\\])*"', re.S)


def read_liberty(path, top):
    text = read_text(path)
    stack = []
    types = {}
    cells = {}
    for match in LIBERTY_RE.finditer(text):
        if match.group("group"):
            kind, label = match.group("group"), match.group("label").strip()
            stack.append((kind, label))
            if kind == "type":
                types[label] = {}
            elif kind == "cell" and len(stack) == 2:
                cells[label] = {"pins": {}, "buses": {}}
            elif kind == "bus" and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]]["buses"][label] = {"type": None, "direction": None, "bits": {}}
            elif kind == "pin" and len(stack) == 3 and stack[1][0] == "cell":
                cells[stack[1][1]]["pins"][label] = None
            elif kind == "pin" and len(stack) == 4 and stack[2][0] == "bus":
                cells[stack[1][1]]["buses"][stack[2][1]]["bits"][label] = None
        elif match.group("close"):
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("key") and stack:
            key, value = match.group("key"), match.group("value").strip()
            kind, label = stack[-1]
            if kind == "type" and key in ("bit_width", "bit_from", "bit_to"):
                try:
                    types[label][key] = int(value)
                except ValueError:
                    raise InputError(f"{path}: {key} of type {label} is not a number")
            elif key == "direction" and len(stack) >= 3 and stack[1][0] == "cell":
                cell = cells[stack[1][1]]
                if kind == "pin" and len(stack) == 3:
                    cell["pins"][label] = value
                elif kind == "bus" and len(stack) == 3:
                    cell["buses"][label]["direction"] = value
                elif kind == "pin" and len(stack) == 4 and stack[2][0] == "bus":
                    cell["buses"][stack[2][1]]["bits"][label] = value
            elif key == "bus_type" and kind == "bus" and len(stack) == 3:
                cells[stack[1][1]]["buses"][label]["type"] = value
    if stack:
        raise InputError(f"{path}: unbalanced braces")
    if top not in cells:
        raise InputError(f"{path}: no cell {top}")
    cell = cells[top]
    ports = {}
    for name, direction in cell["pins"].items():
        if direction is None:
            raise InputError(f"{path}: pin {name} has no direction")
        ports[name] = (direction, None, None)
    for name, bus in cell["buses"].items():
        bus_type = types.get(bus["type"])
        if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
            raise InputError(f"{path}: bus {name} has no type with bit_from and bit_to")
        msb, lsb = bus_type["bit_from"], bus_type["bit_to"]
        if bus_type.get("bit_width", abs(msb - lsb) + 1) != abs(msb - lsb) + 1:
            raise InputError(f"{path}: type {bus['type']} is {bus_type['bit_width']} bits wide from {msb} to {lsb}")
        directions = {direction for direction in bus["bits"].values() if direction}
        direction = bus["direction"] or (directions.pop() if len(directions) == 1 else None)
        if direction is None:
            raise InputError(f"{path}: bus {name} has no direction")
        for bit, bit_direction in bus["bits"].items():
            if bit not in bits(name, msb, lsb):
                raise InputError(f"{path}: pin {bit} lies outside bus {name}[{msb}:{lsb}]")
            if bit_direction and bit_direction != direction:
                raise InputError(f"{path}: pin {bit} is {bit_direction}, its bus {direction}")
        ports[name] = (direction, msb, lsb)
    return ports


# checks
def describe(port):
    direction, msb, lsb = port
    return direction if msb is None else f"{direction} [{msb}:{lsb}]"


def compare_ports(expected, actual, what):
    problems = []
    missing = set(expected) - set(actual)
    extra = set(actual) - set(expected)
    if missing:
        problems.append(f"missing from {what}: {listed(missing)}")
    if extra:
        problems.append(f"not in the netlist: {listed(extra)}")
    for name in sorted(set(expected) & set(actual)):
        if expected[name] != actual[name]:
            problems.append(f"{name} is {describe(actual[name])} in {what}, {describe(expected[name])} in the netlist")
    return problems


def nearest_edge(x, y, width, height):
    distances = {"north": height - y, "south": y, "east": width - x, "west": x}
    return min(EDGES, key=lambda edge: distances[edge])


def check_pins_file(pins):
    problems = []
    for edge in EDGES:
        along = [pin["x"] if edge in ("north", "south") else pin["y"] for pin in pins if pin["edge"] == edge]
        names = [pin["name"] for pin in pins if pin["edge"] == edge]
        for index in range(1, len(along)):
            if along[index] <= along[index - 1]:
                problems.append(f"{names[index]} follows {names[index - 1]} but lies before it on the {edge} edge")
    edges = ", ".join(f"{sum(pin['edge'] == edge for pin in pins)} {edge}" for edge in EDGES)
    return problems, f"{len(pins)} pins ({edges}), each edge in order"


def check_lef(macro, pins):
    problems = []
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    listed_pins = {pin["name"]: pin for pin in pins}
    missing = set(listed_pins) - set(signal)
    extra = set(signal) - set(listed_pins)
    if missing:
        problems.append(f"missing from the LEF: {listed(missing)}")
    if extra:
        problems.append(f"not in the pin order: {listed(extra)}")
    width, height = macro["size"]
    moved = []
    for name in sorted(set(signal) & set(listed_pins)):
        box = signal[name]["box"]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        pin = listed_pins[name]
        if abs(x - pin["x"]) > TOLERANCE_UM or abs(y - pin["y"]) > TOLERANCE_UM:
            moved.append(f"{name} at ({x:.3f}, {y:.3f}), listed at ({pin['x']:.3f}, {pin['y']:.3f})")
        elif nearest_edge(x, y, width, height) != pin["edge"]:
            moved.append(f"{name} on the {nearest_edge(x, y, width, height)} edge, listed on the {pin['edge']}")
        if signal[name]["layer"] != pin["layer"]:
            moved.append(f"{name} on {signal[name]['layer']}, listed on {pin['layer']}")
    if moved:
        problems.append(f"{len(moved)} pins differ: {'; '.join(moved[:3])}")
    return problems, f"{len(signal)} signal pins at their listed places, macro {width:g} by {height:g} um"


def check_netlist(ports, pins):
    problems = []
    netlist_bits = {bit for name, (_, msb, lsb) in ports.items() for bit in bits(name, msb, lsb)}
    listed_bits = {pin["name"] for pin in pins}
    if listed_bits - netlist_bits:
        problems.append(f"missing from the netlist: {listed(listed_bits - netlist_bits)}")
    if netlist_bits - listed_bits:
        problems.append(f"not in the pin order: {listed(netlist_bits - listed_bits)}")
    return problems, f"{len(ports)} ports, {len(netlist_bits)} bits"


def check_lef_directions(macro, ports):
    problems = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, _ = split_bit(name)
        port = ports.get(name) or ports.get(base)
        if port and port[0] != pin["direction"]:
            problems.append(f"{name} is {pin['direction']} in the LEF, {port[0]} in the netlist")
    return problems[:5] + ([f"and {len(problems) - 5} more"] if len(problems) > 5 else []), "every signal pin"


def check_power_netlist(power_ports, ports, macro):
    supplies = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    signal_ports = {name: port for name, port in power_ports.items() if name not in supplies}
    problems = compare_ports(ports, signal_ports, "the power netlist")
    missing = supplies - set(power_ports)
    if missing:
        problems.append(f"supply pins of the LEF missing from the power netlist: {listed(missing)}")
    return problems, f"{len(signal_ports)} signal ports as in the netlist, supplies {listed(supplies)}"


def check_liberty(liberty_ports, ports):
    return compare_ports(ports, liberty_ports, "the Liberty"), f"{len(liberty_ports)} pins and buses"


def check_pin_order(order, pins):
    problems = []
    for edge in EDGES:
        placed = [pin["name"] for pin in pins if pin["edge"] == edge]
        planned = order[edge]
        if placed == planned:
            continue
        if set(placed) != set(planned):
            problems.append(f"{edge} edge: planned only {listed(set(planned) - set(placed))}, "
                            f"placed only {listed(set(placed) - set(planned))}")
            continue
        first = next(index for index, (a, b) in enumerate(zip(placed, planned)) if a != b)
        problems.append(f"{edge} edge: position {first} holds {placed[first]}, planned {planned[first]}")
    return problems, f"{sum(len(names) for names in order.values())} pins, edge by edge"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module, macro and Liberty cell name")
    parser.add_argument("--pins", required=True, help="pin order written by the final stage")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True, help="netlist without supply pins")
    parser.add_argument("--power-netlist", help="netlist with supply pins")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--pin-order", help="the floorplan's pin order (edge and pin a line)")
    parser.add_argument("-o", "--report")
    args = parser.parse_args()

    lines = []
    failed = 0

    def result(name, problems, detail=""):
        nonlocal failed
        failed += bool(problems)
        verdict = "FAIL" if problems else "PASS"
        line = f"{verdict}  {name}: {'; '.join(problems) if problems else detail}"
        lines.append(line)
        print(line)

    def read(what, reader, *arguments):
        try:
            return reader(*arguments)
        except InputError as error:
            result(f"read {what}", [str(error)])
            return None

    pins = read("pin order", read_pins, args.pins)
    macro = read("LEF", read_lef, args.lef, args.top)
    ports = read("netlist", read_netlist, args.netlist, args.top)
    if pins:
        result(f"pins file {args.pins}", *check_pins_file(pins))
    if macro and pins:
        result("LEF pins against the pin order", *check_lef(macro, pins))
    if ports and pins:
        result("netlist ports against the pin order", *check_netlist(ports, pins))
    if macro and ports:
        result("LEF directions against the netlist", *check_lef_directions(macro, ports))
    if args.power_netlist:
        power_ports = read("power netlist", read_netlist, args.power_netlist, args.top)
        if power_ports and ports and macro:
            result("power netlist ports against the netlist and the LEF",
                   *check_power_netlist(power_ports, ports, macro))
    if not args.liberty:
        result("Liberty views", ["none given"])
    for path in args.liberty:
        liberty_ports = read(f"Liberty {os.path.basename(path)}", read_liberty, path, args.top)
        if liberty_ports and ports:
            result(f"Liberty {os.path.basename(path)} against the netlist", *check_liberty(liberty_ports, ports))
    if args.pin_order:
        order = read("floorplan pin order", read_pin_order, args.pin_order)
        if order and pins:
            result(f"pins file against {args.pin_order}", *check_pin_order(order, pins))
    if not (pins and macro and ports):
        failed = max(failed, 1)

    summary = f"{len(lines) - failed} passed, {failed} failed"
    print(summary)
    if args.report:
        try:
            with open(args.report, "w") as handle:
                handle.write(f"# views of {args.top}, written by scripts/check_views.py\n")
                handle.write("\n".join(lines + [summary]) + "\n")
        except OSError as error:
            print(f"FAIL  report {args.report}: {error.strerror}")
            return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
