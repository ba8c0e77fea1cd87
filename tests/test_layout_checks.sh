#!/usr/bin/env bash
# The hold-buffer share (scripts/hold_share.tcl) on two small netlists, one
# under the limit and one over it, and on a missing netlist. The top's layout check (scripts/check_top_layout.py) and the feed-point
# generator (scripts/power_sources.py) on a small hand-written layout: the
# good one passes, and a wide channel, a feed point off its strap, a layout
# without straps and a missing partition each fail. Flat timing
# (scripts/flat_timing.sh) fails on runs without netlists or parasitics.
set -uo pipefail
cd "$(dirname "$0")/.."
fixture=tests/faults/top_layout
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

expect() {
  local want=$1 name=$2; shift 2
  "$@" >"$work/$name.log" 2>&1
  local code=$?
  if { [ "$want" = pass ] && [ $code = 0 ]; } || { [ "$want" = fail ] && [ $code != 0 ]; }; then
    echo "ok: $name ($want)"
  else
    echo "FAIL: $name should $want, exit $code"; cat "$work/$name.log"; status=1
  fi
}

expect pass sources python3 scripts/power_sources.py $fixture/top.def "$work/power.toml"
expect pass good python3 scripts/check_top_layout.py $fixture/top.def $fixture/bpc_quad.lef "$work/power.toml" -o "$work/good.rpt"
sed 's/- u_quad2 bpc_quad + FIXED ( 1020000/- u_quad2 bpc_quad + FIXED ( 1035000/' $fixture/top.def > "$work/wide.def"
expect fail wide_channel python3 scripts/check_top_layout.py "$work/wide.def" $fixture/bpc_quad.lef "$work/power.toml" -o "$work/wide.rpt"
sed '0,/"TopMetal1", 100.000/s//"TopMetal1", 101.000/' "$work/power.toml" > "$work/moved.toml"
expect fail point_off_strap python3 scripts/check_top_layout.py $fixture/top.def $fixture/bpc_quad.lef "$work/moved.toml" -o "$work/moved.rpt"
grep -v "TopMetal1" $fixture/top.def > "$work/bare.def"
expect fail no_straps python3 scripts/power_sources.py "$work/bare.def" "$work/bare.toml"
grep -v "u_quad3" $fixture/top.def > "$work/three.def"
expect fail missing_partition python3 scripts/check_top_layout.py "$work/three.def" $fixture/bpc_quad.lef "$work/power.toml" -o "$work/three.rpt"
mkdir -p "$work/empty_top" "$work/empty_partition"
expect fail flat_timing_empty bash scripts/flat_timing.sh --out "$work/flat" --corner slow_1p08V_125C \
  "$work/empty_top" "$work/empty_partition"
hold_share() {
  LEVEL=bpc_quad NETLIST=$1 REPORT="$work/hold.rpt" openroad -no_splash -no_init -exit scripts/hold_share.tcl
}
if command -v openroad >/dev/null; then
  expect pass hold_share_low hold_share tests/faults/hold_share_low.v
  expect fail hold_share_high hold_share tests/faults/hold_share_high.v
  expect fail hold_share_missing hold_share "$work/none.v"
else
  echo "FAIL: openroad is missing, so the hold-buffer share was not tested"; status=1
fi
exit $status
