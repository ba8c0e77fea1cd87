#!/usr/bin/python3
"""Yield-restricted IHP SG13G2 cell views for Jessamine-BPC"""

import argparse
import hashlib
import os
import re
import sys

PROG = "scripts/restricted_lib.py"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
# The SRAMs' fast view is characterised at -55 C and serves the cells' -40 C corner.
SRAM_CORNER = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}
LIB_PREFIX = "sg13g2_bpc"
LEF_OUT = LIB_PREFIX + "_stdcell.lef"
TAGS = {"clock_only", "physical", "macro", "partition", "top_only"}
REASONS = {"four_series", "tristate", "bus_holder", "latch", "delay"}
SERIES_LIMIT = 4
NAME_RE = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
REPO_DIR = os.path.dirname(SCRIPT_DIR)
DEFAULT_APPROVED = os.path.join(REPO_DIR, "lib", "approved_cells.txt")


class InputError(Exception):
    """A missing or malformed input (exit 2)."""


class CheckError(Exception):
    """A failed check of the kit against the approved list (exit 1)."""


def out_names():
    return [LIB_PREFIX + "_" + c + ".lib" for c in CORNERS] + [
        LEF_OUT, "stack_report.txt", "manifest.txt"]


def sha256_file(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


# Paths inside the repository are shown relative to it, so that the outputs
# do not depend on where the clone lies.
def shown_path(path):
    ap = os.path.abspath(path)
    if ap.startswith(REPO_DIR + os.sep):
        return os.path.relpath(ap, REPO_DIR)
    return ap


# approved list
class ApprovedList:
    def __init__(self):
        self.approved = {}   # name -> frozenset of tags
        self.removed = {}    # name -> reason
        self.files = []      # every file read, outermost first

    def with_tag(self, tag):
        return sorted(n for n, t in self.approved.items() if tag in t)

    def std_cells(self):
        return sorted(n for n, t in self.approved.items()
                      if not t & {"macro", "partition"})

    def is_approved(self, name):
        return name in self.approved


def read_approved(path, _depth=0):
    if _depth > 4:
        raise InputError("approved list: @include nested too deep at %s" % path)
    if not os.path.isfile(path):
        raise InputError("approved list not found: %s" % path)
    result = ApprovedList()
    result.files.append(path)
    own = {}
    seen_entry = False
    with open(path, encoding="utf-8") as f:
        for lineno, raw in enumerate(f, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            where = "%s:%d" % (path, lineno)
            words = line.split()
            if words[0] == "@include":
                if seen_entry or len(words) != 2 or result.files[1:]:
                    raise InputError("%s: '@include PATH' must come once, before any entry" % where)
                inc = os.path.join(os.path.dirname(os.path.abspath(path)), words[1])
                base = read_approved(inc, _depth + 1)
                result.approved.update(base.approved)
                result.removed.update(base.removed)
                result.files.extend(base.files)
                continue
            seen_entry = True
            if words[0].startswith("-"):
                name = words[0][1:]
                if len(words) != 2 or words[1] not in REASONS:
                    raise InputError("%s: a removed cell needs one reason out of %s: %r"
                                     % (where, ", ".join(sorted(REASONS)), line))
                entry = ("removed", words[1])
            else:
                name = words[0]
                tags = frozenset(words[1:])
                bad = sorted(tags - TAGS)
                if bad:
                    raise InputError("%s: unknown tag(s) %s (known: %s)"
                                     % (where, " ".join(bad), ", ".join(sorted(TAGS))))
                entry = ("approved", tags)
            if not NAME_RE.match(name):
                raise InputError("%s: not a cell name: %r" % (where, name))
            if name in own:
                raise InputError("%s: %s is listed twice in this file" % (where, name))
            own[name] = entry
    for name, (kind, val) in own.items():   # own lines override an included list
        result.approved.pop(name, None)
        result.removed.pop(name, None)
        if kind == "approved":
            result.approved[name] = val
        else:
            result.removed[name] = val
    return result


# transistor netlists and series stacks
MOS_RE = re.compile(r"^sg13_(lv|hv)_(nmos|pmos)$")
DIODE_MODELS = {"dantenna", "dpantenna"}


def read_transistor_netlist(path):
    # {cell: {"ports": [...], "mos": [(name, d, g, s, "n" or "p")]}}
    cells = {}
    cur = None
    lines = []
    with open(path, encoding="utf-8", errors="replace") as f:
        for raw in f:
            raw = raw.rstrip("\n")
            if raw.startswith("+") and lines:
                lines[-1] = (lines[-1][0], lines[-1][1] + " " + raw[1:])
            else:
                lines.append((len(lines) + 1, raw))
    for lineno, line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        key = words[0].lower()
        where = "%s:%d" % (path, lineno)
        if key == ".subckt":
            if cur is not None:
                raise InputError("%s: .subckt inside %s" % (where, cur["name"]))
            cur = {"name": words[1], "ports": words[2:], "mos": [], "other": 0}
            if words[1] in cells:
                raise InputError("%s: cell %s defined twice" % (where, words[1]))
            cells[words[1]] = cur
        elif key == ".ends":
            if cur is None:
                raise InputError("%s: .ends without .subckt" % where)
            cur = None
        elif cur is None:
            raise InputError("%s: device line outside a subcircuit: %r" % (where, line))
        elif key[0] in "mx" and len(words) >= 6 and MOS_RE.match(words[5]):
            kind = MOS_RE.match(words[5]).group(2)[0]
            cur["mos"].append((words[0], words[1], words[2], words[3], kind))
        elif key[0] in "dx" and len(words) >= 4 and words[3] in DIODE_MODELS:
            cur["other"] += 1
        else:
            raise InputError("%s: unrecognised device line in %s: %r" % (where, cur["name"], line))
    if cur is not None:
        raise InputError("%s: subcircuit %s not closed" % (path, cur["name"]))
    if not cells:
        raise InputError("%s: no subcircuits found" % path)
    return cells


def longest_stack(cell, kind):
    # A stack runs from the rail through internal nodes to the first node that
    # is not internal. A node is internal when it is no port, drives no gate and
    # joins only diffusions of this kind.
    rail = "VSS" if kind == "n" else "VDD"
    gates = set(m[2] for m in cell["mos"])
    ports = set(cell["ports"])
    diff = {}
    adj = {}
    for name, d, g, s, k in cell["mos"]:
        diff.setdefault(d, set()).add(k)
        diff.setdefault(s, set()).add(k)
        if k != kind or d == s:
            continue
        adj.setdefault(d, []).append((s, name, g))
        adj.setdefault(s, []).append((d, name, g))
    for v in adj.values():
        v.sort()

    def internal(node):
        return node not in ports and node not in gates and diff.get(node) == {kind}

    best = [0, []]

    def walk(node, seen, path):
        for nxt, name, g in adj.get(node, ()):
            if nxt in seen or nxt in ("VDD", "VSS"):
                continue
            chain = path + [(name, g)]
            if not internal(nxt):
                if len(chain) > best[0]:
                    best[0], best[1] = len(chain), chain
            else:
                walk(nxt, seen | {nxt}, chain)

    walk(rail, {rail}, [])
    return best[0], best[1]


def longest_pass_chain(cell):
    # Report only. This also counts through transmission gates, since any node
    # that is no port and drives no gate is followed.
    gates = set(m[2] for m in cell["mos"])
    ports = set(cell["ports"])
    adj = {}
    for name, d, g, s, k in cell["mos"]:
        if d != s:
            adj.setdefault(d, []).append((s, name))
            adj.setdefault(s, []).append((d, name))
    best = [0]

    def walk(node, seen, n):
        for nxt, name in adj.get(node, ()):
            if nxt in seen or nxt in ("VDD", "VSS"):
                continue
            best[0] = max(best[0], n + 1)
            if nxt not in ports and nxt not in gates:
                walk(nxt, seen | {nxt}, n + 1)

    for rail in ("VDD", "VSS"):
        walk(rail, {rail}, 0)
    return best[0]


def derive_stacks(netlists):
    # {cell: (n_depth, n_chain, p_depth, p_chain, pass)} once every netlist agrees
    results = {}
    for label, cells in netlists.items():
        res = {}
        for name, cell in cells.items():
            if cell["mos"] and not {"VDD", "VSS"} <= set(cell["ports"]):
                raise InputError("%s: cell %s has transistors but no VDD/VSS ports" % (label, name))
            nd, nc = longest_stack(cell, "n")
            pd, pc = longest_stack(cell, "p")
            res[name] = (nd, nc, pd, pc, longest_pass_chain(cell))
        results[label] = res
    labels = list(results)
    first = results[labels[0]]
    for label in labels[1:]:
        other = results[label]
        if set(other) != set(first):
            raise CheckError("transistor netlists disagree on the cell set: only in %s: %s; only in %s: %s"
                             % (labels[0], " ".join(sorted(set(first) - set(other))) or "-",
                                label, " ".join(sorted(set(other) - set(first))) or "-"))
        diffs = [n for n in sorted(first)
                 if (first[n][0], first[n][2]) != (other[n][0], other[n][2])]
        if diffs:
            raise CheckError("transistor netlists %s and %s disagree on stack depth of: %s"
                             % (labels[0], label, " ".join(diffs)))
    return first


def chain_text(chain):
    return " ".join("%s(%s)" % (dev, gate) for dev, gate in chain)


def four_series_check(stacks, alist, approved_path):
    derived = sorted(n for n, r in stacks.items() if max(r[0], r[2]) >= SERIES_LIMIT)
    planned = sorted(n for n, r in alist.removed.items() if r == "four_series")

    def describe(n):
        nd, nc, pd, pc, _ = stacks[n]
        if nd >= pd:
            return "%s: NMOS pull-down stack of %d: %s" % (n, nd, chain_text(nc))
        return "%s: PMOS pull-up stack of %d: %s" % (n, pd, chain_text(pc))

    problems = []
    for n in derived:
        if n not in planned:
            problems.append("kit cell with %d+ series devices is not removed as four_series by the list: %s"
                            % (SERIES_LIMIT, describe(n)))
        if alist.is_approved(n):
            problems.append("four-series cell is APPROVED by %s: %s" % (approved_path, describe(n)))
    for n in planned:
        if n not in stacks:
            problems.append("list removes %s as four_series, but the kit's transistor netlists have no such cell" % n)
        elif n not in derived:
            nd, _, pd, _, _ = stacks[n]
            problems.append("list removes %s as four_series, but its longest stack in the kit is %d (NMOS %d, PMOS %d)"
                            % (n, max(nd, pd), nd, pd))
    if problems:
        raise CheckError("four-series derivation check failed (derived from the kit: %s; the list's four_series: %s):\n  "
                         % (" ".join(derived) or "none", " ".join(planned) or "none")
                         + "\n  ".join(problems))
    return derived


# Liberty and LEF
LIB_TOKEN_RE = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}]', re.S)
GROUP_HEAD_RE = re.compile(r'(\w+)\s*\(\s*"?([^()"]*?)"?\s*\)\s*$')


def liberty_groups(text, path):
    # Each cell span runs from the start of its head line to the end of the line
    # that holds its closing brace.
    depth = 0
    boundary = 0           # end of the last token that may precede a group head
    lib = None
    cells = []
    open_cell = None
    for m in LIB_TOKEN_RE.finditer(text):
        tok = m.group(0)
        if tok == "{":
            head_text = text[boundary:m.start()]
            semi = head_text.rfind(";")          # a group head follows the last ';'
            head_start = boundary + semi + 1 if semi >= 0 else boundary
            hm = GROUP_HEAD_RE.search(text, head_start, m.start())
            if depth == 0:
                if not hm or hm.group(1) != "library":
                    raise InputError("%s: first group is not library(...)" % path)
                lib = (hm.group(2), hm.start(2), hm.end(2))
            elif depth == 1 and hm and hm.group(1) == "cell":
                line_start = text.rfind("\n", 0, hm.start()) + 1
                if text[line_start:hm.start()].strip():
                    raise InputError("%s: cell group %s does not start a line" % (path, hm.group(2)))
                open_cell = (hm.group(2), line_start)
            depth += 1
            boundary = m.end()
        elif tok == "}":
            depth -= 1
            if depth < 0:
                raise InputError("%s: unbalanced '}' at offset %d" % (path, m.start()))
            if depth == 1 and open_cell:
                nl = text.find("\n", m.end())
                end = len(text) if nl < 0 else nl + 1
                if text[m.end():end].strip():
                    raise InputError("%s: text after the closing brace of cell %s" % (path, open_cell[0]))
                cells.append((open_cell[0], open_cell[1], end))
                open_cell = None
            boundary = m.end()
        elif tok.startswith("/*"):
            boundary = m.end()
    if depth != 0 or lib is None:
        raise InputError("%s: unbalanced braces or no library group" % path)
    return lib, cells


def restrict_liberty(path, corner, keep, header):
    with open(path, encoding="utf-8") as f:
        text = f.read()
    (libname, ls, le), cells = liberty_groups(text, path)
    names = [c[0] for c in cells]
    if len(set(names)) != len(names):
        raise InputError("%s: a cell is defined twice" % path)
    new_name = LIB_PREFIX + "_" + corner
    parts = [header, text[:ls], new_name]
    pos = le
    for name, start, end in cells:
        if name in keep:
            continue
        parts.append(text[pos:start])
        pos = end
    parts.append(text[pos:])
    out = "".join(parts)
    # check the result
    (_, _, _), out_cells = liberty_groups(out, "restricted " + path)
    got = set(c[0] for c in out_cells)
    if got != set(keep) & set(names):
        raise CheckError("internal: restricted Liberty for %s holds the wrong cells" % corner)
    return out, set(names), libname


def lef_macros(text, path):
    lines = text.splitlines(keepends=True)
    macros = []
    i = 0
    while i < len(lines):
        w = lines[i].split()
        if w and w[0] == "PROPERTYDEFINITIONS":
            while i < len(lines) and lines[i].split() != ["END", "PROPERTYDEFINITIONS"]:
                i += 1
            if i == len(lines):
                raise InputError("%s: PROPERTYDEFINITIONS not closed" % path)
            i += 1
        elif w and w[0] == "MACRO":
            if len(w) != 2:
                raise InputError("%s:%d: malformed MACRO line" % (path, i + 1))
            name = w[1]
            j = i + 1
            while j < len(lines) and lines[j].split() != ["END", name]:
                if lines[j].split()[:1] == ["MACRO"]:
                    raise InputError("%s:%d: MACRO %s not closed" % (path, i + 1, name))
                j += 1
            if j == len(lines):
                raise InputError("%s:%d: MACRO %s not closed" % (path, i + 1, name))
            end = j + 1
            if end < len(lines) and not lines[end].strip():
                end += 1          # the blank line after END name
            macros.append((name, i, end))
            i = end
        else:
            i += 1
    if not any(l.split() == ["END", "LIBRARY"] for l in lines[-3:]):
        raise InputError("%s: no 'END LIBRARY' at the end" % path)
    return macros, lines


def restrict_lef(path, keep, header):
    with open(path, encoding="utf-8") as f:
        text = f.read()
    macros, lines = lef_macros(text, path)
    names = [m[0] for m in macros]
    if len(set(names)) != len(names):
        raise InputError("%s: a MACRO is defined twice" % path)
    drop = set()
    for name, s, e in macros:
        if name not in keep:
            drop.update(range(s, e))
    out = header + "".join(l for k, l in enumerate(lines) if k not in drop)
    got, _ = lef_macros(out, "restricted " + path)
    if set(m[0] for m in got) != set(keep) & set(names):
        raise CheckError("internal: restricted LEF holds the wrong macros")
    return out, set(names)


# kit views and build
def kit_paths(pdk_root):
    std = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
    return {
        "libs": {c: os.path.join(std, "lib", "sg13g2_stdcell_%s.lib" % c) for c in CORNERS},
        "lef": os.path.join(std, "lef", "sg13g2_stdcell.lef"),
        "tech_lef": os.path.join(std, "lef", "sg13g2_tech.lef"),
        "cdl": os.path.join(std, "cdl", "sg13g2_stdcell.cdl"),
        "spice": os.path.join(std, "spice", "sg13g2_stdcell.spice"),
        "gds": os.path.join(std, "gds", "sg13g2_stdcell.gds"),
        "verilog": os.path.join(std, "verilog", "sg13g2_stdcell.v"),
        "sram": os.path.join(pdk_root, "ihp-sg13g2", "libs.ref", "sg13g2_sram"),
    }


def macro_views(sram_dir, name):
    views = {"lef": os.path.join(sram_dir, "lef", name + ".lef"),
             "gds": os.path.join(sram_dir, "gds", name + ".gds"),
             "verilog": os.path.join(sram_dir, "verilog", name + ".v")}
    for c in CORNERS:
        views["lib_" + c] = os.path.join(sram_dir, "lib", "%s_%s.lib" % (name, SRAM_CORNER[c]))
    return views


def build(args):
    alist = read_approved(args.approved)
    approved_shown = shown_path(args.approved)
    kp = kit_paths(args.pdk_root)

    missing = [p for p in list(kp["libs"].values()) +
               [kp[k] for k in ("lef", "tech_lef", "cdl", "spice", "gds", "verilog")]
               if not os.path.isfile(p)]
    macros = alist.with_tag("macro")
    mviews = {m: macro_views(kp["sram"], m) for m in macros}
    for m in macros:
        missing += [p for p in mviews[m].values() if not os.path.isfile(p)]
    if missing:
        raise InputError("kit file(s) missing (PDK_ROOT=%s):\n  %s" % (args.pdk_root, "\n  ".join(missing)))

    # series stacks and the four-series check
    netlists = {kp["cdl"]: read_transistor_netlist(kp["cdl"]),
                kp["spice"]: read_transistor_netlist(kp["spice"])}
    stacks = derive_stacks(netlists)
    derived = four_series_check(stacks, alist, approved_shown)

    # kit cells against the list
    kit_cells = set(stacks)
    std_approved = set(alist.std_cells())
    problems = []
    for n in sorted(std_approved - kit_cells):
        problems.append("approved cell %s is absent from the kit" % n)
    for n in sorted(set(alist.removed) - kit_cells):
        problems.append("removed cell %s is absent from the kit (list out of date?)" % n)
    for n in sorted(kit_cells - std_approved - set(alist.removed)):
        problems.append("kit cell %s is neither approved nor removed by the list" % n)
    for n in sorted(set(alist.approved) - std_approved):
        if n in kit_cells:
            problems.append("%s is tagged macro/partition but is a kit standard cell" % n)
    for n in alist.with_tag("clock_only"):
        if n not in kit_cells:
            problems.append("clock_only cell %s is not a kit standard cell" % n)
    if problems:
        raise CheckError("approved list vs kit:\n  " + "\n  ".join(problems))

    # restricted Liberty and LEF, in memory first
    sha_list = hashlib.sha256(open(args.approved, "rb").read()).hexdigest()
    outputs = {}
    manifest = ["# GENERATED by %s; do not edit." % PROG,
                "kit_root %s" % os.path.join(args.pdk_root, "ihp-sg13g2"),
                "approved_list %s sha256 %s" % (approved_shown, sha_list),
                "tech_lef %s" % kp["tech_lef"]]
    for corner in CORNERS:
        src = kp["libs"][corner]
        header = ("/* GENERATED by %s from %s (sha256 %s) with the approved list %s"
                  " (sha256 %s): %d approved cells kept, not approved removed. Do not edit. */\n"
                  % (PROG, src, sha256_file(src), approved_shown, sha_list, len(std_approved)))
        text, names, libname = restrict_liberty(src, corner, std_approved, header)
        if names != kit_cells:
            raise CheckError("%s holds other cells than the transistor netlists: only in Liberty: %s; missing: %s"
                             % (src, " ".join(sorted(names - kit_cells)) or "-",
                                " ".join(sorted(kit_cells - names)) or "-"))
        out = LIB_PREFIX + "_" + corner + ".lib"
        outputs[out] = text
        manifest.append("liberty %s %s from %s (library %s)" % (corner, out, src, libname))
    lef_header = ("# GENERATED by %s from %s (sha256 %s) with the approved list %s"
                  " (sha256 %s): MACROs of cells not approved removed. Do not edit.\n"
                  % (PROG, kp["lef"], sha256_file(kp["lef"]), approved_shown, sha_list))
    text, names = restrict_lef(kp["lef"], std_approved, lef_header)
    if names != kit_cells:
        raise CheckError("%s holds other cells than the transistor netlists: only in LEF: %s; missing: %s"
                         % (kp["lef"], " ".join(sorted(names - kit_cells)) or "-",
                            " ".join(sorted(kit_cells - names)) or "-"))
    outputs[LEF_OUT] = text
    manifest.append("lef %s from %s" % (LEF_OUT, kp["lef"]))
    for m in macros:
        for view, p in sorted(mviews[m].items()):
            manifest.append("macro %s %s %s" % (m, view, p))
    for p in alist.with_tag("partition"):
        manifest.append("partition %s%s (views come from its own build)"
                        % (p, " top_only" if "top_only" in alist.approved[p] else ""))
    manifest.append("clock_only %s" % " ".join(alist.with_tag("clock_only")))
    manifest.append("removed %s" % " ".join(sorted(alist.removed)))
    manifest.append("four_series_derived %s" % " ".join(derived))
    outputs["manifest.txt"] = "\n".join(manifest) + "\n"

    rep = ["# GENERATED by %s from %s and %s; do not edit." % (PROG, kp["cdl"], kp["spice"]),
           "# Longest chain of series transistors from the rail (NMOS to VSS, PMOS to VDD)",
           "# through internal nodes; 'pass' also follows nodes that drive no gate (for information).",
           "# cell  nmos  pmos  pass  status  longest-chain",
           ]
    for n in sorted(stacks):
        nd, nc, pd, pc, pas = stacks[n]
        status = ("approved" if alist.is_approved(n) else "removed:" + alist.removed[n])
        chain = nc if nd >= pd else pc
        rep.append("%-22s %d %d %d  %-22s %s" % (n, nd, pd, pas, status, chain_text(chain)))
    rep.append("four_series (>= %d): %s" % (SERIES_LIMIT, " ".join(derived)))
    wider = sorted(n for n, r in stacks.items() if r[4] >= SERIES_LIMIT)
    if wider != derived:
        rep.append("note: through pass devices, also >= %d: %s"
                   % (SERIES_LIMIT, " ".join(sorted(set(wider) - set(derived)))))
    outputs["stack_report.txt"] = "\n".join(rep) + "\n"
    return outputs, derived, stacks


def main(argv=None):
    ap = argparse.ArgumentParser(
        description="Writes the restricted Liberty of each corner, the cell LEF, a stack report and a "
                    "manifest into OUTDIR. It first derives the four-series cells from the kit's CDL and "
                    "SPICE netlists and fails unless they are exactly the list's four_series removals, and "
                    "a failed run deletes the outputs of an earlier one. The technology LEF is read from the "
                    "kit as it is. Exit status 0 built, 1 check failed, 2 usage or input error.")
    ap.add_argument("outdir", help="output folder (the flow uses build/lib)")
    ap.add_argument("--approved", default=DEFAULT_APPROVED,
                    help="approved list to read (default: %(default)s)")
    ap.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT") or "/opt/pdk",
                    help="kit root holding ihp-sg13g2 (default: $PDK_ROOT or /opt/pdk)")
    ap.add_argument("--check-only", action="store_true",
                    help="run every check, write nothing")
    args = ap.parse_args(argv)

    def clear_stale():
        if args.check_only or not os.path.isdir(args.outdir):
            return
        for n in out_names():
            p = os.path.join(args.outdir, n)
            if os.path.exists(p):
                os.remove(p)

    try:
        outputs, derived, stacks = build(args)
    except InputError as e:
        clear_stale()
        print("restricted_lib: ERROR: %s" % e, file=sys.stderr)
        return 2
    except CheckError as e:
        clear_stale()
        print("restricted_lib: FAILED: %s" % e, file=sys.stderr)
        return 1
    except OSError as e:
        clear_stale()
        print("restricted_lib: ERROR: %s" % e, file=sys.stderr)
        return 2

    summary = ", ".join("%s (%s %d)" % (n, "NMOS" if stacks[n][0] >= stacks[n][2] else "PMOS",
                                        max(stacks[n][0], stacks[n][2])) for n in derived)
    if args.check_only:
        print("restricted_lib: checks passed; four-series cells: %s" % summary)
        return 0
    os.makedirs(args.outdir, exist_ok=True)
    for name in sorted(outputs):
        final = os.path.join(args.outdir, name)
        tmp = final + ".tmp"
        with open(tmp, "w", encoding="utf-8", newline="\n") as f:
            f.write(outputs[name])
        os.replace(tmp, final)
    print("restricted_lib: four-series cells derived from the kit match the list: %s" % summary)
    print("restricted_lib: wrote %s into %s" % (", ".join(sorted(outputs)), args.outdir))
    return 0


if __name__ == "__main__":
    sys.exit(main())
