#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tests/run_restart
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
seeds=(1 2)
[[ $# -eq 0 ]] || seeds=("$@")
limit=300

for tool in verilator yosys python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_restart: $tool not found"
    exit 1
  fi
done

cd "$root"
mkdir -p "$out"

# RTL FILES
mapfile -t rtl < <(python3 -c '
import glob, json
for pattern in json.load(open("designs/cortez_dpp.json"))["files"]:
    for path in sorted(glob.glob(pattern)):
        print(path)
')

# KIT MODELS
# Liberty gives Yosys no function for the clock gate cells, so they come from the netlist benches'
# models and are deleted from the cells that Yosys writes.
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if [[ ! -s $out/cells.v || $out/cells.v -ot $liberty ]]; then
  script="read_liberty -ignore_miss_func $liberty; delete sg13g2_lgcp_1 sg13g2_slgcp_1"
  yosys -q -p "$script; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1
fi
sram=$kit/sg13g2_sram/verilog
models=(tb/netlist/clock_gates.sv "$out/cells.v" "$kit/sg13g2_io/verilog/sg13g2_io.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v")

# BUILD
# Unique X values let +verilator+rand+reset start the chip from random state.
start=$SECONDS
if ! verilator --binary --timing -O2 -j 2 --build-jobs 2 --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique +define+FUNCTIONAL \
     --top-module run_restart_tb --Mdir "$out/obj" -o run_restart_tb \
     "${models[@]}" "${rtl[@]}" tests/chip/run_restart_tb.sv > "$out/build.log" 2>&1; then
  echo "run_restart: build failed, see $out/build.log"
  exit 1
fi
echo "run_restart: built in $((SECONDS - start)) s"

# RUNS
# Each seed runs from reset values, and the first seed once more from random initial state.
runs=()
for seed in "${seeds[@]}"; do
  runs+=("+seed=$seed")
done
runs+=("+seed=${seeds[0]} +verilator+rand+reset+2 +verilator+seed+${seeds[0]}")

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log=$out/$name.log
  start=$SECONDS
  set +e
  # shellcheck disable=SC2086
  timeout "$limit" "$out/obj/run_restart_tb" $run +period_ns=10 > "$log" 2>&1
  status=$?
  set -e
  grep -E 'header:|^run 2:|^run_restart:|^ERROR' "$log" || true
  # Verilator's own report lines start with a dash and follow the bench's last line
  if [[ $status -eq 0 ]] && [[ $(grep -v '^- ' "$log" | tail -n 1) == "BENCH PASS" ]]; then
    echo "PASS $run ($((SECONDS - start)) s)"
  else
    [[ $status -eq 124 ]] && echo "no result within $limit s"
    echo "FAIL $run ($((SECONDS - start)) s), see $log"
    failed=$((failed + 1))
  fi
done

echo "run_restart: $((${#runs[@]} - failed)) of ${#runs[@]} runs passed"
[[ $failed -eq 0 ]]
