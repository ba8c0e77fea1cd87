#!/usr/bin/python3
"""Cell census of Jessamine-BPC netlists and GDS against the approved list"""

import argparse
import collections
import os
import re
import sys

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPT_DIR)
import restricted_lib  # noqa: E402

PROG = "scripts/census.py"
DEFAULT_CLOCK_PORTS = ("clk", "pos_clk")
LIB_CELL_RE = re.compile(r"^(sg13g2_\w+|RM_IHPSG13_\w+)$")
BUF_RE = re.compile(r"^sg13g2_buf_\d+$")
INV_RE = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATES = {"sg13g2_lgcp_1": ("CLK", "GCLK"), "sg13g2_slgcp_1": ("CLK", "GCLK")}
POWER_PINS = {"VDD", "VSS"}
# Drawn device layers of the kit. A structure that draws on them and is no
# kit cell would be a cell from outside the approved list under another name.
DEVICE_LAYERS = {(1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (7, 0): "nSD",
                 (14, 0): "pSD", (31, 0): "NWell"}


class NetlistError(Exception):
    """Input that cannot be read or parsed (exit 2)."""


# Liberty pin directions and clock pins
LIB_SCAN_RE = re.compile(
    r'/\*.*?\*/'
    r'|(\w+)\s*\(([^(){};]*)\)\s*\{'
    r'|\}'
    r'|\b(direction|clock|clock_gate_clock_pin)\s*:\s*"?\s*(\w+)\s*"?\s*;'
    r'|"(?:\\.|[^"\\])*"', re.S)


def read_liberty_pins(path, cells):
    # {cell: {"pins": {pin: [direction, is_clock]}, "pg": set()}}
    try:
        with open(path, encoding="utf-8", errors="replace") as f:
            text = f.read()
    except OSError as e:
        raise NetlistError("cannot read Liberty %s: %s" % (path, e))
    stack = []
    for m in LIB_SCAN_RE.finditer(text):
        if m.group(1):
            stack.append((m.group(1), m.group(2).strip().strip('"').strip()))
            if len(stack) == 2 and stack[1][0] == "cell":
                cells[stack[1][1]] = {"pins": {}, "pg": set()}
            elif len(stack) == 3 and stack[1][0] == "cell":
                kind, name = stack[2]
                if kind in ("pin", "bus"):
                    cells[stack[1][1]]["pins"].setdefault(re.sub(r"\[.*$", "", name), ["unknown", False])
                elif kind == "pg_pin":
                    cells[stack[1][1]]["pg"].add(name)
        elif m.group(0) == "}":
            if not stack:
                raise NetlistError("%s: unbalanced braces" % path)
            stack.pop()
        elif m.group(3) and len(stack) >= 3 and stack[1][0] == "cell" and stack[2][0] in ("pin", "bus"):
            pin = cells[stack[1][1]]["pins"][re.sub(r"\[.*$", "", stack[2][1])]
            if m.group(3) == "direction":
                if len(stack) == 3 or pin[0] == "unknown":
                    pin[0] = m.group(4)
            elif m.group(4) == "true":
                pin[1] = True
    if stack:
        raise NetlistError("%s: unbalanced braces" % path)


# structural Verilog
TOKEN_RE = re.compile(r"""
 (?P<skip>(?:\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))+)
|(?P<dir>`[A-Za-z_]\w*[^\n]*)
|(?P<esc>\\\S+)
|(?P<num>(?:\d+[ \t]*)?'[sS]?[bBoOdDhH][ \t]*[0-9a-fA-FxXzZ_?]+|\d+)
|(?P<id>[A-Za-z_][A-Za-z0-9_$]*)
|(?P<str>"(?:\\.|[^"\\\n])*")
|(?P<p>[()\[\];:,.{}=\#])
""", re.S | re.X)
OK_DIRECTIVES = ("`timescale", "`default_nettype", "`celldefine", "`endcelldefine")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign",
            "supply0", "supply1", "reg", "always", "initial", "parameter",
            "localparam", "generate", "function", "task", "tri", "integer"}


def tokenize(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as f:
            text = f.read()
    except (OSError, UnicodeDecodeError) as e:
        raise NetlistError("cannot read netlist %s: %s" % (path, e))
    toks = []
    append = toks.append
    pos, line = 0, 1
    for m in TOKEN_RE.finditer(text):
        if m.start() != pos:
            break
        pos = m.end()
        kind = m.lastgroup
        val = m.group(0)
        if kind == "skip":
            line += val.count("\n")
        elif kind == "id" or kind == "p" or kind == "num":
            append((kind, val, line))
        elif kind == "esc":
            append(("id", val[1:], line))
        elif kind == "dir":
            if val.split()[0] not in OK_DIRECTIVES:
                raise NetlistError("%s:%d: unsupported compiler directive %r" % (path, line, val.strip()))
        else:
            raise NetlistError("%s:%d: a string is not structural netlist text: %s" % (path, line, val))
    if pos != len(text):
        raise NetlistError("%s:%d: cannot parse text starting %r" % (path, line, text[pos:pos + 30]))
    toks.append(("eof", "", line))
    return toks


class Module:
    def __init__(self, name, path, line):
        self.name = name
        self.path = path
        self.line = line
        self.ports = []           # port names in order
        self.dirs = {}            # port -> input/output/inout
        self.ranges = {}          # net -> (msb, lsb) or None (scalar)
        self.insts = []           # (cell, inst, {pin: expr or None}, line)
        self.assigns = []         # (lhs, rhs, line)


class Parser:
    def __init__(self, path):
        self.path = path
        self.toks = tokenize(path)
        self.i = 0

    def peek(self, k=0):
        try:
            return self.toks[self.i + k]
        except IndexError:
            return self.toks[-1]

    def err(self, msg, tok=None):
        tok = tok or self.peek()
        raise NetlistError("%s:%d: %s (at %r)" % (self.path, tok[2], msg, tok[1] or "end of file"))

    def take(self, val=None, kind=None):
        tok = self.peek()
        if (val is not None and tok[1] != val) or (kind is not None and tok[0] != kind) or tok[0] == "eof":
            self.err("expected %s" % (repr(val) if val else kind))
        self.i += 1
        return tok

    def ident(self):
        tok = self.peek()
        if tok[0] != "id" or tok[1] in KEYWORDS:
            self.err("expected an identifier")
        self.i += 1
        return tok[1]

    def number(self):
        tok = self.take(kind="num")
        if not tok[1].isdigit():
            self.err("expected a plain number", tok)
        return int(tok[1])

    def parse(self):
        modules = []
        while self.peek()[0] != "eof":
            tok = self.peek()
            if tok[1] != "module":
                self.err("expected 'module'")
            modules.append(self.module())
        return modules

    def range_opt(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def declare(self, mod, name, rng, direction, tok):
        if name in mod.ranges and mod.ranges[name] != rng:
            self.err("%s declared twice with different widths" % name, tok)
        mod.ranges[name] = rng
        if direction:
            if name in mod.dirs and mod.dirs[name] != direction:
                self.err("port %s declared %s and %s" % (name, mod.dirs[name], direction), tok)
            mod.dirs[name] = direction

    def decl_list(self, mod, direction, ansi=False):
        """After input/output/inout/wire: [wire] [range] name {, name}."""
        if direction and self.peek()[1] == "wire":
            self.take("wire")
        if self.peek()[1] in ("reg", "signed", "tri", "logic"):
            self.err("unsupported declaration keyword")
        rng = self.range_opt()
        while True:
            tok = self.peek()
            name = self.ident()
            self.declare(mod, name, rng, direction, tok)
            if ansi:
                mod.ports.append(name)
                return
            if self.peek()[1] == "=":
                self.err("net declaration with assignment is not supported")
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def module(self):
        start = self.take("module")
        mod = Module(self.ident(), self.path, start[2])
        if self.peek()[1] == "#":
            self.err("parameterised modules are not structural netlists")
        if self.peek()[1] == "(":
            self.take("(")
            if self.peek()[1] in ("input", "output", "inout"):       # ANSI header
                while True:
                    d = self.take()[1]
                    self.decl_list(mod, d, ansi=True)
                    while self.peek()[1] == "," and self.peek(1)[0] == "id" and self.peek(1)[1] not in KEYWORDS:
                        self.take(",")
                        tok = self.peek()
                        name = self.ident()
                        self.declare(mod, name, mod.ranges[mod.ports[-1]], d, tok)
                        mod.ports.append(name)
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                    if self.peek()[1] not in ("input", "output", "inout"):
                        self.err("expected a port direction")
            elif self.peek()[1] != ")":
                while True:
                    mod.ports.append(self.ident())
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            tok = self.peek()
            word = tok[1]
            if tok[0] == "eof":
                self.err("module %s has no endmodule" % mod.name)
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout"):
                self.take()
                self.decl_list(mod, word)
            elif word in ("wire", "supply0", "supply1"):
                self.take()
                self.decl_list(mod, None)
            elif word == "assign":
                self.take()
                while True:
                    lhs = self.expr(mod)
                    self.take("=")
                    rhs = self.expr(mod)
                    mod.assigns.append((lhs, rhs, tok[2]))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif tok[0] == "id" and word not in KEYWORDS:
                self.instance(mod)
            else:
                self.err("unsupported statement in module %s" % mod.name)
        for p in mod.ports:
            if p not in mod.dirs:
                raise NetlistError("%s: port %s of module %s has no direction" % (self.path, p, mod.name))
        return mod

    def instance(self, mod):
        tok = self.peek()
        cell = self.ident()
        if self.peek()[1] == "#":
            self.err("parameterised instance of %s is not supported" % cell)
        inst = self.ident()
        if self.peek()[1] == "[":
            self.err("instance arrays are not supported")
        self.take("(")
        conns = {}
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    self.err("positional connections are not supported (instance %s)" % inst)
                self.take(".")
                pin = self.ident()
                self.take("(")
                expr = None if self.peek()[1] == ")" else self.expr(mod)
                self.take(")")
                if pin in conns:
                    self.err("pin %s connected twice on %s" % (pin, inst))
                conns[pin] = expr
                if self.peek()[1] != ",":
                    break
                self.take(",")
        self.take(")")
        if self.peek()[1] == ",":
            self.err("several instances in one statement are not supported")
        self.take(";")
        mod.insts.append((cell, inst, conns, tok[2]))

    def expr(self, mod):
        tok = self.peek()
        if tok[1] == "{":
            self.take("{")
            if self.peek()[0] == "num" and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                inner = self.expr_list(mod)
                self.take("}")
                self.take("}")
                return ("rep", count, inner, tok[2])
            parts = self.expr_list(mod)
            self.take("}")
            return ("cat", parts, tok[2])
        if tok[0] == "num":
            self.take()
            v = tok[1].replace(" ", "")
            width = int(v.split("'")[0]) if "'" in v and v.split("'")[0] else 32
            return ("const", width, tok[2])
        name = self.ident()
        if self.peek()[1] == "[":
            self.take("[")
            hi = self.number()
            lo = hi
            if self.peek()[1] == ":":
                self.take(":")
                lo = self.number()
            self.take("]")
            return ("sel", name, hi, lo, tok[2])
        return ("net", name, tok[2])

    def expr_list(self, mod):
        parts = [self.expr(mod)]
        while self.peek()[1] == ",":
            self.take(",")
            parts.append(self.expr(mod))
        return parts


def bits_of(mod, expr):
    # (name, index) per bit, MSB first, and None for a constant bit
    kind = expr[0]
    if kind == "const":
        return [None] * expr[1]
    if kind == "cat":
        out = []
        for e in expr[1]:
            out += bits_of(mod, e)
        return out
    if kind == "rep":
        inner = []
        for e in expr[2]:
            inner += bits_of(mod, e)
        return inner * expr[1]
    name = expr[1]
    if name not in mod.ranges:
        raise NetlistError("%s:%d: net %s is not declared in module %s" % (mod.path, expr[-1], name, mod.name))
    rng = mod.ranges[name]
    if kind == "net":
        if rng is None:
            return [(name, None)]
        msb, lsb = rng
        step = -1 if msb >= lsb else 1
        return [(name, i) for i in range(msb, lsb + step, step)]
    hi, lo = expr[2], expr[3]
    if rng is None:
        raise NetlistError("%s:%d: bit select on scalar %s" % (mod.path, expr[-1], name))
    lo_r, hi_r = min(rng), max(rng)
    for i in (hi, lo):
        if not lo_r <= i <= hi_r:
            raise NetlistError("%s:%d: %s[%d] is outside %s[%d:%d]" % (mod.path, expr[-1], name, i, name, rng[0], rng[1]))
    step = -1 if hi >= lo else 1
    return [(name, i) for i in range(hi, lo + step, step)]


# flattening and clock nets
class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, x):
        parent = self.parent
        if x not in parent:
            parent[x] = x
            return x
        root = x
        while parent[root] != root:
            root = parent[root]
        while parent[x] != root:
            parent[x], x = root, parent[x]
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[rb] = ra


class Design:
    def __init__(self, modules, top, libcells, approved):
        self.modules = modules
        self.top = top
        self.libcells = libcells
        self.approved = approved
        self.uf = UnionFind()
        self.leaves = []    # (hier name, cell, parent module, {pin: [key or None]})
        self.paths = []     # hierarchical path string of each path id
        self.errors = []
        self.notes = []

    def is_module(self, cell):
        return cell in self.modules and not LIB_CELL_RE.match(cell)

    def key(self, pid, bit):
        return (pid, bit[0], bit[1])

    def elaborate(self):
        self._elab(self.modules[self.top], "", [self.top])

    def _elab(self, mod, path, stack):
        pid = len(self.paths)
        self.paths.append(path)
        for name, rng in mod.ranges.items():
            for bit in bits_of(mod, ("net", name, mod.line)):
                self.uf.find(self.key(pid, bit))
        for lhs, rhs, line in mod.assigns:
            lb, rb = bits_of(mod, lhs), bits_of(mod, rhs)
            if len(lb) != len(rb):
                raise NetlistError("%s:%d: assign of %d bits to %d bits" % (mod.path, line, len(rb), len(lb)))
            for a, b in zip(lb, rb):
                if a is None:
                    raise NetlistError("%s:%d: assign to a constant" % (mod.path, line))
                if b is not None:
                    self.uf.union(self.key(pid, a), self.key(pid, b))
        for cell, inst, conns, line in mod.insts:
            hier = path + inst
            if self.is_module(cell):
                child = self.modules[cell]
                if cell in stack:
                    raise NetlistError("%s:%d: recursive instantiation of %s" % (mod.path, line, cell))
                cpid = len(self.paths)
                for pin, expr in conns.items():
                    if pin not in child.dirs:
                        raise NetlistError("%s:%d: module %s has no port %s (instance %s)"
                                           % (mod.path, line, cell, pin, inst))
                    if expr is None:
                        continue
                    pb = bits_of(mod, expr)
                    cb = bits_of(child, ("net", pin, line))
                    if len(pb) != len(cb):
                        raise NetlistError("%s:%d: %s.%s is %d bits, connected to %d bits"
                                           % (mod.path, line, inst, pin, len(cb), len(pb)))
                    for a, b in zip(pb, cb):
                        if a is not None:
                            self.uf.union(self.key(pid, a), self.key(cpid, b))
                self._elab(child, hier + "/", stack + [cell])
            else:
                info = self.libcells.get(cell)
                pins = {}
                for pin, expr in conns.items():
                    if info is not None and pin not in info["pins"]:
                        # The kit's SRAM LEFs end their supply pin names in
                        # '!', which their Liberty leaves off.
                        if pin.rstrip("!") in info["pg"] or pin in POWER_PINS:
                            continue
                        raise NetlistError("%s:%d: cell %s has no pin %s (instance %s)"
                                           % (mod.path, line, cell, pin, inst))
                    pins[pin] = [] if expr is None else [
                        None if b is None else self.key(pid, b) for b in bits_of(mod, expr)]
                self.leaves.append((hier, cell, mod.name, pins))

    def net_name(self, root):
        best = None
        for k in self.uf.parent:
            if self.uf.find(k) == root:
                name = self.paths[k[0]] + k[1] + ("" if k[2] is None else "[%d]" % k[2])
                cand = (name.count("/"), name)
                if best is None or cand < best:
                    best = cand
        return best[1] if best else "?"

    # A clock net is reached from a clock port through buffers, inverters and
    # the CLK-to-GCLK path of clock gates, never through GATE or SCE. It must
    # feed at least one pin, and only clock pins, clock gate CLK pins, inputs of
    # the tree's own buffers and inverters, clock output ports and antenna
    # diodes. A black-box pin counts as a clock pin when it is named like a
    # clock port. Nets are keyed by their union-find root.
    def clock_analysis(self, clock_ports):
        find = self.uf.find
        top = self.modules[self.top]
        loads = collections.defaultdict(list)     # root -> [(class, description)]
        tree_out = collections.defaultdict(list)  # root -> roots reached through a tree cell
        physical = set(n for n, t in self.approved.approved.items() if "physical" in t)
        for hier, cell, _, pins in self.leaves:
            info = self.libcells.get(cell)
            is_tree = bool(BUF_RE.match(cell) or INV_RE.match(cell))
            cg = CLOCK_GATES.get(cell)
            outs = []
            if info:
                outs = [find(k) for p, ks in pins.items() if info["pins"][p][0] in ("output", "inout")
                        for k in ks if k is not None]
            for pin, ks in pins.items():
                direction, is_clock = info["pins"][pin] if info else ("unknown", pin in clock_ports)
                if direction not in ("input", "unknown", "inout"):
                    continue
                if cell in physical:
                    cls = "diode"           # an antenna diode loads no clock tree
                elif direction == "unknown" and not is_clock:
                    cls = "other"
                elif is_tree and direction == "input":
                    cls = "tree"
                elif cg and pin == cg[0]:
                    cls = "gate_clk"
                elif is_clock:
                    cls = "clock_pin"
                else:
                    cls = "other"
                for k in ks:
                    if k is None:
                        continue
                    r = find(k)
                    loads[r].append((cls, "%s/%s (%s)" % (hier, pin, cell)))
                    if cls == "tree":
                        tree_out[r] += outs
                    elif cls == "gate_clk":
                        tree_out[r] += [find(kk) for kk in pins.get(cg[1], []) if kk is not None]
        for port in top.ports:
            if top.dirs[port] in ("output", "inout"):
                cls = "clock_port" if port in clock_ports else "other"
                for b in bits_of(top, ("net", port, top.line)):
                    loads[find(self.key(0, b))].append((cls, "output port %s" % port))
        seeds = []
        for port in clock_ports:
            if port in top.dirs and top.dirs[port] == "input":
                seeds += [find(self.key(0, b)) for b in bits_of(top, ("net", port, top.line))]
        reached = set()
        todo = list(seeds)
        while todo:
            r = todo.pop()
            if r in reached:
                continue
            reached.add(r)
            todo += tree_out.get(r, [])
        ok = {"tree", "gate_clk", "clock_pin", "clock_port", "diode"}
        clock_nets = set(r for r in reached if any(c != "diode" for c, _ in loads.get(r, ()))
                         and all(c in ok for c, _ in loads[r]))
        return clock_nets, reached, loads, seeds


# GDS
def gds_census(path, top_name):
    try:
        import klayout.db as kdb
    except ImportError:
        raise NetlistError("reading a GDS needs the klayout Python module: run census.py with "
                           "$PYTHON_EXE (/opt/eda/bin/python3) or 'pip install klayout'")
    if not os.path.isfile(path):
        raise NetlistError("GDS not found: %s" % path)
    ly = kdb.Layout()
    try:
        ly.read(path)
    except Exception as e:  # klayout raises RuntimeError
        raise NetlistError("cannot read GDS %s: %s" % (path, e))
    if top_name:
        if not ly.has_cell(top_name):
            raise NetlistError("GDS %s has no cell %s" % (path, top_name))
        top = ly.cell(top_name)
    else:
        tops = ly.top_cells()
        if len(tops) != 1:
            raise NetlistError("GDS %s has %d top cells (%s): give --gds-top"
                               % (path, len(tops), " ".join(sorted(c.name for c in tops))))
        top = tops[0]
    base = lambda n: re.sub(r"\$\d+$", "", n)
    direct = collections.OrderedDict()   # parent name -> Counter(child -> refs)
    flat = {}
    device_layers = [(ly.layer(kdb.LayerInfo(*key)), name) for key, name in DEVICE_LAYERS.items()]
    devices = collections.OrderedDict()  # structure that draws devices -> layer names

    def visit(cell):
        if cell.cell_index() in flat:
            return flat[cell.cell_index()]
        drawn = [name for index, name in device_layers if not cell.shapes(index).is_empty()]
        if drawn:
            devices[base(cell.name)] = drawn
        counts = collections.Counter()
        mine = collections.Counter()
        for inst in cell.each_inst():
            child = ly.cell(inst.cell_index)
            name = base(child.name)
            n = inst.cell_inst.size()
            mine[name] += n
            if LIB_CELL_RE.match(name):
                counts[name] += n
            else:
                counts["(hier) " + name] += n
                for k, v in visit(child).items():
                    counts[k] += v * n
        if mine:
            direct[base(cell.name)] = mine
        flat[cell.cell_index()] = counts
        return counts

    total = visit(top)
    return base(top.name), direct, total, devices


# report
def status_of(name, approved):
    if name in approved.approved:
        tags = approved.approved[name]
        return "approved" + ("" if not tags else " (" + ",".join(sorted(tags)) + ")")
    if name in approved.removed:
        return "NOT APPROVED (removed: %s)" % approved.removed[name]
    return "NOT APPROVED"


def table(rows, head):
    widths = [max(len(str(r[i])) for r in rows + [head]) for i in range(len(head))]
    fmt = lambda r: "  ".join(str(c).ljust(w) if i != 1 else str(c).rjust(w)
                              for i, (c, w) in enumerate(zip(r, widths))).rstrip()
    return [fmt(head), fmt(["-" * w for w in widths])] + [fmt(r) for r in rows]


def run(args, rep):
    approved = restricted_lib.read_approved(args.approved)
    approved_shown = restricted_lib.shown_path(args.approved)
    clock_ports = list(DEFAULT_CLOCK_PORTS) + [p for p in args.clock_port if p not in DEFAULT_CLOCK_PORTS]
    clock_only = approved.with_tag("clock_only")
    top_only = set(approved.with_tag("top_only"))
    violations = []
    rep.append("Cell census, generated by %s" % PROG)
    rep.append("approved list: %s (%d approved, %d removed)"
               % (approved_shown, len(approved.approved), len(approved.removed)))
    clock_counts = {c: [0, 0] for c in clock_only}    # total, on clock nets
    have_netlist = bool(args.netlists)
    black_boxes = []

    if args.netlists:
        libcells = {}
        libs = []
        if not args.no_kit_liberty:
            std = os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                               "sg13g2_stdcell_typ_1p20V_25C.lib")
            libs.append(std)
            for m in approved.with_tag("macro"):
                libs.append(restricted_lib.macro_views(
                    os.path.join(args.pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram"), m)["lib_typ_1p20V_25C"])
        libs += args.liberty
        for lib in libs:
            if not os.path.isfile(lib):
                raise NetlistError("Liberty file not found: %s" % lib)
            read_liberty_pins(lib, libcells)
        modules = collections.OrderedDict()
        for path in args.netlists:
            for mod in Parser(path).parse():
                if mod.name in modules:
                    raise NetlistError("%s:%d: module %s already defined in %s"
                                       % (path, mod.line, mod.name, modules[mod.name].path))
                modules[mod.name] = mod
        if not modules:
            raise NetlistError("no module in %s" % " ".join(args.netlists))
        instantiated = set(c for m in modules.values() for c, _, _, _ in m.insts)
        design_mods = [n for n in modules if not LIB_CELL_RE.match(n)]
        if args.top:
            if args.top not in modules:
                raise NetlistError("top module %s is not defined" % args.top)
            top = args.top
        else:
            cands = [n for n in design_mods if n not in instantiated]
            if len(cands) != 1:
                raise NetlistError("cannot tell the top module (candidates: %s): give --top"
                                   % (" ".join(cands) or "none"))
            top = cands[0]
        ignored = [n for n in modules if LIB_CELL_RE.match(n)]
        design = Design(modules, top, libcells, approved)
        design.elaborate()
        rep.append("netlists: %s" % " ".join(args.netlists))
        rep.append("top module: %s    clock ports: %s" % (top, " ".join(clock_ports)))
        rep.append("Liberty read for pin directions: %s" % " ".join(libs))
        if ignored:
            rep.append("note: definitions of kit cells in the netlists ignored (treated as leaves): %s"
                       % " ".join(ignored))

        # per module, direct instances
        used = set([top])
        todo = [top]
        while todo:
            m = todo.pop()
            for c, _, _, _ in modules[m].insts:
                if design.is_module(c) and c not in used:
                    used.add(c)
                    todo.append(c)
        for mname in [top] + sorted(used - {top}):
            mod = modules[mname]
            counts = collections.Counter(c for c, _, _, _ in mod.insts)
            rows = []
            for c in sorted(counts):
                st = "module" if design.is_module(c) else status_of(c, approved)
                rows.append([c, counts[c], st])
            rep.append("")
            rep.append("== module %s (%s): %d instances, direct" % (mname, mod.path, sum(counts.values())))
            if rows:
                rep += table(rows, ["cell", "count", "status"])
        unused = [n for n in design_mods if n not in used]
        if unused:
            rep.append("")
            rep.append("note: modules not under the top, not counted: %s" % " ".join(unused))

        # flattened totals
        total = collections.Counter(cell for _, cell, _, _ in design.leaves)
        rep.append("")
        rep.append("== total, flattened from %s: %d leaf instances" % (top, sum(total.values())))
        rep += table([[c, total[c], status_of(c, approved)] for c in sorted(total)],
                     ["cell", "count", "status"])
        for hier, cell, parent, _ in design.leaves:
            if cell not in approved.approved:
                violations.append("netlist: %s is a %s, not on the approved list%s"
                                  % (hier, cell, " (removed: %s)" % approved.removed[cell]
                                     if cell in approved.removed else ""))
            elif cell in top_only and parent != top:
                violations.append("netlist: %s is a %s in module %s; it is allowed in the top module only"
                                  % (hier, cell, parent))
        for pm in sorted(used - {top}):       # top_only cells defined as modules
            for c, inst, _, line in modules[pm].insts:
                if c in top_only and design.is_module(c):
                    violations.append("netlist: %s:%d: %s (%s) is instantiated in module %s; allowed in the top module only"
                                      % (modules[pm].path, line, inst, c, pm))

        black_boxes = sorted(set(c for _, c, _, _ in design.leaves
                                 if c in approved.approved and "partition" in approved.approved[c]))
        # clock-only cells
        clock_nets, reached, loads, seeds = design.clock_analysis(set(clock_ports))
        if not seeds:
            design.notes.append("the top module has no clock input port (%s)" % " ".join(clock_ports))
        for hier, cell, _, pins in design.leaves:
            if cell not in clock_counts:
                continue
            clock_counts[cell][0] += 1
            info = libcells.get(cell)
            if not info:
                raise NetlistError("no Liberty pin data for %s" % cell)
            outs = [k for p, ks in pins.items() if info["pins"][p][0] == "output" for k in ks if k is not None]
            if not outs:
                violations.append("netlist: %s (%s) drives no net" % (hier, cell))
                continue
            bad = False
            for k in outs:
                r = design.uf.find(k)
                if r in clock_nets:
                    continue
                bad = True
                if r not in reached:
                    why = "it is not reached from a clock port through buffers, inverters or clock gates"
                elif all(c == "diode" for c, _ in loads.get(r, ())):
                    why = "it feeds no pin but antenna diodes"
                else:
                    others = [d for c, d in loads[r] if c == "other"]
                    why = "it also feeds %s%s" % (", ".join(others[:3]), " and %d more" % (len(others) - 3)
                                                  if len(others) > 3 else "")
                violations.append("netlist: %s (%s, clock-only) drives net %s, which is not a clock net: %s"
                                  % (hier, cell, design.net_name(r), why))
            if not bad:
                clock_counts[cell][1] += 1
        rep.append("")
        rep.append("== clock-only cells (allowed only driving clock nets)")
        rep += table([[c, clock_counts[c][0], "%d on clock nets" % clock_counts[c][1]] for c in clock_only],
                     ["cell", "count", "on clock nets"])
        rep.append("clock nets found: %d (from ports %s)" % (len(clock_nets),
                   " ".join(p for p in clock_ports if p in modules[top].dirs) or "none"))
        for n in design.notes:
            rep.append("note: " + n)

    if args.gds:
        gtop, direct, gtotal, devices = gds_census(args.gds, args.gds_top)
        rep.append("")
        rep.append("GDS: %s    top cell: %s" % (args.gds, gtop))
        if gtop in direct:
            rep.append("")
            rep.append("== GDS cell %s: direct references" % gtop)
            rep += table([[c, n, status_of(c, approved) if LIB_CELL_RE.match(c) or c in approved.approved
                           else "structure (descended)"] for c, n in sorted(direct[gtop].items())],
                         ["cell", "refs", "status"])
        leaf_total = {c: n for c, n in gtotal.items() if not c.startswith("(hier) ")}
        hier_total = {c[7:]: n for c, n in gtotal.items() if c.startswith("(hier) ")}
        rep.append("")
        rep.append("== GDS total under %s, flattened: %d leaf cell instances" % (gtop, sum(leaf_total.values())))
        rep += table([[c, n, status_of(c, approved)] for c, n in sorted(leaf_total.items())],
                     ["cell", "count", "status"])
        if hier_total:
            rep.append("structure cells descended into: %s"
                       % ", ".join("%s x%d" % (c, n) for c, n in sorted(hier_total.items())))
        for c, n in sorted(leaf_total.items()):
            if c not in approved.approved:
                violations.append("GDS: %d instance(s) of %s under %s, not on the approved list" % (n, c, gtop))
        for parent, kids in direct.items():
            for c in kids:
                if c in top_only and parent != gtop:
                    violations.append("GDS: %s is referenced from cell %s; allowed in the top cell only" % (c, parent))
        if devices:
            rep.append("")
            rep.append("== GDS structures that are no kit cell but draw devices")
            rep += table([[c, hier_total.get(c, 1 if c == gtop else 0), " ".join(layers)]
                          for c, layers in devices.items()], ["structure", "refs", "device layers"])
        for c, layers in devices.items():
            violations.append("GDS: structure %s under %s draws devices (%s), but it is no approved kit cell"
                              % (c, gtop, " ".join(layers)))
        rep.append("")
        rep.append("GDS rule for clock-only cells: a GDS has no nets, so it may hold no more of each")
        rep.append("clock-only cell than the netlists given with it have driving clock nets"
                   + ("" if have_netlist else " (no netlist given: none allowed)") + ".")
        rows = []
        for c in clock_only:
            g = leaf_total.get(c, 0)
            allowed = clock_counts[c][1]
            rows.append([c, g, "allowed %d" % allowed])
            if g > allowed:
                violations.append("GDS: %d x %s under %s, but the netlist%s %d on clock nets"
                                  % (g, c, gtop, "s have" if have_netlist else " (none given) has", allowed))
        rep += table(rows, ["cell", "in GDS", "allowed"])
        for c in black_boxes:
            rep.append("note: %s is a black box in the netlists, so clock-only cells inside it in the GDS"
                       " count against the top's allowance: give its netlist too" % c)

    rep.append("")
    if violations:
        rep.append("== VIOLATIONS (%d)" % len(violations))
        rep += violations
        rep.append("RESULT: FAIL (%d violations)" % len(violations))
    else:
        rep.append("RESULT: PASS")
    return violations


def main(argv=None):
    ap = argparse.ArgumentParser(
        description="Counts cells per module and flattened from the top, in structural Verilog netlists "
                    "and in a GDS (which needs the klayout module), and fails on a cell not approved, a "
                    "top_only cell below the top, or a clock_only cell that drives anything but a clock net. "
                    "A GDS has no nets, so it may hold no more of a clock_only cell than the netlists given "
                    "with it have on clock nets. A line that cannot be parsed, an unknown pin or an undeclared "
                    "net is an error. Exit status 0 pass, 1 violations, 2 input or parse error.")
    ap.add_argument("netlists", nargs="*", help="gate-level Verilog netlist files")
    ap.add_argument("-o", "--report", required=True, help="text report to write")
    ap.add_argument("--gds", help="GDS file to count")
    ap.add_argument("--gds-top", help="top cell of the GDS (default: its single top cell)")
    ap.add_argument("--top", help="top module of the netlists (default: the one not instantiated)")
    ap.add_argument("--clock-port", action="append", default=[],
                    help="another clock input port name (clk and pos_clk always count)")
    ap.add_argument("--approved", default=restricted_lib.DEFAULT_APPROVED,
                    help="approved list (default: %(default)s)")
    ap.add_argument("--liberty", action="append", default=[],
                    help="extra Liberty file for pin directions (e.g. a partition's view)")
    ap.add_argument("--no-kit-liberty", action="store_true",
                    help="do not read the kit's Liberty for pin directions")
    ap.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT") or "/opt/pdk",
                    help="kit root (default: $PDK_ROOT or /opt/pdk)")
    args = ap.parse_args(argv)
    if not args.netlists and not args.gds:
        ap.error("give at least one netlist or --gds")

    rep = []
    code = 0
    try:
        violations = run(args, rep)
        code = 1 if violations else 0
        for v in violations:
            print("census: VIOLATION: " + v, file=sys.stderr)
        print("census: %s, report in %s" % ("FAIL (%d violations)" % len(violations) if violations else "PASS",
                                              args.report))
    except (NetlistError, restricted_lib.InputError) as e:
        rep.append("")
        rep.append("ERROR: %s" % e)
        rep.append("RESULT: ERROR")
        print("census: ERROR: %s" % e, file=sys.stderr)
        code = 2
    try:
        d = os.path.dirname(os.path.abspath(args.report))
        os.makedirs(d, exist_ok=True)
        with open(args.report, "w", encoding="utf-8") as f:
            f.write("\n".join(rep) + "\n")
    except OSError as e:
        print("census: ERROR: cannot write report %s: %s" % (args.report, e), file=sys.stderr)
        code = 2
    return code


if __name__ == "__main__":
    sys.exit(main())
