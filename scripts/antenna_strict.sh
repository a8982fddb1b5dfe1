#!/bin/bash
# Strict antenna check of a GDS
#
# The kit's antenna deck takes a gate as protected when any diode is on its
# net, even one that only a higher metal joins, so it passes the lane inputs
# that the abstract hides. This runs a copy of the deck, made at run time in
# the build folder, that counts no diode as protection.
# Usage: antenna_strict.sh GDS TOPCELL [OUT_DIR]
set -euo pipefail
gds=$1
top=$2
out=${3:-build/antenna_strict}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# Take absolute paths, because the deck reads paths from the input's folder
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# Write the strict copy of the deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
if cmp -s "$deck_dir/antenna.drc" "$out/strict.drc"; then
  echo "antenna_strict: the deck did not change, so the kit's deck is not the expected one"
  echo "ANTENNA FAIL"
  exit 1
fi

# Run it and count the markers
echo "antenna_strict: checking $gds ($top)"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" > "$out/run.log" 2>&1
if [ ! -s "$out/antenna.lyrdb" ]; then
  echo "antenna_strict: no report, see $out/run.log"
  echo "ANTENNA FAIL"
  exit 1
fi
markers=$(grep -c "<item>" "$out/antenna.lyrdb" || true)
echo "antenna_strict: $markers markers in $out/antenna.lyrdb"
if [ "$markers" -eq 0 ]; then
  echo "ANTENNA PASS"
else
  grep -o "<category>[^<]*</category>" "$out/antenna.lyrdb" | sort | uniq -c
  echo "ANTENNA FAIL"
  exit 1
fi
