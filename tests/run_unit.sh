#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${UNIT_BUILD_DIR:-$root/build/unit}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
gates=$root/tb/netlist/clock_gates.sv
limit=60

for tool in verilator timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "unit: $tool not found"
    exit 1
  fi
done

passed=0
failed=0

# run_bench UNIT: builds tb/unit/UNIT_tb.sv against the RTL, the kit's
# functional SRAM model and the netlist benches' clock gate model, then runs it
run_bench() {
  local unit=$1
  local bench=$root/tb/unit/${unit}_tb.sv
  local dir=$out/$unit
  local log=$dir/run.log
  local rc

  for file in "$bench" "$root/rtl/core/$unit.sv" "$root/tests/unit_scan_pins.sv" "$gates" \
              "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    if [[ ! -f $file ]]; then
      echo "FAIL $unit: $file missing"
      failed=$((failed + 1))
      return
    fi
  done
  mkdir -p "$dir"

  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -DFUNCTIONAL --top-module "${unit}_tb" --Mdir "$dir/obj" -o "${unit}_tb" \
       -y "$root/rtl/lib" -y "$root/rtl/core" \
       "$root/rtl/dpp_pkg.sv" \
       "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
       "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
       "$gates" \
       "$root/tests/unit_scan_pins.sv" \
       "$bench" > "$dir/build.log" 2>&1; then
    echo "FAIL $unit: build, see $dir/build.log"
    failed=$((failed + 1))
    return
  fi

  set +e
  timeout "$limit" "$dir/obj/${unit}_tb" > "$log" 2>&1
  rc=$?
  set -e
  grep -v '^- ' "$log" | tail -n 12
  if [[ $rc -eq 0 ]] && grep -qx 'BENCH PASS' "$log"; then
    echo "PASS $unit"
    passed=$((passed + 1))
  elif [[ $rc -eq 124 ]]; then
    echo "FAIL $unit: no result within $limit s"
    failed=$((failed + 1))
  else
    echo "FAIL $unit, see $log"
    failed=$((failed + 1))
  fi
}

run_bench histogram_bank

echo "unit: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
