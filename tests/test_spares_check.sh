#!/usr/bin/env bash
# scripts/check_spares.py on a small good layout and on broken copies of it
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/spares_check_test
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# expect EXIT NAME PATTERN ARGUMENT...
# A failure counts only when the output names the expected problem.
expect() {
  local want=$1 name=$2 pattern=$3; shift 3
  python3 scripts/check_spares.py "$@" -o "$work/$name.rpt" > "$work/$name.log" 2>&1
  local code=$? verdict=FAIL
  [ $want = 0 ] && verdict=PASS
  if [ $code = "$want" ] && tail -n 1 "$work/$name.rpt" 2>/dev/null | grep -q "^$verdict: " &&
     { [ -z "$pattern" ] || grep -Eq -- "$pattern" "$work/$name.log"; }; then
    echo "ok: $name (exit $code${pattern:+: $(grep -E -m1 -- "$pattern" "$work/$name.log" | sed 's/^ *//' | cut -c1-90)})"
    passed=$((passed + 1))
  else
    echo "FAIL: $name should exit $want, exit $code"; cat "$work/$name.log"; failed=$((failed + 1))
  fi
}

# cell sizes, from the kit
cat > "$work/tech.lef" <<'EOF'
VERSION 5.7 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
  PROPERTY LEF58_TYPE "TYPE MACRO ; END" ;
  WIDTH 0.16 ;
END Metal1

END LIBRARY
EOF

{
  cat <<'EOF'
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

PROPERTYDEFINITIONS
  MACRO CatenaDesignType STRING ;
END PROPERTYDEFINITIONS

SITE CoreSite
  CLASS CORE ;
  SYMMETRY Y ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO sg13g2_tielo
  CLASS CORE TIELOW ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 3.78 ;
  SITE CoreSite ;
  PIN L_LO
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal1 ;
        RECT 1.2 0.6 1.5 2.2 ;
    END
  END L_LO
END sg13g2_tielo

EOF
  for cell in tiehi:1.92 sdfrbpq_1:16.8 nand2_1:1.92 nand2_2:2.88 nor2_1:1.92 mux2_1:4.8 antennanp:1.44 \
      buf_1:1.92 inv_1:1.44; do
    printf 'MACRO sg13g2_%s\n  CLASS CORE ;\n  SIZE %s BY 3.78 ;\n  SITE CoreSite ;\nEND sg13g2_%s\n\n' \
      "${cell%:*}" "${cell#*:}" "${cell%:*}"
  done
  echo "END LIBRARY"
} > "$work/cells.lef"
lefs=(--lef "$work/tech.lef" --lef "$work/cells.lef")

# good layout
cat > "$work/spares.cfg" <<'EOF'
# two groups, the second in a fence
radius 40
mix general sdfrbpq_1 1 nand2_1 2 mux2_1 1 antennanp 1
mix pins buf_1 2 inv_1 1   # near the ports
group q00 general 120.00 300.00
group q01 pins 500.00 20.00 north
near q01 cfg_* 30
keepout channel 155 295 170 310
EOF

# The fence is two boxes that meet under spare_q01_buf_1_0.
cat > "$work/good.def" <<'EOF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpc_quad ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 1600000 800000 ) ;
ROW ROW_0 CoreSite 200000 600000 N DO 400 BY 1 STEP 960 0 ;
ROW ROW_1 CoreSite 200000 607560 FS DO 400 BY 1 STEP 960 0 ;
ROW ROW_2 CoreSite 960000 40000 N DO 100 BY 1 STEP 960 0 ;
ROW ROW_3 CoreSite 960000 47560 FS
  DO 100 BY 1 STEP 960 0 ;
ROW ROW_4 CoreSite 40000 30000 N ;
REGIONS 1 ;
    - north_band ( 900000 0 ) ( 1021000 200000 ) ( 1021000 0 ) ( 1200000 200000 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 14 ;
    - u_fetch.x\[3\] sg13g2_nand2_1 + PLACED ( 20000 30000 ) N ;
    - u_fetch.count_reg$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 40000 30000 ) FS ;
    - u_fetch.y_buf sg13g2_buf_1
      + SOURCE DIST + PLACED ( 60000 30000 ) N ;
    - spare_q00_tielo sg13g2_tielo + FIXED ( 240000 600000 ) N ;
    - spare_q00_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 240000 607560 ) FS ;
    - spare_q00_nand2_1_0 sg13g2_nand2_1 + FIXED ( 260000 600000 ) N ;
    - spare_q00_nand2_1_1 sg13g2_nand2_1 + FIXED ( 270000 600000 ) N ;
    - spare_q00_mux2_1_0 sg13g2_mux2_1 + FIXED ( 280000 600000 ) N ;
    - spare_q00_antennanp_0 sg13g2_antennanp + SOURCE DIST
      + FIXED ( 300000 607560 ) FS ;
    - spare_q01_tielo sg13g2_tielo + FIXED ( 1000000 40000 ) N ;
    - spare_q01_tiehi sg13g2_tiehi + FIXED ( 1010000 40000 ) N ;
    - spare_q01_buf_1_0 sg13g2_buf_1 + FIXED ( 1020000 40000 ) N ;
    - spare_q01_buf_1_1 sg13g2_buf_1 + FIXED ( 1030000 40000 ) N ;
    - spare_q01_inv_1_0 sg13g2_inv_1 + FIXED ( 1040000 47560 ) FS ;
END COMPONENTS
PINS 7 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
    - ready + NET ready + DIRECTION OUTPUT + USE SIGNAL ;
    - cfg_addr[0] + NET cfg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -400 ) ( 100 400 )
        + PLACED ( 1020000 400 ) N ;
    - cfg_addr[1] + NET cfg_addr[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -400 -100 ) ( 400 100 ) + PLACED ( 1500000 400 ) E ;
END PINS
BLOCKAGES 2 ;
    - LAYER Metal1 RECT ( 250000 600000 ) ( 256000 604000 ) ;
    - PLACEMENT RECT ( 200000 590000 ) ( 235000 620000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 1600000 0 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 1600000 7560 ) ;
END SPECIALNETS
NETS 10 ;
    - data_in ( PIN data_in ) ( u_fetch.x\[3\] A ) ( u_fetch.x\[3\] B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_fetch.count_reg$_DFF_PN0_ CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_fetch.count_reg$_DFF_PN0_ RESET_B ) + USE SIGNAL ;
    - u_fetch.n\[1\] ( u_fetch.x\[3\] Y ) ( u_fetch.count_reg$_DFF_PN0_ D ) ( u_fetch.y_buf A )
      + ROUTED Metal2 ( 21000 30000 ) ( * 40000 ) NEW Metal3 ( 21000 40000 ) ( 41000 * )
      NEW Metal2 ( 41000 40000 ) ( * 30000 ) ;
    - data_out ( PIN data_out ) ( u_fetch.count_reg$_DFF_PN0_ Q ) + USE SIGNAL ;
    - ready ( u_fetch.y_buf X ) ( PIN ready ) + USE SIGNAL ;
    - spare_q00_nand2_1_0_y ( spare_q00_nand2_1_0 Y ) + USE SIGNAL ;
    - spare_q00_low ( spare_q00_tielo L_LO ) ( spare_q00_sdfrbpq_1_0 D ) ( spare_q00_sdfrbpq_1_0 SCD )
      ( spare_q00_sdfrbpq_1_0 SCE ) ( spare_q00_sdfrbpq_1_0 RESET_B ) ( spare_q00_sdfrbpq_1_0 CLK )
      ( spare_q00_nand2_1_0 A ) ( spare_q00_nand2_1_0 B ) ( spare_q00_nand2_1_1 A ) ( spare_q00_nand2_1_1 B )
      ( spare_q00_mux2_1_0 A0 ) ( spare_q00_mux2_1_0 A1 ) ( spare_q00_mux2_1_0 S ) ( spare_q00_antennanp_0 A )
      + USE SIGNAL
      + ROUTED Metal1 ( 241000 601000 ) ( 301000 * ) ;
    - spare_q01_low ( spare_q01_tielo L_LO ) ( spare_q01_buf_1_0 A ) ( spare_q01_buf_1_1 A ) + USE SIGNAL ;
    - spare_q01_high ( spare_q01_tiehi L_HI ) ( spare_q01_inv_1_0 A ) + USE SIGNAL ;
END NETS
GROUPS 1 ;
    - north spare_q01_tielo spare_q01_tiehi spare_q01_buf_1_0
      spare_q01_buf_1_1 spare_q01_inv_1_0 + REGION north_band ;
END GROUPS
END DESIGN
EOF

cat > "$work/chains.rpt" <<'EOF'
chain 0 scan_in[0] -> scan_out[0] 3 flops
  u_fetch.count_reg$_DFF_PN0_
  u_fetch.phase_reg\[3\]
  u_fetch.x_reg
EOF

# variant NAME SED_EXPRESSION...
variant() {
  local name=$1; shift
  local expressions=()
  for expression in "$@"; do expressions+=(-e "$expression"); done
  sed "${expressions[@]}" "$work/good.def" > "$work/$name.def"
}
plan_variant() {
  { cat "$work/spares.cfg"; echo "$2"; } > "$work/$1.cfg"
}

# good
expect 0 good "" bpc_quad "$work/good.def" "$work/spares.cfg" --chains "$work/chains.rpt" --table "$work/spares.rst" "${lefs[@]}"
if head -n 1 "$work/spares.rst" 2>/dev/null | grep -q '^\.\. Generated by scripts/check_spares.py from .*do not edit by hand'; then
  echo "ok: table (generated header)"; passed=$((passed + 1))
else
  echo "FAIL: table has no generated header"; failed=$((failed + 1))
fi
variant pattern_group '/^    - north /,/REGION/c\    - north spare_q01_* + REGION north_band ;'
expect 0 pattern_group "" bpc_quad "$work/pattern_group.def" "$work/spares.cfg" "${lefs[@]}"
variant indexed_ties 's/spare_q01_tielo/spare_q01_tielo_0/g' 's/spare_q01_low/spare_q01_low_0/g'
expect 0 indexed_ties "" bpc_quad "$work/indexed_ties.def" "$work/spares.cfg" "${lefs[@]}"

# counts and masters
variant missing '/- spare_q00_nand2_1_1 /d' 's/ ( spare_q00_nand2_1_1 [AB] )//g'
expect 1 missing '^  spare_q00_nand2_1_1 is missing' bpc_quad "$work/missing.def" "$work/spares.cfg" "${lefs[@]}"
variant extra '/- spare_q00_nand2_1_1 /p; s/- spare_q00_nand2_1_1 /- spare_q00_nand2_1_2 /'
expect 1 extra 'spare_q00_nand2_1_2 is beyond the 2 nand2_1' bpc_quad "$work/extra.def" "$work/spares.cfg" "${lefs[@]}"
variant unplanned_group '/- spare_q01_inv_1_0 /p; s/- spare_q01_inv_1_0 /- spare_q07_inv_1_0 /'
expect 1 unplanned_group 'spare_q07_inv_1_0 .* belongs to no planned group' bpc_quad "$work/unplanned_group.def" "$work/spares.cfg" "${lefs[@]}"
variant unplanned_kind '/- spare_q01_inv_1_0 /p; s/- spare_q01_inv_1_0 sg13g2_inv_1/- spare_q01_nor2_1_0 sg13g2_nor2_1/'
expect 1 unplanned_kind 'spare_q01_nor2_1_0 .* is not a kind of mix pins' bpc_quad "$work/unplanned_kind.def" "$work/spares.cfg" "${lefs[@]}"
variant wrong_master 's/- spare_q00_nand2_1_1 sg13g2_nand2_1 /- spare_q00_nand2_1_1 sg13g2_nand2_2 /'
expect 1 wrong_master 'spare_q00_nand2_1_1 is sg13g2_nand2_2, not sg13g2_nand2_1' bpc_quad "$work/wrong_master.def" "$work/spares.cfg" "${lefs[@]}"
plan_variant empty_group "group q02 pins 800 20"
expect 1 empty_group 'group q02 has no cells in the layout' bpc_quad "$work/good.def" "$work/empty_group.cfg" "${lefs[@]}"
variant no_tielo '/- spare_q01_tielo /d'
expect 1 no_tielo 'group q01 has no tie cell spare_q01_tielo' bpc_quad "$work/no_tielo.def" "$work/spares.cfg" "${lefs[@]}"
variant crossed_ties 's/spare_q01_tielo/spare_q01_tielo_0/g' 's/spare_q01_low/spare_q01_low_1/g'
expect 1 crossed_ties 'spare_q01_tielo_0 L_LO is on spare_q01_low_1, not its tie net' bpc_quad "$work/crossed_ties.def" "$work/spares.cfg" "${lefs[@]}"

# placement
variant far 's/spare_q00_mux2_1_0 sg13g2_mux2_1 + FIXED ( 280000 /spare_q00_mux2_1_0 sg13g2_mux2_1 + FIXED ( 420000 /'
expect 1 far 'spare_q00_mux2_1_0 at \(210.00, 300.00\) is 90.00 um from the anchor of q00' bpc_quad "$work/far.def" "$work/spares.cfg" "${lefs[@]}"
variant placed 's/spare_q01_buf_1_1 sg13g2_buf_1 + FIXED/spare_q01_buf_1_1 sg13g2_buf_1 + PLACED/'
expect 1 placed 'spare_q01_buf_1_1 is placed, not fixed' bpc_quad "$work/placed.def" "$work/spares.cfg" "${lefs[@]}"
variant out_of_fence 's/ spare_q01_inv_1_0 + REGION/ + REGION/'
expect 1 out_of_fence 'spare_q01_inv_1_0 is in no DEF group, outside fence north of q01' bpc_quad "$work/out_of_fence.def" "$work/spares.cfg" "${lefs[@]}"
variant fenced_unfenced 's/^    - north spare_q01_tielo /&spare_q00_tielo /'
expect 1 fenced_unfenced 'spare_q00_tielo is in north, though q00 has no fence' bpc_quad "$work/fenced_unfenced.def" "$work/spares.cfg" "${lefs[@]}"
variant no_groups '/^GROUPS/,/^END GROUPS/d'
expect 1 no_groups 'the DEF has no GROUPS section' bpc_quad "$work/no_groups.def" "$work/spares.cfg" "${lefs[@]}"

# rows, blockages, regions and keepouts
variant off_row 's/spare_q01_buf_1_0 sg13g2_buf_1 + FIXED ( 1020000 40000 )/spare_q01_buf_1_0 sg13g2_buf_1 + FIXED ( 1020000 44000 )/'
expect 1 off_row 'spare_q01_buf_1_0 at \(510.00, 22.00\) is on no row' bpc_quad "$work/off_row.def" "$work/spares.cfg" "${lefs[@]}"
variant row_end 's/spare_q01_buf_1_1 sg13g2_buf_1 + FIXED ( 1030000 /spare_q01_buf_1_1 sg13g2_buf_1 + FIXED ( 1054000 /'
expect 1 row_end 'spare_q01_buf_1_1 at \(527.00, 20.00\) spans x 527.00 to 528.92, not inside one row; the nearest, ROW_2' bpc_quad "$work/row_end.def" "$work/spares.cfg" "${lefs[@]}"
variant in_blockage 's/spare_q00_nand2_1_1 sg13g2_nand2_1 + FIXED ( 270000 /spare_q00_nand2_1_1 sg13g2_nand2_1 + FIXED ( 220000 /'
expect 1 in_blockage 'spare_q00_nand2_1_1 at \(110.00, 300.00\) overlaps placement blockage 2' bpc_quad "$work/in_blockage.def" "$work/spares.cfg" "${lefs[@]}"
variant in_soft_blockage 's/spare_q00_nand2_1_1 sg13g2_nand2_1 + FIXED ( 270000 /spare_q00_nand2_1_1 sg13g2_nand2_1 + FIXED ( 220000 /' \
  's/- PLACEMENT RECT/- PLACEMENT + SOFT RECT/'
expect 1 in_soft_blockage 'spare_q00_nand2_1_1 .* overlaps soft placement blockage 2' bpc_quad "$work/in_soft_blockage.def" "$work/spares.cfg" "${lefs[@]}"
variant unfenced_in_region '/^    - north_band /a\    - west_guide ( 230000 590000 ) ( 250000 620000 ) + TYPE GUIDE ;'
expect 1 unfenced_in_region 'spare_q00_tielo at \(120.00, 300.00\) overlaps region west_guide, though q00 has no fence' bpc_quad "$work/unfenced_in_region.def" "$work/spares.cfg" "${lefs[@]}"
variant fenced_outside 's/( 900000 0 ) ( 1021000 200000 ) ( 1021000 0 ) ( 1200000 200000 )/( 900000 0 ) ( 1041000 200000 )/'
expect 1 fenced_outside 'spare_q01_inv_1_0 at \(520.00, 23.78\) is not wholly inside region north_band of fence north' bpc_quad "$work/fenced_outside.def" "$work/spares.cfg" "${lefs[@]}"
variant in_keepout 's/+ FIXED ( 300000 607560 ) FS/+ FIXED ( 312000 607560 ) FS/'
expect 1 in_keepout 'spare_q00_antennanp_0 at \(156.00, 303.78\) overlaps keepout channel' bpc_quad "$work/in_keepout.def" "$work/spares.cfg" "${lefs[@]}"

# pins the groups must stay near
plan_variant near_far "near q01 cfg_* 22"
expect 1 near_far 'spare_q01_inv_1_0 at \(520.00, 23.78\) is 25.41 um from cfg_addr\[0\], the nearest pin matching cfg_\*, over 22' bpc_quad "$work/good.def" "$work/near_far.cfg" "${lefs[@]}"
plan_variant near_no_pin "near q00 pix_out_* 60"
expect 1 near_no_pin 'no pin matches pix_out_\*' bpc_quad "$work/good.def" "$work/near_no_pin.cfg" "${lefs[@]}"

# connections
variant input_on_logic 's/ ( spare_q01_buf_1_1 A )//' 's/( u_fetch.x\\\[3\\\] B )/& ( spare_q01_buf_1_1 A )/'
expect 1 input_on_logic 'spare_q01_buf_1_1 A is on data_in, not a tie net of q01' bpc_quad "$work/input_on_logic.def" "$work/spares.cfg" "${lefs[@]}"
variant input_open 's/ ( spare_q01_inv_1_0 A )//'
expect 1 input_open 'spare_q01_inv_1_0 A is unconnected' bpc_quad "$work/input_open.def" "$work/spares.cfg" "${lefs[@]}"
variant output_to_logic 's/ ( u_fetch.y_buf A )//' 's/( spare_q00_nand2_1_0 Y )/& ( u_fetch.y_buf A )/'
expect 1 output_to_logic 'spare_q00_nand2_1_0 Y is on spare_q00_nand2_1_0_y with u_fetch.y_buf A' bpc_quad "$work/output_to_logic.def" "$work/spares.cfg" "${lefs[@]}"
variant tie_to_logic 's/ ( u_fetch.y_buf A )//' 's/( spare_q00_tielo L_LO )/& ( u_fetch.y_buf A )/'
expect 1 tie_to_logic 'net spare_q00_low connects u_fetch.y_buf A' bpc_quad "$work/tie_to_logic.def" "$work/spares.cfg" "${lefs[@]}"
variant clock_on_tree 's/ ( spare_q00_sdfrbpq_1_0 CLK )//' 's/( PIN clk )/& ( spare_q00_sdfrbpq_1_0 CLK )/'
expect 1 clock_on_tree 'spare_q00_sdfrbpq_1_0 CLK is on clk' bpc_quad "$work/clock_on_tree.def" "$work/spares.cfg" "${lefs[@]}"
sed 's/u_fetch.x_reg/spare_q00_sdfrbpq_1_0/' "$work/chains.rpt" > "$work/spare_chain.rpt"
expect 1 spare_on_chain 'spare_q00_sdfrbpq_1_0 is on a scan chain' bpc_quad "$work/good.def" "$work/spares.cfg" --chains "$work/spare_chain.rpt" "${lefs[@]}"

# inputs that cannot be read
plan_variant near_unknown_group "near q05 cfg_* 60"
expect 2 near_unknown_group 'near names unknown group q05' bpc_quad "$work/good.def" "$work/near_unknown_group.cfg" "${lefs[@]}"
plan_variant bad_keepout "keepout wall 300 20 200 40"
expect 2 bad_keepout 'keepout wall needs x1 below x2' bpc_quad "$work/good.def" "$work/bad_keepout.cfg" "${lefs[@]}"
plan_variant width "width 24"
expect 2 plan_width 'unknown keyword width' bpc_quad "$work/good.def" "$work/width.cfg" "${lefs[@]}"
expect 2 no_lef 'no --lef given' bpc_quad "$work/good.def" "$work/spares.cfg"
sed '/^MACRO sg13g2_mux2_1$/,/^END sg13g2_mux2_1$/d' "$work/cells.lef" > "$work/no_mux.lef"
expect 2 unsized_master 'no SIZE in .* for sg13g2_mux2_1$' bpc_quad "$work/good.def" "$work/spares.cfg" --lef "$work/tech.lef" --lef "$work/no_mux.lef"
expect 2 missing_lef 'cannot read LEF' bpc_quad "$work/good.def" "$work/spares.cfg" --lef "$work/absent.lef"
variant no_rows '/^ROW /,/;$/d'
expect 2 no_rows 'no ROW statements' bpc_quad "$work/no_rows.def" "$work/spares.cfg" "${lefs[@]}"
plan_variant unknown_keyword "spacing 5"
expect 2 unknown_keyword 'unknown keyword spacing' bpc_quad "$work/good.def" "$work/unknown_keyword.cfg" "${lefs[@]}"
plan_variant unknown_mix "group q02 fancy 10 10"
expect 2 unknown_mix 'group q02 names unknown mix fancy' bpc_quad "$work/good.def" "$work/unknown_mix.cfg" "${lefs[@]}"
plan_variant duplicate_group "group q01 general 10 10"
expect 2 duplicate_group 'group q01 is defined twice' bpc_quad "$work/good.def" "$work/duplicate_group.cfg" "${lefs[@]}"
plan_variant not_a_number "group q02 pins 12,5 20"
expect 2 not_a_number '12,5 is not a number' bpc_quad "$work/good.def" "$work/not_a_number.cfg" "${lefs[@]}"
plan_variant prefixed_kind "mix more sg13g2_buf_1 2"
expect 2 prefixed_kind 'unknown cell kind sg13g2_buf_1' bpc_quad "$work/good.def" "$work/prefixed_kind.cfg" "${lefs[@]}"
expect 2 missing_def 'cannot read DEF' bpc_quad "$work/absent.def" "$work/spares.cfg" "${lefs[@]}"
expect 2 missing_chains 'cannot read scan chain report' bpc_quad "$work/good.def" "$work/spares.cfg" --chains "$work/absent.rpt" "${lefs[@]}"
sed '/- spare_q00_low /q' "$work/good.def" > "$work/truncated.def"
expect 2 truncated 'ends inside NETS|without its closing' bpc_quad "$work/truncated.def" "$work/spares.cfg" "${lefs[@]}"
variant garbled 's/^    - spare_q01_inv_1_0 /    spare_q01_inv_1_0 /'
expect 2 garbled 'cannot parse in COMPONENTS' bpc_quad "$work/garbled.def" "$work/spares.cfg" "${lefs[@]}"
variant no_nets '/^NETS/,/^END NETS/d'
expect 2 no_nets 'no NETS section' bpc_quad "$work/no_nets.def" "$work/spares.cfg" "${lefs[@]}"

echo "$passed passed, $failed failed"
[ $failed = 0 ]
