#!/bin/bash
# Flat timing across the lane boundary

cd "$(dirname "$0")/.."
top_dir=${FLAT_TOP_DIR:-build/signoff/rpe_top}
lane_dir=${FLAT_LANE_DIR:-build/signoff/rpe_lane}
out=${FLAT_OUT:-build/flat_timing}
top_netlist=${FLAT_TOP_NETLIST:-}
lane_netlist=${FLAT_LANE_NETLIST:-}
modes="func shift"
corners="slow fast"
develop_odb=""
paths=10
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=RM_IHPSG13_1P_256x64_c2_bm_bist

usage() {
  echo "usage: $0 [--top DIR] [--lane DIR] [--top-netlist FILE] [--lane-netlist FILE]"
  echo "          [--modes 'func shift'] [--corners 'slow fast'] [--paths N] [--out DIR] [--develop TOP.odb]"
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --top) top_dir=$2 ;;
    --lane) lane_dir=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --lane-netlist) lane_netlist=$2 ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    --paths) paths=$2 ;;
    --out) out=$2 ;;
    --develop) develop_odb=$2 ;;
    *) usage ;;
  esac
  [ $# -ge 2 ] || usage
  shift 2
done
top_netlist=${top_netlist:-$top_dir/layout/final.v}
lane_netlist=${lane_netlist:-$lane_dir/layout/final.v}
mkdir -p "$out"

# Write the placed top's netlist and estimated parasitics for a development run
top_spef_of() { echo "$top_dir/parasitics/$1.spef"; }
if [ -n "$develop_odb" ]; then
  echo "DEVELOPMENT RUN on $develop_odb: estimated top parasitics, never a sign-off result"
  if [ ! -f "$develop_odb" ]; then
    echo "Error: $develop_odb not found"
    echo "FLAT FAIL"
    exit 1
  fi
  rm -f "$out/rpe_top_estimated.spef" "$out/rpe_top_placed.v"
  lane_view=build/flow/rpe_lane/results/ihp-sg13g2/rpe_lane/base-spares/rpe_lane_slow.lib
  cat > "$out/develop_export.tcl" <<EOF
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty build/flow/views/${sram}_slow_1p08V_125C.lib
read_liberty $lane_view
read_db $develop_odb
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $out/rpe_top_estimated.spef
write_verilog $out/rpe_top_placed.v
EOF
  if ! openroad -no_init -no_splash -threads 1 -exit "$out/develop_export.tcl" > "$out/develop_export.log" 2>&1 \
     || [ ! -s "$out/rpe_top_estimated.spef" ] || [ ! -s "$out/rpe_top_placed.v" ]; then
    tail -n 5 "$out/develop_export.log"
    echo "Error: the placed top could not be written out"
    echo "FLAT FAIL"
    exit 1
  fi
  top_netlist=$out/rpe_top_placed.v
  top_spef_of() { echo "$out/rpe_top_estimated.spef"; }
fi

# Start one session for each mode and corner
declare -A pids
sessions=()
for mode in $modes; do
  for corner in $corners; do
    case $corner in
      slow) cell_corner=slow_1p08V_125C; sram_corner=slow_1p08V_125C ;;
      fast) cell_corner=fast_1p32V_m40C; sram_corner=fast_1p32V_m55C ;;
      *) echo "Error: unknown corner $corner"; echo "FLAT FAIL"; exit 1 ;;
    esac
    session=${mode}_$corner
    echo "starting $mode at the $corner corner, log $out/$session.log"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_PATHS=$paths FLAT_REPORT=$out/$session.rpt \
    FLAT_DEVELOP=$([ -n "$develop_odb" ] && echo 1 || echo 0) \
    FLAT_LIBERTY="$platform/lib/sg13g2_stdcell_$cell_corner.lib build/flow/views/${sram}_$sram_corner.lib" \
    FLAT_TOP_NETLIST=$top_netlist FLAT_LANE_NETLIST=$lane_netlist \
    FLAT_TOP_SPEF=$(top_spef_of $cell_corner) FLAT_LANE_SPEF=$lane_dir/parasitics/$cell_corner.spef \
    FLAT_SDC=constraints/rpe_top.$mode.sdc \
      sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$out/$session.log" 2>&1 &
    pids[$session]=$!
    sessions+=("$session")
  done
done

# Collect each session's result
# A session passes only with its own result line, a clean exit and no
# error or parse warning in its log.
failed=0
for session in "${sessions[@]}"; do
  wait "${pids[$session]}"
  status=$?
  result=$(grep "^FLAT SESSION" "$out/$session.log")
  problems=$(grep -E "^Error|^\[ERROR|^Warning( [0-9]+)?: .*\.(spef|v|sdc)(,| line)" "$out/$session.log" \
    | awk '!seen[$0]++' | head -n 5)
  if [ $status -ne 0 ] || [ -z "$result" ] || [ -n "$problems" ]; then
    failed=1
    echo "$session: FAILED (exit status $status)"
    grep "^FAIL" "$out/$session.log"
    if [ -n "$problems" ]; then
      echo "$problems"
    elif [ -z "$result" ]; then
      tail -n 5 "$out/$session.log"
    fi
  else
    echo "$session: passed"
  fi
  [ -n "$result" ] && echo "  ${result#FLAT SESSION }"
done

if [ -n "$develop_odb" ]; then
  echo "development run: the top's parasitics are estimated, so it never passes"
  echo "FLAT FAIL"
  exit 1
fi
if [ $failed -ne 0 ] || [ ${#sessions[@]} -eq 0 ]; then
  echo "FLAT FAIL"
  exit 1
fi
if [ "$modes" != "func shift" ] || [ "$corners" != "slow fast" ]; then
  echo "FLAT PARTIAL: only $modes at $corners"
  exit 0
fi
echo "FLAT PASS"
