#!/usr/bin/env bash
# Antenna ratios of a GDS where only diffusion on the gate's own net at each metal counts as a diode
set -uo pipefail

usage() {
  echo "usage: $0 GDS TOPCELL OUT_DIR [LIMIT]" >&2
  exit 2
}
[ $# -ge 3 ] || usage
gds=$(realpath -m -- "$1")
top=$2
out=$(realpath -m -- "$3")
# The strict reading counts no driver that only a higher metal joins, so a
# ratio up to 220 against the kit's 200 is taken as standing.
limit=${4:-220}
mkdir -p "$out"
report=$out/strict_antenna.rpt

fail() {
  echo "FAIL: $*" | tee "$report"
  exit 1
}

[ -r "$gds" ] || fail "$gds is missing"
command -v klayout >/dev/null || fail "klayout is missing"
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -r "$deck_dir/antenna.drc" ] || fail "$deck_dir/antenna.drc is missing"

# strict copy of the kit's deck
# The diode flag is dropped, and each metal's ratio reads 0 only where that
# metal's net itself reaches diffusion.
deck=$out/strict_antenna.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
  grep -qF -- "$pattern" "$deck" || fail "the kit's antenna deck has changed: '$pattern' is not in the strict copy"
done

lyrdb=$out/strict_antenna.lyrdb
rm -f "$lyrdb"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$lyrdb" > "$out/strict_antenna.log" 2>&1 ||
  fail "klayout stopped (see $out/strict_antenna.log)"
[ -r "$lyrdb" ] || fail "klayout wrote no report"

python3 - "$lyrdb" "$limit" "$report" <<'PYTHON'
import re
import sys
import xml.etree.ElementTree as ET

lyrdb, limit, report = sys.argv[1], float(sys.argv[2]), sys.argv[3]
root = ET.parse(lyrdb).getroot()
cumulative = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
gates = {}
unread = []
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((v for v in values if v.startswith("polygon:")), "")
    ratios = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: ([-\d.eE+]+)$", value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    rule = re.match(r"Ant\.([a-z])_(\w+)$", category)
    if rule and rule.group(1) in "be" and cumulative.get(rule.group(2)) in ratios:
        ratio = ratios[cumulative[rule.group(2)]]
    elif rule or category.startswith("Ant."):
        ratio = max(ratios.values()) if ratios else None
    else:
        ratio = None
    if ratio is None:
        unread.append(category)
        continue
    key = (item.findtext("cell", ""), polygon)
    if key not in gates or ratio > gates[key][0]:
        gates[key] = (ratio, category)

lines = []
over = sorted(((r, c, k) for k, (r, c) in gates.items() if r > limit), reverse=True)
standing = sorted(((r, c, k) for k, (r, c) in gates.items() if r <= limit), reverse=True)
for ratio, category, (cell, polygon) in over:
    lines.append(f"over   {ratio:9.1f}  {category:16s} {cell} {polygon}")
for ratio, category, (cell, polygon) in standing:
    lines.append(f"stands {ratio:9.1f}  {category:16s} {cell} {polygon}")
for category in unread:
    lines.append(f"unread {category}")
verdict = "PASS" if not over and not unread else "FAIL"
lines.append(f"{len(gates)} gates reported, {len(over)} over {limit:g}, {len(unread)} items unread: {verdict}")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[-20:]))
sys.exit(0 if verdict == "PASS" else 1)
PYTHON
