#!/usr/bin/env bash
# Four-state reset check of bpc_top netlists in Icarus Verilog
# Usage: scripts/four_state_sim.sh [-o DIR] [-n EDGES] NETLIST...
set -u
cd "$(dirname "$0")/.."

out=build/four_state
edges=400
while getopts "o:n:" option; do
  case $option in
    o) out=$OPTARG ;;
    n) edges=$OPTARG ;;
    *) echo "0 passed, 1 failed"; exit 1 ;;
  esac
done
shift $((OPTIND - 1))

fail() {
  echo "four_state: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# inputs
[ $# -gt 0 ] || fail "no netlist given (bpc_top and bpc_quad)"
[[ $edges =~ ^[0-9]+$ ]] && [ "$edges" -ge 20 ] || fail "edge count $edges is below 20"
pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$pdk/sg13g2_stdcell/verilog
sram=$pdk/sg13g2_sram/verilog
for file in "$@" tests/four_state_tb.sv "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -s "$file" ] || fail "missing file $file"
done
command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "Icarus Verilog not found"
mkdir -p "$out" || fail "cannot create $out"

# Icarus lets a flop behind a clock buffer or clock gate sample the new Q of a
# flop on the root clock, because every path has zero delay. We compile a copy
# of the cell models in which every flip-flop primitive has 0.1 ns from clock
# to Q. Latches and the clock gates are left as they are.
sed -E 's/^(\s*)(ihp_dff\w*) \(int_fwire_IQ,/\1\2 #(0.1) (int_fwire_IQ,/' \
  "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_q_delay.v"
delayed=$(grep -cE '^\s*ihp_dff\w* #\(0\.1\) \(' "$out/sg13g2_stdcell_q_delay.v")
undelayed=$(grep -cE '^\s*ihp_dff\w* \(' "$out/sg13g2_stdcell_q_delay.v")
[ "$delayed" -gt 0 ] && [ "$undelayed" -eq 0 ] ||
  fail "clock-to-Q patch of the cell models failed ($delayed flops delayed, $undelayed not)"

# compile
# The kit's specify blocks raise one 'sorry' per edge-sensitive path, and the
# timing checks are ignored anyway, so the log keeps only the rest.
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" \
  tests/four_state_tb.sv "$@" \
  -l "$out/sg13g2_stdcell_q_delay.v" -l "$cells/sg13g2_udp.v" \
  -y "$sram" "$sram"/*_core_behavioral_bm_bist*.v \
  2>&1 | grep -v 'sorry: ifnone with an edge-sensitive path' > "$out/compile.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { tail -n 20 "$out/compile.log"; fail "compile error, see $out/compile.log"; }

# run
start=$(date +%s)
timeout "${FOUR_STATE_TIMEOUT:-900}" vvp -n "$out/four_state.vvp" +edges="$edges" > "$out/sim.log" 2>&1
status=$?
echo "four_state: $* in $(( $(date +%s) - start )) s, log $out/sim.log"
[ "$status" -eq 124 ] && fail "time-out after ${FOUR_STATE_TIMEOUT:-900} s"
grep -E '^(ERROR|four_state:)' "$out/sim.log"

counts=$(sed -nE 's/^four_state: .*[^0-9]([0-9]+) passed, ([0-9]+) failed$/\1 \2/p' "$out/sim.log" | tail -n 1)
[ -n "$counts" ] || fail "no result in $out/sim.log (exit $status)"
read -r passed failed <<< "$counts"
if [ "$status" -ne 0 ] || ! grep -q '^FOUR_STATE PASS$' "$out/sim.log"; then
  [ "$failed" -gt 0 ] || failed=1
fi
[ "$failed" -eq 0 ] && echo "FOUR_STATE PASS" || echo "FOUR_STATE FAIL"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
