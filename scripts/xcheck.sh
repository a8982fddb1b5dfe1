#!/bin/bash
# Four-state reset check of rpe_top

cd "$(dirname "$0")/.."
rtl=rtl
out=build/xcheck
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "xcheck: unknown argument $1"; echo "XCHECK FAIL"; exit 2 ;;
  esac
done

fail() {
  echo "xcheck: $*"
  echo "XCHECK FAIL"
  exit 1
}

# Check tools and sources
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "$PDK_ROOT" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
sources=$(ls "$rtl"/*.v 2> /dev/null)
[ -n "$sources" ] || fail "no RTL in $rtl"
[ -f "$rtl/rpe_top.v" ] || fail "$rtl/rpe_top.v missing"
for file in tb/rpe_xcheck_tb.v $models; do
  [ -f "$file" ] || fail "$file missing"
done
mkdir -p "$out" || fail "cannot create $out"
start=$(date +%s)

# Build without any initialization, so every flop starts at X.
# Drop the notes on the kit's ifnone edge paths from the screen, because
# no timing is annotated and Icarus only says it cannot apply them.
echo "xcheck: building $(echo $sources | wc -w) RTL files from $rtl with the kit's SRAM and cell models"
iverilog -g2012 -DFUNCTIONAL -s rpe_xcheck_tb -o "$out/xcheck.vvp" \
  tb/rpe_xcheck_tb.v $sources $models > "$out/build.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$out/build.log"
[ $status -eq 0 ] || fail "iverilog failed with status $status, see $out/build.log"

# Run
echo "xcheck: running"
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ $status -eq 0 ] || fail "vvp failed with status $status"
grep -q "^BENCH PASS$" "$out/run.log" || fail "unknown control outputs after reset"

echo "xcheck: done in $(( $(date +%s) - start )) s"
echo "XCHECK PASS"
