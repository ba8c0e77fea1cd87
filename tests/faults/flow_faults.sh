#!/usr/bin/env bash
# Each deliberate flow fault must stop the stage that guards against it
set -uo pipefail
cd "$(dirname "$0")/../.."

root=$PWD
scratch=$root/build/flow_scratch/faults
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
synth=build/bpc_quad/synth.v
if [ ! -f "$synth" ]; then
  echo "flow faults: $synth is missing; run 'make quad-synth' first"
  exit 1
fi

passed=0
failed=0

# A copy of the flow with one patch applied, sharing the library and netlist.
prepare() {
  local name=$1
  local dir=$scratch/$name
  rm -rf "$dir"
  mkdir -p "$dir/build/bpc_quad/reports" "$dir/scripts" "$dir/tests/faults"
  cp -rL flow constraints "$dir/"
  cp scripts/check_floorplan.tcl "$dir/scripts/"
  ln -s "$root/rtl" "$dir/rtl"
  ln -s "$root/build/lib" "$dir/build/lib"
  cp "$synth" "$dir/build/bpc_quad/synth.v"
  if ! patch -s -p1 --batch -d "$dir" < "tests/faults/$name.patch"; then
    echo "$name: the patch no longer applies"
    return 1
  fi
}

# The command must fail and its log must name the expected message.
expect_failure() {
  local name=$1 expected=$2
  shift 2
  local log=$scratch/$name/fault.log
  if (cd "$scratch/$name" && LEVEL=bpc_quad "$@") > "$log" 2>&1; then
    echo "$name: missed, the run passed (see $log)"
    failed=$((failed + 1))
  elif grep -q -- "$expected" "$log"; then
    echo "$name: caught: $(grep -m1 -- "$expected" "$log")"
    passed=$((passed + 1))
  else
    echo "$name: missed, the run failed without '$expected' (see $log)"
    failed=$((failed + 1))
  fi
}

openroad_run() {
  openroad -no_splash -no_init -exit "$@"
}

for fault in flow_sdc_unmatched:FLW-0101 flow_sdc_unconstrained:FLW-0102 \
             flow_macro_off_grid:FLW-0105 flow_sram_supply_open:PSM-0069 \
             flow_sram_supply_unconnected:FLW-0107; do
  name=${fault%%:*}
  if prepare "$name"; then
    expect_failure "$name" "${fault#*:}" openroad_run flow/lib/floorplan.tcl
  else
    failed=$((failed + 1))
  fi
done

# The floorplan check reads the mirrored variant's floorplan in place of a placement.
name=check_floorplan_orientation
if prepare "$name" && (cd "$scratch/$name" && LEVEL=bpc_quad openroad_run flow/lib/floorplan.tcl) \
     > "$scratch/$name/floorplan.log" 2>&1; then
  expect_failure "$name" "orientation of row_buffer_1 *FAIL" env \
    FLOORPLAN_DB=build/bpc_quad/floorplan.odb PLACE_DB=build/bpc_quad/floorplan.odb \
    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl
else
  echo "$name: the variant's floorplan did not build (see $scratch/$name/floorplan.log)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
