#!/bin/bash
# Calibration of the antenna round's reading against the strict deck
#
# Runs the strict copy of the kit's antenna deck (as antenna_strict.sh
# writes it) with its Metal2 reporting floor lowered to FLOOR, so that it
# lists every gate from that ratio up, and compares each SRAM gate it lists
# with the ratio that the antenna round reads from the routed wires
# (eco_antenna.tcl's CSV of the same database). This is a measurement, not a
# check: antenna_strict.sh at the rule's own limit is the check.
# Usage: antenna_calibrate.sh GDS TOPCELL READING_CSV OUT_DIR [FLOOR]
set -euo pipefail
gds=$1
top=$2
reading=$3
out=$4
floor=${5:-120}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    -e "s/^ant_b_ratio = drc_rules\['Ant_b'\].to_f/ant_b_ratio = $floor/" \
    "$deck_dir/antenna.drc" > "$out/calibrate.drc"
if ! grep -q "^ant_b_ratio = $floor" "$out/calibrate.drc"; then
  echo "antenna_calibrate: the deck's Ant_b line was not found"
  exit 1
fi
klayout -b -r "$out/calibrate.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" > "$out/run.log" 2>&1
python3 "$(dirname "$0")/antenna_compare.py" "$out/antenna.lyrdb" "$reading"
