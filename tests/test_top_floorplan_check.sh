#!/usr/bin/env bash
# The top's floorplan check (scripts/check_top_floorplan.tcl) on the top's floorplan database and on bad copies of it
set -uo pipefail
cd "$(dirname "$0")/.."
good=${TOP_FLOORPLAN_DB:-build/bpc_top/floorplan.odb}
faults=tests/cases/top_floorplan/faults.tcl
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

if ! command -v openroad >/dev/null; then
  echo "FAIL: openroad is missing, so the top's floorplan check was not tested"
  exit 1
fi
if [ ! -r "$good" ]; then
  echo "FAIL: $good is missing, so the top's floorplan check was not tested"
  exit 1
fi
cp "$good" "$work/good.odb"

check() {
  local name=$1; shift
  env LEVEL=bpc_top FLOORPLAN_DB="$work/good.odb" REPORT="$work/$name.rpt" "$@" \
    openroad -no_splash -no_init -exit scripts/check_top_floorplan.tcl >"$work/$name.log" 2>&1
}

# $1 case, $2 the report line that must fail, then the check's environment
expect_fail() {
  local name=$1 line=$2; shift 2
  check "$name" "$@"
  local code=$?
  if [ $code != 0 ] && grep -q "^$line *FAIL" "$work/$name.rpt" 2>/dev/null; then
    echo "ok: $name (fails on '$line')"
  else
    echo "FAIL: $name should fail on '$line', exit $code"; tail -n 40 "$work/$name.log"; status=1
  fi
}

# $1 fault, $2 the report line that must fail
expect_fault() {
  local fault=$1 line=$2
  if FAULT=$fault SOURCE_DB="$work/good.odb" OUTPUT_DB="$work/$fault.odb" \
      openroad -no_splash -no_init -exit $faults >"$work/$fault.make.log" 2>&1; then
    expect_fail "$fault" "$line" FLOORPLAN_DB="$work/$fault.odb"
    rm -f "$work/$fault.odb"
  else
    echo "FAIL: could not make the $fault copy"; tail -n 20 "$work/$fault.make.log"; status=1
  fi
}

check good
code=$?
if [ $code = 0 ] && grep -q " 0 failed$" "$work/good.rpt"; then
  echo "ok: good ($(tail -n 1 "$work/good.rpt"))"
else
  echo "FAIL: good should pass, exit $code"; tail -n 40 "$work/good.log"; status=1
fi

expect_fault wide_channel "channel u_quad2 to u_quad3"
expect_fault swapped_hub_pins "beams west to east, bytes side by side"
expect_fault pin_on_top_metal2 "nothing of the top on TopMetal2"
expect_fault shifted_straps "top straps over the partitions' straps"
expect_fault missing_partition "partition u_quad2"
expect_fault missing_pin "hub pins on the south edge"
expect_fault tall_outline "outline about 2:1"
expect_fault long_chain "chain length on clk"

sed 's/^set signal_layers .*/set signal_layers Metal2-TopMetal1/' flow/bpc_top/setup.tcl > "$work/setup.tcl"
expect_fail signal_layers "signal layers in the flow settings" SETUP="$work/setup.tcl"

awk '$0 == "north clk" {held = $0; next} {print} $0 == "north rst_n" {print held}' flow/bpc_top/pin_order.cfg \
  > "$work/pin_order.cfg"
expect_fail pin_order "north pins as in the pin order file" PIN_ORDER="$work/pin_order.cfg"

check missing_database FLOORPLAN_DB="$work/none.odb"
code=$?
if [ $code != 0 ] && grep -q "none.odb is missing" "$work/missing_database.log"; then
  echo "ok: missing_database (fails)"
else
  echo "FAIL: missing_database should fail, exit $code"; tail -n 20 "$work/missing_database.log"; status=1
fi

exit $status
