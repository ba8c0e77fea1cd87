#!/usr/bin/env python3
"""Summary of the strict antenna deck's report: each gate over a limit, with its worst ratio."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
            + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
            + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"])

# the cumulative ratio that each rule judges
RATIO_NAMES = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
               "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
               "TopVia2": "sum_v1_tv2"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lyrdb")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.lyrdb).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna: cannot read {args.lyrdb}: {error}", file=sys.stderr)
        return 1
    categories = {element.findtext("name") for element in root.iter("category") if element.find("name") is not None}
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        print(f"antenna: the report has no rule {', '.join(missing)}", file=sys.stderr)
        return 1

    # one line per gate and rule, keyed by the gate's polygon
    gates = {}
    unread = 0
    items = root.find("items")
    for item in (items if items is not None else []):
        rule = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
        layer = rule.split("_", 1)[1] if "_" in rule else None
        ratio = values.get(RATIO_NAMES.get(layer, ""), None)
        if polygon is None:
            unread += 1
            polygon = "?"
        gate = (cell, polygon)
        entry = gates.setdefault(gate, {"rules": [], "first": None})
        entry["rules"].append(rule)
        if entry["first"] is None:
            entry["first"] = (rule, ratio)

    lines = [f"gates over an antenna limit {len(gates)}, report items {sum(len(e['rules']) for e in gates.values())}"]
    for (cell, polygon), entry in sorted(gates.items()):
        rule, ratio = entry["first"]
        numbers = [float(n) for n in re.findall(r"-?[0-9.]+", polygon)]
        where = f"({min(numbers[0::2]):.2f}, {min(numbers[1::2]):.2f})" if numbers else polygon
        figure = f"{ratio:.1f}" if ratio is not None else "-"
        lines.append(f"  {cell} gate at {where}: {rule} ratio {figure}, then {len(entry['rules']) - 1} more rules")
    if unread:
        lines.append(f"items without a gate polygon {unread}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if gates or unread else 0


if __name__ == "__main__":
    sys.exit(main())
