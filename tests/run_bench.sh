#!/usr/bin/env bash
# Builds the testbench with Verilator into build/bench and runs every case in tests/cases.
set -u
cd "$(dirname "$0")/.."

pdk=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$pdk/sg13g2_sram/verilog
cells=$pdk/sg13g2_stdcell/verilog
out=build/bench
mkdir -p "$out"

# Warnings stay in the build log rather than stop the build, because the kit
# models carry specify blocks and timing checks that Verilator ignores.
# tb/bpc_internal_checks.sv and tb/bpc_reset_checks.sv bind assertions on
# internal signals into the RTL. They are built here only, not listed in
# design.json, because signoff rejects a bench that reaches inside the design
# and simulates its mutants without names.
verilator --binary --timing -DFUNCTIONAL -j 4 --timescale 1ps/1ps -Wno-fatal \
  --top-module bpc_tb --Mdir "$out/obj" -o ../bpc_tb \
  tb/bpc_tb.sv tb/bpc_internal_checks.sv tb/bpc_reset_checks.sv rtl/*.sv \
  -y "$sram" "$sram"/*_core_behavioral_bm_bist*.v \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
  > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
warnings=$(grep -c '^%Warning' "$out/build.log")
[ "$warnings" -gt 0 ] && echo "$warnings build warnings, see $out/build.log"

passed=0
failed=0
for stim in tests/cases/*.stim; do
  name=$(basename "$stim" .stim)
  # each case runs at the core period it was made for
  period_ps=$(grep -m 1 -o 'timing period_ps [0-9]*' "$stim" | awk '{print $3}')
  period_ns=$(echo "scale=3; ${period_ps:-0} / 1000" | bc)
  start=$(date +%s.%N)
  "$out/bpc_tb" +test="$name" +period_ns="$period_ns" +verilator+quiet > "$out/$name.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(tail -n 1 "$out/$name.log")
  if [ "$verdict" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-12s %-11s %6.2f s  %s\n' "$name" "$verdict" "$seconds" \
    "$(grep '^FIGURE' "$out/$name.log" | tr '\n' ' ')"
  grep -E '^(MISMATCH|ERROR|\[[0-9]+\] %Error)' "$out/$name.log" | head -n 5
done
if [ $((passed + failed)) -eq 0 ]; then
  echo "no cases in tests/cases"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
