#!/usr/bin/env bash
# Project test command: model tests, unit bench, sign-off bench, mutants and coverage at both
# levels, the RTL BIST bench with planted faults, the partition through global placement, early sign-off of both
# levels, the floorplan check and the bad-input cases of the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${NUM_CORES:-4}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# signoff exits 0 on PARTIAL; a FAIL or ERROR line is a failure
signoff_only() {
  local config=$1 checks=$2 out=$3
  signoff run "$config" --only "$checks" -j "$jobs" --out "$out"
}

# MODEL AND UNIT
step model_tests python3 -m pytest -q model/tests
step histogram_bank_unit tests/run_unit.sh

# SIGN-OFF FUNCTION CHECKS
step channel_bench signoff_only signoff/dpp_channel.toml lock,design,bench,mutants,coverage build/signoff/ci_channel
step top_bench signoff_only signoff/cortez_dpp.toml lock,design,bench,mutants,coverage build/signoff/ci_top

# RUN RESTART
# A run set again while the previous closing header waits, on the RTL with two seeds and a random start
step run_restart tests/chip/run_restart.sh

# RUN SET DURING A LINK STALL
# Run set while one, two and three closing headers wait, with two seeds and a random start
step run_stall tests/chip/run_stall.sh

# COMMAND AND TAP LATENCY
step latency make latency
step latency_bad_input make latency-bad

# BIST ON THE RTL
# A fault planted in each macro in turn, each showing its own bit of BIST_FLAGS
step bist_rtl make sim-bist-rtl

# CLOCK GATE DUTY
# Every gate's share of open cycles on the workload, then the harness's own bad cases
step gate_duty make gate-duty-bad

# FLOW THROUGH GLOBAL PLACEMENT, EARLY SIGN-OFF, FLOORPLAN CHECK
step flow make ci-flow NUM_CORES="$jobs"
step floorplan_check_bad_input make floorplan-check-bad
step own_checks_bad_inputs make own-checks-bad CHECKS_DIR=build/checks_bad
step views_check_bad_inputs make views-check-bad
step power_table_bad_input make power-table-bad

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
