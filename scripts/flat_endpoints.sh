#!/usr/bin/env bash
# Full paths into named registers of the flat layout, from two signoff runs
set -uo pipefail

if [ $# -lt 5 ]; then
  echo "usage: $0 CORNER OUT TOP_RUN PARTITION_RUN REGISTER..." >&2
  echo "  CORE_PERIOD sets the period as for scripts/flat_timing.sh" >&2
  exit 2
fi
corner=$1
out=$(realpath -ms -- "$2")
top_run=$(realpath -ms -- "$3")
partition_run=$(realpath -ms -- "$4")
shift 4
cd "$(dirname "$0")/.."
mkdir -p "$out"

# same name escapes as scripts/flat_timing.sh
for side in top partition; do
  run=$top_run
  [ $side = partition ] && run=$partition_run
  source=$run/parasitics/$corner.spef
  if [ ! -r "$source" ]; then
    echo "FAIL: $source is missing"
    exit 1
  fi
  sed -e '/^\*DIVIDER /{s/|$/\//;b' -e '}' -e 's#\([^\\]\)/#\1\\/#g' "$source" > "$out/${side}_$corner.spef"
done

FLAT_CORNER=$corner FLAT_SDC=$PWD/constraints/bpc_top.func.sdc FLAT_CLOCKS=propagated \
FLAT_REPORT=$out/$corner.rpt FLAT_TOP_NETLIST=$top_run/layout/final.v \
FLAT_PARTITION_NETLIST=$partition_run/layout/final.v \
FLAT_TOP_SPEF=$out/top_$corner.spef FLAT_PARTITION_SPEF=$out/partition_$corner.spef \
FLAT_ENDPOINTS="$*" FLAT_ENDPOINT_REPORT=$out/${corner}_endpoints.rpt \
  timeout 1800 sta -no_splash -exit scripts/flat_endpoints.tcl > "$out/$corner.log" 2>&1
code=$?
rm -f "$out/top_$corner.spef" "$out/partition_$corner.spef"
if [ $code != 0 ] || ! grep -q "^PASS: " "$out/$corner.rpt" 2>/dev/null ||
   [ ! -s "$out/${corner}_endpoints.rpt" ] || grep -q "^FAIL" "$out/${corner}_endpoints.rpt"; then
  echo "flat endpoints $corner: FAIL (exit $code, see $out/$corner.log)"
  exit 1
fi
echo "flat endpoints $corner: $out/${corner}_endpoints.rpt"
