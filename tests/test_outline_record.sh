#!/usr/bin/env bash
# scripts/outline_record.py on a small hand-written layout and edits of it
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/outline_record_test
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if ! command -v python3 >/dev/null; then
  echo "FAIL: python3 is missing, so nothing was tested"
  echo "0 passed, 1 failed"
  exit 1
fi

cat > "$work/good.def" <<'EOF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN demo_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 190 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 11340 FS DO 190 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 15120 N DO 190 BY 1 STEP 480 0 ;
ROW ROW_3_1 CoreSite 4800 18900 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_3_2 CoreSite 60000 18900 FS DO 75 BY 1 STEP 480 0 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 142 STEP 420 LAYER Metal1 ;
GCELLGRID X 0 DO 14 STEP 7200 ;
VIAS 1 ;
    - via1_demo + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
END VIAS
COMPONENTS 2 ;
    - u_buf sg13g2_buf_1 + PLACED ( 10080 7560 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 20160 11340 ) FS ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -20000 ) ( 1100 20000 )
        + LAYER TopMetal1 ( -31100 -20000 ) ( -28900 20000 )
        + FIXED ( 70000 30000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -20000 ) ( 1100 20000 )
        + FIXED ( 80000 30000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -400 ) ( 100 400 )
        + PLACED ( 20000 400 ) N ;
    - din[0] + NET din[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -400 ) ( 100 400 )
        + PLACED ( 30000 400 ) N ;
    - din[1] + NET din[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -400 ) ( 100 400 )
        + PLACED ( 40000 400 ) N ;
    - din[2] + NET din[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -400 ) ( 100 400 )
        + PLACED ( 50000 400 ) N ;
    - dout[0] + NET dout[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + PLACED ( 99600 20160 ) N ;
    - dout[1] + NET dout[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + PLACED ( 99600 25200 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + PLACED ( 400 30240 ) N ;
    - status + NET status + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -400 ) ( 100 400 )
        + PLACED ( 50400 59600 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( u_buf A ) + USE SIGNAL
      + ROUTED Metal4 ( 20000 0 ) ( 20000 8000 ) ;
    - rst_n ( PIN rst_n ) ( u_inv A ) + USE SIGNAL ;
END NETS
END DESIGN
EOF

# edits of the good layout
good=$work/good.def
sed 's/PLACED ( 40000 400 )/PLACED ( 41000 400 )/' "$good" > "$work/moved.def"
sed '/- din\[1\] /,/;/s/LAYER Metal4/LAYER Metal2/' "$good" > "$work/layer.def"
sed -e '/- din\[2\] /,/;/d' -e 's/^PINS 10 ;/PINS 9 ;/' "$good" > "$work/missing.def"
sed -e 's/^PINS 10 ;/PINS 11 ;/' -e 's/^END PINS$/    - spare + NET spare + DIRECTION INPUT + USE SIGNAL\
      + PORT\
        + LAYER Metal4 ( -100 -400 ) ( 100 400 )\
        + PLACED ( 60000 400 ) N ;\
END PINS/' "$good" > "$work/extra.def"
sed -e 's/( 30000 400 )/( swap )/' -e 's/( 50000 400 )/( 30000 400 )/' -e 's/( swap )/( 50000 400 )/' "$good" > "$work/swapped.def"
sed 's/^DIEAREA ( 0 0 ) ( 100000 60000 )/DIEAREA ( 0 0 ) ( 100000 61000 )/' "$good" > "$work/die.def"
sed 's/^\(ROW ROW_1 .*\) DO 190 /\1 DO 192 /' "$good" > "$work/core.def"
sed '0,/( -400 -100 ) ( 400 100 )/s//( -400 -100 ) 400 100 )/' "$good" > "$work/garbled_pin.def"
sed 's/^\(ROW ROW_2 .*\) BY 1 /\1 1 /' "$good" > "$work/garbled_row.def"
head -n 54 "$good" > "$work/cut.def"

# case NAME EXIT PATTERN COMMAND...: the exit code, the report's last line
# and, when given, a report line matching PATTERN
report=$work/report.txt
case_() {
  local name=$1 want=$2 pattern=$3 log=$work/$1.log
  shift 3
  rm -f "$report"
  timeout 120 "$@" >"$log" 2>&1
  local code=$? last=""
  [ -f "$report" ] && last=$(tail -n 1 "$report")
  local verdict='^FAIL: '
  [ "$want" = 0 ] && verdict='^PASS: demo_block outline and 10 pins as in the record$'
  [ "$want" = 1 ] && verdict='^FAIL: demo_block [0-9]+ differences$'
  if [ "$code" != "$want" ]; then
    echo "FAIL: $name: exit $code, expected $want"
  elif [ "$name" != write ] && ! [[ $last =~ $verdict ]]; then
    echo "FAIL: $name: report ends '$last'"
  elif [ -n "$pattern" ] && ! grep -Eqs -- "$pattern" "$log" "$report"; then
    echo "FAIL: $name: no line matching /$pattern/"
  else
    echo "ok: $name (exit $code)"
    passed=$((passed + 1))
    return
  fi
  sed 's/^/    | /' "$log" "$report" 2>/dev/null | tail -n 20
  failed=$((failed + 1))
}

tool=(python3 scripts/outline_record.py)
record=$work/record.txt
case_ write 0 "pins +10 " "${tool[@]}" write "$good" -o "$record"
if ! grep -q '^# generated by scripts/outline_record.py from good.def, design demo_block$' "$record" ||
   ! grep -q '^core 4800 7560 96000 22680$' "$record" ||
   ! grep -q '^pin VDD supply TopMetal1 -1100 -20000 1100 20000 70000 30000 N$' "$record"; then
  echo "FAIL: record_content: header, core or supply pin line not as expected"
  failed=$((failed + 1))
else
  echo "ok: record_content"
  passed=$((passed + 1))
fi

# check NAME EXIT PATTERN DEF: compare DEF with the record
check() { case_ "$1" "$2" "$3" "${tool[@]}" compare "$4" "$record" -o "$report"; }
check same 0 "" "$good"
check moved_pin 1 "din\[1\] is at 41000 400 N" "$work/moved.def"
check other_layer 1 "din\[1\] is on Metal2, the record has Metal4" "$work/layer.def"
check missing_pin 1 "din\[2\] is in the record but not in the layout" "$work/missing.def"
check extra_pin 1 "spare is in the layout but not in the record" "$work/extra.def"
check swapped_pins 1 "bottom edge from pin 2 of 4: clk din\[2\] din\[1\] din\[0\], the record has clk din\[0\] din\[1\] din\[2\]" \
  "$work/swapped.def"
check changed_die 1 "^  die is 0 0 100 61 um" "$work/die.def"
check changed_row 1 "^  core is 4.8 7.56 96.96 22.68 um" "$work/core.def"
check unreadable_def 2 "cannot read" "$work/none.def"
check garbled_pin 2 "cannot parse .* in pin dout\[0\]" "$work/garbled_pin.def"
check garbled_row 2 "cannot parse ROW" "$work/garbled_row.def"
check cut_short 2 "has no END PINS" "$work/cut.def"
case_ missing_record 2 "cannot read" "${tool[@]}" compare "$good" "$work/none.txt" -o "$report"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
