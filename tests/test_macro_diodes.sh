#!/usr/bin/env bash
# The diode check of the flow (check_macro_diodes, FLW-0326) on a built
# level: it passes on the database as built and stops when one block pin's
# diodes are removed. It needs build/LEVEL/diodes.odb, so CI does not run it.
#
# usage: test_macro_diodes.sh LEVEL [DATABASE]
set -uo pipefail
cd "$(dirname "$0")/.."
level=${1:?usage: $0 LEVEL [DATABASE]}
layout=${2:-build/$level/diodes.odb}
[ -f "$layout" ] || { echo "FAIL: no database $layout"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

LEVEL=$level LAYOUT=$layout REPORT_DIR=$work openroad -no_splash -no_init -exit tests/macro_diodes_test.tcl \
  > "$work/test.log" 2>&1
code=$?
grep -E "^(block input pins|missing|removed)" "$work/test.log"
if [ $code -ne 0 ] && grep -q "missing 0" "$work/intact_diodes.rpt" && grep -q "FLW-0326" "$work/test.log" \
    && ! grep -q "missing 0" "$work/removed_diodes.rpt"; then
  echo "ok: $level passes as built and fails with one pin's diodes removed"
else
  echo "FAIL: $level, exit $code"
  tail -n 20 "$work/test.log"
  exit 1
fi
