#!/bin/bash
# Checks run on every landing

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

# Run one step, keep its log, count the result
step() {
  name=$1
  shift
  echo "=== $name: $*"
  start=$(date +%s)
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name FAILED in $(( $(date +%s) - start )) s; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
  grep -E "^(SIGNOFF|PASS|FAIL|OPEN|SCAN|UTILIZATION) |figures:|passed|failed" "build/ci/$name.log" | tail -n 12
}

# Model and cases
step model-test make model-test
step cases-check make cases-check

# Base-layer comparison on small layouts, and the decap cells' capacitance
step base-layers-test python3 -m pytest -q tests/test_base_layers.py
step decap-cap bash scripts/decap_cap.sh -o build/ci/decap

# Four-state simulation of the RTL after reset
step xcheck make xcheck

# Sign-off function groups at both levels, coverage from RTL freeze on
step signoff-lane signoff run signoff/rpe_lane.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-rpe_lane
step signoff-top signoff run signoff/rpe_top.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-rpe_top

# Revision B: the patched copy of the RTL, its bench, mutants and coverage
step revb-rtl make revb-rtl
step signoff-top-revb signoff run signoff/rpe_top_revb.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff-rpe_top_revb

# Flow of the lane through placement, and the top's synthesis and floorplan
step lane-place make lane-place
step top-synth make top-synth LANE_ABSTRACT_STAGE=3_place
step top-floorplan make top-floorplan LANE_ABSTRACT_STAGE=3_place
step floorplan-check make floorplan-check LANE_ABSTRACT_STAGE=3_place

# Constraints and taps of both levels before routing
step early-lane make signoff-early-lane
step early-top make signoff-early-top LANE_ABSTRACT_STAGE=3_place

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
