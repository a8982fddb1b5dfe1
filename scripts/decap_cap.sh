#!/bin/bash
# Decap cell capacitance
set -euo pipefail

out=build/decap
while getopts o: option; do
  case $option in
    o) out=$OPTARG ;;
    *) echo "usage: decap_cap.sh [-o OUT_DIR] [CELL ...]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
cells=("$@")
if [ ${#cells[@]} -eq 0 ]; then
  cells=(sg13g2_decap_4 sg13g2_decap_8)
fi

fail() {
  echo "decap_cap: $*"
  echo "DECAP FAIL"
  exit 1
}

: "${PDK_ROOT:?decap_cap: PDK_ROOT is not set}"
command -v ngspice > /dev/null || fail "ngspice is not on the PATH"
deck=$(cd "$(dirname "$0")/.." && pwd)/tests/decap/decap_cap.spice
lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
mkdir -p "$out"
out=$(cd "$out" && pwd)
table=$out/decap_cap.txt
printf "%-16s %-6s %10s %10s %8s %13s\n" cell corner "C_ac(fF)" "C_ramp(fF)" "fF/um" "leakage(pA)" > "$table"

# Name, models, supply (V) and temperature (C) of each corner
corners=(
  "typ mos_tt 1.2 27"
  "slow mos_ss 1.08 125"
  "fast mos_ff 1.32 -40"
)

for cell in "${cells[@]}"; do
  rows=()
  for entry in "${corners[@]}"; do
    read -r corner models supply temperature <<< "$entry"
    run=$out/${cell}_$corner

    # Write the deck for this cell and corner
    sed -e "s/^\(\.lib .*cornerMOSlv\.lib\) mos_tt$/\1 $models/" \
        -e "s/^\.temp .*/.temp $temperature/" \
        -e "s/^\.param supply=.*/.param supply=$supply/" \
        -e "s/^Xcell vdd 0 .*/Xcell vdd 0 $cell/" "$deck" > "$run.spice"
    for line in "cornerMOSlv\.lib $models\$" "^\.temp $temperature\$" "^\.param supply=$supply\$" "^Xcell vdd 0 $cell\$"; do
      grep -q -- "$line" "$run.spice" || fail "the rewrite of $deck missed $line"
    done

    # Run it
    # Skip any personal .spiceinit, because the deck loads the kit's OSDI models itself.
    echo "decap_cap: $cell $corner ($models, $supply V, $temperature C)"
    if ! (cd "$out" && ngspice -n -b "$run.spice") > "$run.log" 2>&1; then
      grep -i "error" "$run.log" | head -5 || true
      fail "ngspice failed on $cell $corner, see $run.log"
    fi
    if grep -qi "error" "$run.log"; then
      grep -i "error" "$run.log" | head -5
      fail "ngspice reported errors on $cell $corner, see $run.log"
    fi

    # Read the three results
    values=()
    for name in leakage cap_ac cap_ramp; do
      value=$(awk -v name="$name" '$1 == name && $2 == "=" {print $3}' "$run.log")
      [ -n "$value" ] || fail "no $name in $run.log"
      values+=("$value")
    done

    # Check the ramp against the AC value
    # The fill cells hold no devices, so a difference under 0.01 fF is taken as agreement.
    if ! awk -v ac="${values[1]}" -v ramp="${values[2]}" 'BEGIN {
        d = ac - ramp; if (d < 0) d = -d
        m = ac < 0 ? -ac : ac
        exit !(d <= 0.01 * m || d < 1e-17) }'; then
      fail "$cell $corner: ramp gives ${values[2]} F against ${values[1]} F at 1 MHz"
    fi
    rows+=("$cell $corner ${values[*]}")
  done

  # Take the cell width from the kit's LEF
  width=$(awk -v macro="$cell" '$1 == "MACRO" {inside = ($2 == macro)} inside && $1 == "SIZE" {print $2; exit}' "$lef")
  [ -n "$width" ] || fail "$cell has no SIZE in $lef"
  for row in "${rows[@]}"; do
    read -r name corner leakage cap_ac cap_ramp <<< "$row"
    awk -v cell="$name" -v corner="$corner" -v leakage="$leakage" -v ac="$cap_ac" -v ramp="$cap_ramp" -v width="$width" 'BEGIN {
      printf "%-16s %-6s %10.2f %10.2f %8.2f %13.1f\n", cell, corner, ac * 1e15 + 0, ramp * 1e15 + 0, ac * 1e15 / width + 0, leakage * 1e12 + 0 }' >> "$table"
  done
done

cat "$table"
echo "decap_cap: table in $table, $SECONDS s"
echo "DECAP PASS"
