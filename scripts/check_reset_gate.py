#!/usr/bin/python3
"""Reset synchronizer outputs used as data in a gate-level netlist"""

# A reset synchronizer is a chain of flops whose reset or set pin is reached
# from a reset port through logic, the first with a constant D and each next
# one fed by the previous Q through buffers or inverters. Its last flop may
# drive reset and set pins, also through logic that feeds nothing else, and
# the D pin of a flop whose Q goes only to D pins of further flops. Anything
# else fails.
#
# Test ports are held at their mission-mode values first (scan_mode and
# scan_en at 0), so the scan bypass of a synchronizer reads as a wire. A cell
# left with one live input counts as a buffer or inverter, and a black-box pin
# named like a reset (rst_n) counts as a reset pin.

import argparse
import collections
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import census  # noqa: E402

RESET_NAME_RE = re.compile(r"(^|_)(rst|reset)(_n|_b)?$", re.I)
MISSION_MODE = {"scan_mode": 0, "scan_en": 0}
FF_ROLES = {"clear": "reset", "preset": "reset", "next_state": "data", "clocked_on": "clock"}


class Cell:
    def __init__(self):
        self.dirs = {}
        self.pg = set()
        self.functions = {}
        self.ff = {}
        self.opaque = False


# Liberty
LIB_SCAN_RE = re.compile(
    r'/\*.*?\*/'
    r'|(\w+)\s*\(([^(){};]*)\)\s*\{'
    r'|\}'
    r'|(\w+)\s*:\s*("(?:\\.|[^"\\])*"|[^;{}"\n]*?)\s*;'
    r'|"(?:\\.|[^"\\])*"', re.S)
FUNC_TOKEN_RE = re.compile(r"\s*([A-Za-z_]\w*|[01!'()*&+|^])")


def compile_function(text):
    tokens = []
    pos = 0
    text = text.strip()
    while pos < len(text):
        m = FUNC_TOKEN_RE.match(text, pos)
        if not m:
            raise ValueError("cannot read function %r" % text)
        tokens.append(m.group(1))
        pos = m.end()
    names = []
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1] if index[0] <= len(tokens) else None

    def atom():
        tok = take()
        if tok == "(":
            inner = either()
            if take() != ")":
                raise ValueError("unbalanced parentheses in %r" % text)
            return inner
        if tok in ("0", "1"):
            return "True" if tok == "1" else "False"
        if tok and re.match(r"[A-Za-z_]", tok):
            if tok not in names:
                names.append(tok)
            return "v[%r]" % tok
        raise ValueError("cannot read function %r" % text)

    def unary():
        if peek() == "!":
            take()
            return "(not %s)" % unary()
        code = atom()
        while peek() == "'":
            take()
            code = "(not %s)" % code
        return code

    def both():
        code = unary()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            code = "(%s and %s)" % (code, unary())
        return code

    def differ():
        code = both()
        while peek() == "^":
            take()
            code = "(%s != %s)" % (code, both())
        return code

    def either():
        code = differ()
        while peek() in ("+", "|"):
            take()
            code = "(%s or %s)" % (code, differ())
        return code

    code = either()
    if peek() is not None:
        raise ValueError("cannot read function %r" % text)
    return eval("lambda v: " + code), names


def read_liberty(path, cells):
    try:
        with open(path, encoding="utf-8", errors="replace") as f:
            text = f.read()
    except OSError as e:
        raise census.NetlistError("cannot read Liberty %s: %s" % (path, e))
    stack = []
    for m in LIB_SCAN_RE.finditer(text):
        if m.group(1):
            stack.append((m.group(1), m.group(2).strip().strip('"').strip()))
            if len(stack) == 2 and stack[1][0] == "cell":
                cells[stack[1][1]] = Cell()
            elif len(stack) == 3 and stack[1][0] == "cell":
                cell = cells[stack[1][1]]
                kind, name = stack[2]
                if kind in ("pin", "bus"):
                    cell.dirs.setdefault(re.sub(r"\[.*$", "", name), "unknown")
                elif kind == "pg_pin":
                    cell.pg.add(name)
                elif kind in ("latch", "latch_bank", "ff_bank", "statetable"):
                    cell.opaque = True
        elif m.group(0) == "}":
            if not stack:
                raise census.NetlistError("%s: unbalanced braces" % path)
            stack.pop()
        elif m.group(3) and len(stack) == 3 and stack[1][0] == "cell":
            cell = cells[stack[1][1]]
            kind, name = stack[2]
            attribute, value = m.group(3), m.group(4).strip().strip('"')
            try:
                if kind in ("pin", "bus") and attribute == "direction":
                    cell.dirs[re.sub(r"\[.*$", "", name)] = value
                elif kind == "pin" and attribute == "function":
                    cell.functions[name] = compile_function(value)
                elif kind == "ff" and attribute in FF_ROLES:
                    cell.ff[attribute] = compile_function(value)
            except ValueError as e:
                raise census.NetlistError("%s: cell %s: %s" % (path, stack[1][1], e))
    if stack:
        raise census.NetlistError("%s: unbalanced braces" % path)


def live_inputs(function, known):
    evaluate, names = function
    free = [n for n in names if n not in known]
    live = set()
    values = dict(known)
    for bits in itertools.product((False, True), repeat=len(free)):
        values.update(zip(free, bits))
        result = evaluate(values)
        for name in free:
            if name not in live:
                values[name] = not values[name]
                if evaluate(values) != result:
                    live.add(name)
                values[name] = not values[name]
    return live


def constant_value(function, known):
    evaluate, names = function
    free = [n for n in names if n not in known]
    values = dict(known)
    results = set()
    for bits in itertools.product((False, True), repeat=len(free)):
        values.update(zip(free, bits))
        results.add(evaluate(values))
        if len(results) > 1:
            return None
    return results.pop()


class Netlist:
    def __init__(self, design, cells, held):
        self.design = design
        self.cells = cells
        self.find = design.uf.find
        self.leaves = design.leaves
        self.loads = collections.defaultdict(list)
        self.outputs = []
        self.roles = {}
        self.names = None
        top = design.modules[design.top]

        for index, (_, cell_name, _, pins) in enumerate(self.leaves):
            cell = cells.get(cell_name)
            outs = []
            for pin, keys in pins.items():
                direction = cell.dirs[pin] if cell else "unknown"
                for key in keys:
                    if key is None:
                        continue
                    if direction in ("output", "inout"):
                        outs.append(self.find(key))
                    if direction != "output":
                        self.loads[self.find(key)].append((index, pin))
            self.outputs.append(outs)

        self.port_nets = {}
        self.out_ports = {}
        for port in top.ports:
            roots = [self.find(design.key(0, bit)) for bit in census.bits_of(top, ("net", port, top.line))]
            self.port_nets[port] = roots
            if top.dirs[port] != "input":
                for root in roots:
                    self.out_ports[root] = port

        # constants of mission mode and tie cells
        self.const = {}
        for port, value in held.items():
            for root in self.port_nets[port]:
                self.const[root] = bool(value)
        todo = collections.deque(i for i in range(len(self.leaves)) if self.kind(i) == "logic")
        while todo:
            index = todo.popleft()
            cell = cells[self.leaves[index][1]]
            known = self.known(index)
            for pin, function in cell.functions.items():
                keys = self.leaves[index][3].get(pin) or [None]
                if keys[0] is None or self.find(keys[0]) in self.const:
                    continue
                value = constant_value(function, known)
                if value is not None:
                    root = self.find(keys[0])
                    self.const[root] = value
                    todo.extend(i for i, _ in self.loads[root] if self.kind(i) == "logic")

    def kind(self, index):
        cell = self.cells.get(self.leaves[index][1])
        if cell is None or cell.opaque:
            return "box"
        if cell.ff:
            return "flop"
        if cell.functions:
            return "logic"
        if any(d in ("output", "inout") for d in cell.dirs.values()):
            return "box"
        return "passive"

    def known(self, index):
        known = {}
        for pin, keys in self.leaves[index][3].items():
            if len(keys) == 1 and keys[0] is not None and self.find(keys[0]) in self.const:
                known[pin] = self.const[self.find(keys[0])]
        return known

    def role_map(self, index):
        if index in self.roles:
            return self.roles[index]
        kind = self.kind(index)
        cell = self.cells.get(self.leaves[index][1])
        roles = {}
        if kind == "box":
            for pin in self.leaves[index][3]:
                if cell is None or cell.dirs[pin] != "output":
                    roles[pin] = "reset" if RESET_NAME_RE.search(pin) else "other"
        elif kind == "flop":
            known = self.known(index)
            for attribute, function in cell.ff.items():
                for pin in live_inputs(function, known):
                    roles[pin] = FF_ROLES[attribute]
        elif kind == "logic":
            known = self.known(index)
            for function in cell.functions.values():
                for pin in live_inputs(function, known):
                    roles[pin] = "logic"
        self.roles[index] = roles
        return roles

    def net_name(self, root):
        if self.names is None:
            self.names = {}
            for key in self.design.uf.parent:
                name = self.design.paths[key[0]] + key[1] + ("" if key[2] is None else "[%d]" % key[2])
                candidate = (name.count("/"), name)
                other = self.names.setdefault(self.find(key), candidate)
                if candidate < other:
                    self.names[self.find(key)] = candidate
        return self.names.get(root, (0, "?"))[1]

    def describe(self, index, pin=None):
        hier, cell_name, _, _ = self.leaves[index]
        outs = self.outputs[index]
        text = "%s (%s%s)" % (hier, cell_name, ", output %s" % self.net_name(outs[0]) if outs else "")
        return text if pin is None else "pin %s of %s" % (pin, text)

    def fanout(self, index):
        # live loads through buffers and inverters
        seen = set()
        todo = list(self.outputs[index])
        while todo:
            root = todo.pop()
            if root in seen:
                continue
            seen.add(root)
            if root in self.out_ports:
                yield None, "output port " + self.out_ports[root], None
            for load, pin in self.loads[root]:
                role = self.role_map(load).get(pin)
                if role == "logic" and len(self.role_map(load)) == 1:
                    todo.extend(self.outputs[load])
                elif role:
                    yield load, pin, role


def find_synchronizers(netlist, reset_ports):
    cone = set(root for port in reset_ports for root in netlist.port_nets[port])
    todo = list(cone)
    while todo:
        root = todo.pop()
        for index, pin in netlist.loads[root]:
            if netlist.role_map(index).get(pin) == "logic":
                for out in netlist.outputs[index]:
                    if out not in cone:
                        cone.add(out)
                        todo.append(out)

    def reset_from_port(index):
        pins = netlist.leaves[index][3]
        return netlist.kind(index) == "flop" and any(
            role == "reset" and any(k is not None and netlist.find(k) in cone for k in pins[pin])
            for pin, role in netlist.role_map(index).items())

    chains = []
    for index in range(len(netlist.leaves)):
        if not reset_from_port(index):
            continue
        pins = netlist.leaves[index][3]
        if any(role == "data" and any(k is not None for k in pins[pin])
               for pin, role in netlist.role_map(index).items()):
            continue
        chain = [index]
        while True:
            following = [load for load, _, role in netlist.fanout(chain[-1])
                         if role == "data" and load not in chain and reset_from_port(load)]
            if len(following) != 1:
                break
            chain.append(following[0])
        chains.append(chain)
    return chains


def check_output_stage(netlist, stage):
    problems = []
    resets = 0
    second = set()
    seen = set()
    todo = [(root, True) for root in netlist.outputs[stage]]
    while todo:
        root, plain = todo.pop()
        if (root, plain) in seen:
            continue
        seen.add((root, plain))
        if root in netlist.out_ports:
            problems.append("drives output port %s" % netlist.out_ports[root])
        for index, pin in netlist.loads[root]:
            role = netlist.role_map(index).get(pin)
            if role is None:
                continue
            if role == "reset":
                resets += 1
            elif role == "logic":
                single = len(netlist.role_map(index)) == 1
                todo += [(out, plain and single) for out in netlist.outputs[index]]
            elif role == "data" and plain:
                wrong = [(load, far_pin) for load, far_pin, far_role in netlist.fanout(index) if far_role != "data"]
                for load, far_pin in wrong:
                    where = far_pin if load is None else netlist.describe(load, far_pin)
                    problems.append("reaches %s after one flop, %s" % (where, netlist.describe(index)))
                if not wrong:
                    second.add(index)
            elif role == "data":
                problems.append("reaches %s through logic" % netlist.describe(index, pin))
            elif role == "clock":
                problems.append("reaches clock %s" % netlist.describe(index, pin))
            else:
                problems.append("reaches %s, which is neither a reset nor a data pin" % netlist.describe(index, pin))
    return problems, resets, second


def load_design(args):
    cells = {}
    liberty_files = list(args.liberty)
    if not args.no_kit_liberty:
        kit_lib = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib")
        liberty_files.insert(0, os.path.join(kit_lib, "sg13g2_stdcell_typ_1p20V_25C.lib"))
    for path in liberty_files:
        if not os.path.isfile(path):
            raise census.NetlistError("Liberty file not found: %s" % path)
        read_liberty(path, cells)

    modules = collections.OrderedDict()
    for path in args.netlists:
        for module in census.Parser(path).parse():
            if module.name in modules:
                raise census.NetlistError("%s:%d: module %s already defined" % (path, module.line, module.name))
            modules[module.name] = module
    if not modules:
        raise census.NetlistError("no module in %s" % " ".join(args.netlists))
    if args.top:
        if args.top not in modules:
            raise census.NetlistError("top module %s is not defined" % args.top)
        top = args.top
    else:
        instantiated = set(c for m in modules.values() for c, _, _, _ in m.insts)
        candidates = [n for n in modules if not census.LIB_CELL_RE.match(n) and n not in instantiated]
        if len(candidates) != 1:
            raise census.NetlistError("cannot tell the top module (candidates: %s): give --top"
                                      % (" ".join(candidates) or "none"))
        top = candidates[0]

    libcells = {name: {"pins": {p: [d, False] for p, d in cell.dirs.items()}, "pg": cell.pg}
                for name, cell in cells.items()}
    design = census.Design(modules, top, libcells, None)
    design.elaborate()
    return design, cells


def run(args):
    design, cells = load_design(args)
    top = design.modules[design.top]
    held = {port: value for port, value in MISSION_MODE.items() if port in top.dirs}
    for item in args.hold:
        port, _, value = item.partition("=")
        if port not in top.dirs or value not in ("0", "1"):
            raise census.NetlistError("--hold %s: need PORT=0 or PORT=1 for a port of %s" % (item, design.top))
        held[port] = int(value)
    reset_ports = args.reset_port or [p for p in top.ports
                                      if top.dirs[p] == "input" and RESET_NAME_RE.search(p)]
    for port in reset_ports:
        if top.dirs.get(port) != "input":
            raise census.NetlistError("%s has no input port %s" % (design.top, port))
    if not reset_ports:
        raise census.NetlistError("%s has no reset input port: give --reset-port" % design.top)

    netlist = Netlist(design, cells, held)
    print("top %s, reset ports %s, held %s" % (design.top, " ".join(reset_ports),
          " ".join("%s=%d" % item for item in sorted(held.items())) or "none"))
    chains = find_synchronizers(netlist, reset_ports)
    if not chains:
        print("FAIL: no reset synchronizer found")
        return 1

    failures = 0
    for chain in chains:
        stage = chain[-1]
        problems, resets, second = check_output_stage(netlist, stage)
        data = ", ".join(netlist.describe(i) for i in sorted(second))
        print("synchronizer of %d flops, output stage %s: reset pins %d, %s"
              % (len(chain), netlist.describe(stage), resets,
                 "data through two flops from " + data if data else "no data path"))
        for problem in problems:
            print("FAIL: output stage %s %s" % (netlist.describe(stage), problem))
        failures += len(problems)
    print("RESULT: %s" % ("FAIL (%d)" % failures if failures else "PASS"))
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Checks that every reset synchronizer output of a gate-level netlist drives only "
                    "reset and set pins, or data through two flops. Exit status 0 pass, 1 fail, 2 input error.")
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog netlist files")
    parser.add_argument("--top", help="top module (default: the one not instantiated)")
    parser.add_argument("--reset-port", action="append", default=[],
                        help="reset input port (default: every input named like rst_n)")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="another port held in mission mode (scan_mode=0 and scan_en=0 always are)")
    parser.add_argument("--liberty", action="append", default=[], help="extra Liberty file")
    parser.add_argument("--no-kit-liberty", action="store_true", help="do not read the kit's Liberty")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT") or "/opt/pdk",
                        help="kit root (default: $PDK_ROOT or /opt/pdk)")
    args = parser.parse_args(argv)
    try:
        return run(args)
    except census.NetlistError as e:
        print("ERROR: %s" % e)
        print("RESULT: ERROR")
        return 2


if __name__ == "__main__":
    sys.exit(main())
