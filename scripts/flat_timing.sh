#!/usr/bin/env bash
# Flat timing of bpc_top and its partitions from two signoff runs' layouts and parasitics
set -uo pipefail

usage() {
  echo "usage: $0 [--sdc FILE] [--out DIR] [--corner NAME]... [--ideal-clocks] [--signoff-liberty] TOP_RUN PARTITION_RUN" >&2
  echo "  TOP_RUN and PARTITION_RUN are signoff output folders, each with layout/final.v" >&2
  echo "  and parasitics/CORNER.spef; --signoff-liberty reads the Liberty files of the" >&2
  echo "  partition run's sign-off instead of the kit's" >&2
  exit 2
}

sdc=constraints/bpc_top.func.sdc
out=build/layout_checks/flat_timing
corners=()
clocks=propagated
liberty_run=
runs=()
while [ $# -gt 0 ]; do
  case $1 in
    --sdc) sdc=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --corner) corners+=("$2"); shift 2 ;;
    --ideal-clocks) clocks=ideal; shift ;;
    --signoff-liberty) liberty_run=yes; shift ;;
    -h|--help) usage ;;
    -*) echo "unknown option $1" >&2; usage ;;
    *) runs+=("$1"); shift ;;
  esac
done
[ ${#runs[@]} = 2 ] || usage
[ ${#corners[@]} -gt 0 ] || corners=(slow_1p08V_125C fast_1p32V_m40C)

absolute() {
  realpath -ms -- "$1"
}
top_run=$(absolute "${runs[0]}")
partition_run=$(absolute "${runs[1]}")
sdc=$(absolute "$sdc")
out=$(absolute "$out")
cd "$(dirname "$0")/.."
mkdir -p "$out"

# A flat layout's SPEF from signoff has the divider '|', because its names
# hold slashes. sta reads a Verilog netlist into a hierarchy, where such a
# slash is escaped, so the copy escapes every slash and takes '/' back as the
# divider.
spef_for_sta() {
  local source=$1 copy=$2
  if [ ! -r "$source" ]; then
    echo "FAIL: $source is missing"
    return 1
  fi
  if grep -q -m1 '^\*DIVIDER |$' "$source"; then
    sed -e '/^\*DIVIDER /{s/|$/\//;b' -e '}' -e 's#\([^\\]\)/#\1\\/#g' "$source" > "$copy"
  else
    cp "$source" "$copy"
  fi
}

status=0
for corner in "${corners[@]}"; do
  report=$out/$corner.rpt
  rm -f "$report" "$out/${corner}_paths.rpt" "$out/${corner}_worst.rpt"
  if ! spef_for_sta "$top_run/parasitics/$corner.spef" "$out/top_$corner.spef" ||
     ! spef_for_sta "$partition_run/parasitics/$corner.spef" "$out/partition_$corner.spef"; then
    echo "flat timing $corner: FAIL (missing parasitics)" | tee "$report"
    status=1
    continue
  fi
  FLAT_LIBERTY_RUN=${liberty_run:+$partition_run} FLAT_CORNER=$corner FLAT_SDC=$sdc FLAT_CLOCKS=$clocks FLAT_REPORT=$report \
  FLAT_TOP_NETLIST=$top_run/layout/final.v FLAT_PARTITION_NETLIST=$partition_run/layout/final.v \
  FLAT_TOP_SPEF=$out/top_$corner.spef FLAT_PARTITION_SPEF=$out/partition_$corner.spef \
    timeout 1800 sta -no_splash -exit scripts/flat_timing.tcl > "$out/$corner.log" 2>&1
  code=$?
  rm -f "$out/top_$corner.spef" "$out/partition_$corner.spef"
  if [ $code = 0 ] && grep -q "^PASS: " "$report" 2>/dev/null && [ -s "$out/${corner}_worst.rpt" ]; then
    echo "flat timing $corner: PASS"
  else
    echo "flat timing $corner: FAIL (exit $code, see $out/$corner.log)"
    status=1
  fi
  [ -r "$report" ] && grep -E "^(FAIL|$corner )" "$report"
done
exit $status
