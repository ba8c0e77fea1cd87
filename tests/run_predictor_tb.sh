#!/usr/bin/env bash
# Builds tests/predictor_tb.sv with Verilator and runs it: run_predictor_tb.sh [RTL_DIR [OUT_DIR]]
set -u
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-build/predictor_tb}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

for file in "$rtl/bpc_predictor.sv" "$rtl/bpc_booth_rows.sv" "$rtl/bpc_clock_gate.sv" \
            "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Verilator skips an unchanged build even when the binary has been removed.
[ -x "$out/predictor_tb" ] || rm -rf "$out/obj"

# The clock gates use the kit's own cell model, as in the full bench.
verilator --binary --timing -DFUNCTIONAL -j 4 --timescale 1ps/1ps -Wno-fatal \
  --top-module predictor_tb --Mdir "$out/obj" -o ../predictor_tb \
  tests/predictor_tb.sv "$rtl/bpc_predictor.sv" "$rtl/bpc_booth_rows.sv" "$rtl/bpc_clock_gate.sv" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
  > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/predictor_tb" ]; then
  grep -A 3 "^%Error" "$out/build.log" | head -n 30
  echo "0 passed, 1 failed"
  exit 1
fi

start=$(date +%s.%N)
"$out/predictor_tb" +verilator+quiet > "$out/run.log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep -E '^MISMATCH' "$out/run.log" | head -n 12
grep -E '^predictor_tb:' "$out/run.log"
printf 'run time %.2f s, exit code %d\n' "$seconds" "$status"

# A run that stopped early or checked nothing fails too.
verdict=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1)
passed=$(echo "$verdict" | awk '{print $1}')
failed=$(echo "$verdict" | awk '{print $3}')
if [ -z "$verdict" ]; then
  tail -n 10 "$out/run.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$verdict"
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
