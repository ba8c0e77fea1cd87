#!/usr/bin/env bash
# scripts/check_views.py on a small good hand-off set and on broken copies of it
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/views
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# expect pass|fail NAME PATTERN OPTION...
# A failure counts only when the output names the expected problem.
expect() {
  local want=$1 name=$2 pattern=$3; shift 3
  python3 scripts/check_views.py "$@" > "$work/$name.log" 2>&1
  local code=$?
  if [ "$want" = pass ] && [ $code = 0 ]; then
    echo "ok: $name (pass)"
  elif [ "$want" = fail ] && [ $code != 0 ] && grep -Eq -- "$pattern" "$work/$name.log"; then
    echo "ok: $name (fail: $(grep -E -m1 -- "$pattern" "$work/$name.log" | cut -c1-100))"
  else
    echo "FAIL: $name should $want, exit $code"; cat "$work/$name.log"; status=1
  fi
}

# the good set, with every view swapped in turn for a broken one
views() {
  local pins=$cases/tiny_block.pins lef=$cases/tiny_block.lef netlist=$cases/tiny_block.v
  local liberty=$cases/tiny_block_slow.lib order=$cases/pin_order.cfg power=$cases/tiny_block_pg.v
  while [ $# -gt 0 ]; do
    case $1 in
      pins=*) pins=${1#*=} ;;
      lef=*) lef=${1#*=} ;;
      netlist=*) netlist=${1#*=} ;;
      liberty=*) liberty=${1#*=} ;;
      order=*) order=${1#*=} ;;
      power=*) power=${1#*=} ;;
    esac
    shift
  done
  echo --top tiny_block --pins "$pins" --lef "$lef" --netlist "$netlist" \
    --power-netlist "$power" --liberty "$liberty" --pin-order "$order"
}

expect pass good "" $(views) -o "$work/good.rpt"
expect fail missing_pin '^FAIL  LEF pins against the pin order: missing from the LEF: data_in\[2\]' \
  $(views lef=$cases/missing_pin.lef)
expect fail swapped_pins '^FAIL  LEF pins against the pin order: .*data_in\[1\] at \(0.400, 10.100\), listed at \(0.400, 15.100\)' \
  $(views pins=$cases/swapped.pins)
expect fail swapped_order '^FAIL  pins file against .*: east edge: position 1 holds data_out\[1\], planned valid' \
  $(views order=$cases/swapped_order.cfg)
expect fail unordered_pins '^FAIL  pins file .*: data_in\[1\] follows data_in\[2\] but lies before it on the west edge' \
  $(views pins=$cases/unordered.pins)
expect fail lef_direction '^FAIL  LEF directions against the netlist: valid is input in the LEF, output in the netlist' \
  $(views lef=$cases/wrong_direction.lef)
expect fail no_ground '^FAIL  power netlist ports .*: supply pins of the LEF missing from the power netlist: VSS' \
  $(views power=$cases/no_ground.v)
expect fail wrong_direction '^FAIL  Liberty wrong_direction.lib against the netlist: valid is input in the Liberty, output in the netlist' \
  $(views liberty=$cases/wrong_direction.lib)
expect fail narrow_bus '^FAIL  Liberty narrow_bus.lib against the netlist: data_in is input \[2:0\] in the Liberty, input \[3:0\]' \
  $(views liberty=$cases/narrow_bus.lib)
expect fail extra_port '^FAIL  netlist ports against the pin order: not in the pin order: scan_en' \
  $(views netlist=$cases/extra_port.v)
expect fail truncated_liberty '^FAIL  read Liberty truncated.lib: .*unbalanced braces' \
  $(views liberty=$cases/truncated.lib)
expect fail missing_file '^FAIL  read LEF: cannot read .*absent.lef' \
  $(views lef=$cases/absent.lef)
expect fail no_liberty '^FAIL  Liberty views: none given' \
  --top tiny_block --pins $cases/tiny_block.pins --lef $cases/tiny_block.lef --netlist $cases/tiny_block.v
exit $status
