#!/usr/bin/env bash
# Antenna rule on a level's GDS, with a driver or diode counted only from the metal that joins the gate
#
# The kit's antenna deck gives a gate its diode wherever the whole net
# reaches one, so a driver that only a higher metal joins protects the
# lower metals below it. The deck is run here with that flag off and with
# each layer's ratio taken as zero where a diode joins the gate through the
# layers up to that one. The GDS holds the macros' metal and gates, which
# the router's antenna check does not see.
#
# usage: antenna_gds.sh [-j THREADS] -o OUTDIR GDS TOPCELL
set -euo pipefail

threads=4
out=
while getopts "j:o:" option; do
  case $option in
    j) threads=$OPTARG ;;
    o) out=$OPTARG ;;
    *) echo "usage: $0 [-j THREADS] -o OUTDIR GDS TOPCELL" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ -z "$out" ] || [ $# -ne 2 ]; then
  echo "usage: $0 [-j THREADS] -o OUTDIR GDS TOPCELL" >&2
  exit 2
fi
gds=$1
top=$2
here=$(cd "$(dirname "$0")" && pwd)
[ -f "$gds" ] || { echo "antenna: no GDS $gds" >&2; exit 1; }
command -v klayout >/dev/null || { echo "antenna: no klayout on PATH" >&2; exit 1; }

# strict deck
# Each edit must hit the kit's deck exactly once, or the deck has changed
# and the check stops.
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$decks/antenna.drc
[ -f "$kit_deck" ] || { echo "antenna: no deck $kit_deck" >&2; exit 1; }
mkdir -p "$out"
# KLayout takes a relative report path from the layout's folder, so both
# paths are made absolute.
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/antenna.lyrdb" "$out/antenna.log" "$out/antenna.rpt"
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$kit_deck" > "$deck"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area' "script_dir = '$decks'"; do
  count=$(grep -cF "$pattern" "$deck" || true)
  if [ "$count" -ne 1 ]; then
    echo "antenna: the kit's deck has changed, '$pattern' is in the strict deck $count times" >&2
    exit 1
  fi
done

# run and report
status=0
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/antenna.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  tail -n 20 "$out/antenna.log" >&2
  echo "antenna: klayout exited with $status" >&2
  exit 1
fi
python3 "$here/antenna_gds_report.py" "$out/antenna.lyrdb" -o "$out/antenna.rpt"
