#!/usr/bin/env bash
# The antenna check on a level's GDS (scripts/antenna_gds.sh) on three small
# layouts: a gate under a large Metal3 plate fails without a diode and
# passes with one that Metal1 joins, and fails with one that only Metal4
# joins, which the kit's own deck lets pass. A missing GDS fails too, and
# relative paths from another folder work.
set -uo pipefail
cd "$(dirname "$0")/.."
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

for variant in bare low high; do
  klayout -b -r tests/faults/antenna/make_gds.py -rd variant=$variant -rd output="$work/$variant.gds" \
    > "$work/make_$variant.log" 2>&1 || { echo "FAIL: no test layout $variant"; cat "$work/make_$variant.log"; exit 1; }
done
expect fail no_diode bash scripts/antenna_gds.sh -j 1 -o "$work/bare" "$work/bare.gds" antenna_test
expect pass low_diode bash scripts/antenna_gds.sh -j 1 -o "$work/low" "$work/low.gds" antenna_test
expect fail high_diode bash scripts/antenna_gds.sh -j 1 -o "$work/high" "$work/high.gds" antenna_test
expect fail missing_gds bash scripts/antenna_gds.sh -j 1 -o "$work/missing" "$work/missing.gds" antenna_test

# relative paths from another folder, as make signoff gives them
mkdir -p "$work/layouts"
cp "$work/low.gds" "$work/layouts/low.gds"
expect pass relative_paths bash -c "cd '$work' && bash '$PWD/scripts/antenna_gds.sh' -j 1 -o reports/low layouts/low.gds antenna_test"
grep -q "Ant.b_Metal3 ratio 514" "$work/no_diode.log" || { echo "FAIL: no_diode did not report its Metal3 ratio"; status=1; }
exit $status
