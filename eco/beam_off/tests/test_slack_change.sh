#!/usr/bin/env bash
# The ECO's slack comparison passes an unchanged pair and fails on a lost endpoint and on a loss
set -u
cd "$(dirname "$0")/.."
out=build/slack_change_test
mkdir -p "$out"

cat > "$out/start.txt" <<'LIST'
# start
max u_fetch.offset_word[14]$_DFF_PN0_/RESET_B 0.2050
max g_beam[1].u_window.tap_pixel[12]$_DFF_PN0_/D 0.0530
min u_fetch.beam_slot[0]$_DFF_PN0_/D 0.0810
LIST
sed -e 's/0.0530/0.0600/' "$out/start.txt" > "$out/good.txt"
sed -e 's/0.2050/0.1000/' "$out/start.txt" > "$out/loss.txt"
grep -v RESET_B "$out/start.txt" > "$out/missing.txt"

passed=0
failed=0
check() {
  local name=$1 expected=$2 file=$3
  python3 eco/beam_off/compare_slacks.py "$out/start.txt" "$file" -o "$out/$name.rpt" > "$out/$name.log" 2>&1
  local status=$?
  if { [ "$expected" = pass ] && [ $status -eq 0 ]; } || { [ "$expected" = fail ] && [ $status -ne 0 ]; }; then
    passed=$((passed + 1))
  else
    echo "slack change $name: expected $expected, exit $status"
    failed=$((failed + 1))
  fi
}
check good pass "$out/good.txt"
check loss fail "$out/loss.txt"
check missing fail "$out/missing.txt"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
