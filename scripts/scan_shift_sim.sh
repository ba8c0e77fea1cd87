#!/usr/bin/env bash
# Shift simulation of the stitched scan chains in Icarus Verilog
# Usage: scripts/scan_shift_sim.sh [-o DIR] [-n NETLIST] [-q QUAD_NETLIST] [-r CHAINS] [-Q QUAD_CHAINS] bpc_quad|bpc_top
set -u
cd "$(dirname "$0")/.."

out=build/scan_scratch/sim
netlist=""
quad_netlist=""
report=""
quad_report=build/bpc_quad/reports/scan_chains.rpt
while getopts "o:n:q:r:Q:" option; do
  case $option in
    o) out=$OPTARG ;;
    n) netlist=$OPTARG ;;
    q) quad_netlist=$OPTARG ;;
    r) report=$OPTARG ;;
    Q) quad_report=$OPTARG ;;
    *) echo "0 passed, 1 failed"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))

fail() {
  echo "scan_shift: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# inputs
[ $# -eq 1 ] || fail "give one level, bpc_quad or bpc_top"
level=$1
case $level in
  bpc_quad) defines="" ;;
  bpc_top) defines="-DTOP" ;;
  *) fail "unknown level $level" ;;
esac
out=$out/$level
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$pdk/sg13g2_stdcell/verilog
sram=$pdk/sg13g2_sram/verilog
for file in tests/scan_shift_tb.sv "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -s "$file" ] || fail "missing file $file"
done
command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "Icarus Verilog not found"
mkdir -p "$out" || fail "cannot create $out"

# netlists
# A netlist that is not given is written from the level's scan.odb, without
# supply pins. The top links the partition's stitched netlist.
write_netlist() {
  local odb=$1 verilog=$2
  [ -s "$odb" ] || fail "missing $odb (make quad-scan / top-scan)"
  printf 'set_thread_count 4\nread_db %s\nwrite_verilog %s\n' "$odb" "$verilog" > "$out/write_netlist.tcl"
  openroad -no_splash -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 && [ -s "$verilog" ] ||
    fail "write_verilog from $odb failed, see $out/write_netlist.log"
}
if [ -z "$netlist" ]; then
  netlist=$out/$level.v
  write_netlist "build/$level/scan.odb" "$netlist"
fi
netlists=("$netlist")
if [ "$level" = bpc_top ]; then
  if [ -z "$quad_netlist" ]; then
    quad_netlist=$out/bpc_quad.v
    write_netlist build/bpc_quad/scan.odb "$quad_netlist"
  fi
  netlists+=("$quad_netlist")
fi
for file in "${netlists[@]}"; do
  [ -s "$file" ] || fail "missing netlist $file"
done

# expected chains
# Lengths come from the chain reports. Scan ports 0 to 19 of the top pass to
# the partitions, five each, so their chains are the partition's.
chain_rows() {
  awk '$1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ {print $1, $2, $3}' "$1"
}
[ -n "$report" ] || report=build/$level/reports/scan_chains.rpt
[ -s "$report" ] || fail "missing $report"
{
  if [ "$level" = bpc_top ]; then
    [ -s "$quad_report" ] || fail "missing $quad_report"
    for quad in 0 1 2 3; do
      chain_rows "$quad_report" | awk -v quad="$quad" '{print quad * 5 + $1, $2, $3}'
    done
  fi
  chain_rows "$report"
} | sort -n > "$out/chains.txt"
ports=$(wc -l < "$out/chains.txt")
[ "$ports" -gt 0 ] || fail "no chains in $report"
awk 'NR - 1 != $1 {bad = 1} END {exit bad}' "$out/chains.txt" || fail "scan ports in $out/chains.txt are not 0 to $((ports - 1))"
{
  echo "localparam int scan_ports = $ports;"
  echo "function automatic int chain_length(int port);"
  echo "  case (port)"
  awk '{printf "    %d: return %d;\n", $1, $3}' "$out/chains.txt"
  echo "    default: return 0;"
  echo "  endcase"
  echo "endfunction"
  echo "function automatic string chain_clock(int port);"
  echo "  case (port)"
  awk '{printf "    %d: return \"%s\";\n", $1, $2}' "$out/chains.txt"
  echo "    default: return \"none\";"
  echo "  endcase"
  echo "endfunction"
} > "$out/scan_chains.svh"

# Icarus lets a flop behind a clock gate or buffer take the new Q of a flop on
# the root clock, because every path has zero delay, so a chain that crosses
# between them would skip a bit. The flip-flop primitives get 0.1 ns from
# clock to Q in a copy of the cell models, as in the four-state simulation.
sed -E 's/^(\s*)(ihp_dff\w*) \(int_fwire_IQ,/\1\2 #(0.1) (int_fwire_IQ,/' \
  "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_q_delay.v"
delayed=$(grep -cE '^\s*ihp_dff\w* #\(0\.1\) \(' "$out/sg13g2_stdcell_q_delay.v")
undelayed=$(grep -cE '^\s*ihp_dff\w* \(' "$out/sg13g2_stdcell_q_delay.v")
[ "$delayed" -gt 0 ] && [ "$undelayed" -eq 0 ] ||
  fail "clock-to-Q patch of the cell models failed ($delayed flops delayed, $undelayed not)"

# compile
iverilog -g2012 -DFUNCTIONAL $defines -s scan_shift_tb -I "$out" -o "$out/scan_shift.vvp" \
  tests/scan_shift_tb.sv "${netlists[@]}" \
  -l "$out/sg13g2_stdcell_q_delay.v" -l "$cells/sg13g2_udp.v" \
  -y "$sram" "$sram"/*_core_behavioral_bm_bist*.v \
  2>&1 | grep -v 'sorry: ifnone with an edge-sensitive path' > "$out/compile.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { tail -n 20 "$out/compile.log"; fail "compile error, see $out/compile.log"; }

# run
start=$(date +%s)
timeout "${SCAN_SHIFT_TIMEOUT:-1200}" vvp -n "$out/scan_shift.vvp" > "$out/sim.log" 2>&1
status=$?
echo "scan_shift: $level, ${netlists[*]} in $(( $(date +%s) - start )) s, log $out/sim.log"
[ "$status" -eq 124 ] && fail "time-out after ${SCAN_SHIFT_TIMEOUT:-1200} s"
grep -E '^(PASS|FAIL|ERROR)' "$out/sim.log"

counts=$(sed -nE 's/^([0-9]+) passed, ([0-9]+) failed$/\1 \2/p' "$out/sim.log" | tail -n 1)
[ -n "$counts" ] || fail "no result in $out/sim.log (exit $status)"
read -r passed failed <<< "$counts"
[ $((passed + failed)) -eq "$ports" ] || fail "$((passed + failed)) chains judged, $ports expected"
[ "$status" -eq 0 ] || [ "$failed" -gt 0 ] || failed=1
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
