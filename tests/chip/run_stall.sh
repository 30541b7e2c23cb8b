#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tests/run_stall
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
limit=120

# RTL_ROOT names another tree that holds rtl/ and designs/, such as an exported older commit
source_root=$(cd "${RTL_ROOT:-$root}" && pwd)
if [[ $source_root == "$root" ]]; then
  work=$out/sim
else
  work=$out/sim-$(basename "$source_root")
fi

seeds=("$@")
[[ ${#seeds[@]} -gt 0 ]] || seeds=(1 2)

missing=""
for tool in verilator yosys python3 timeout; do
  command -v "$tool" > /dev/null || missing="$missing $tool"
done
if [[ -n $missing ]]; then
  echo "run_stall: not found:$missing"
  exit 1
fi

mkdir -p "$work"

# SOURCES
mapfile -t rtl < <(cd "$source_root" && python3 -c '
import glob, json, os
design = json.load(open("designs/cortez_dpp.json"))
print("\n".join(os.path.abspath(f) for p in design["files"] for f in sorted(glob.glob(p))))
')

# Yosys reads the kit's Liberty without functions for the two clock gate cells, so those are
# deleted here and taken from the netlist benches' own models.
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cells=$out/cells.v
if [[ ! -s $cells || $cells -ot $liberty ]]; then
  yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty
    delete sg13g2_lgcp_1 sg13g2_slgcp_1
    write_verilog -noattr $cells" > /dev/null 2>&1
fi
sram=$kit/sg13g2_sram/verilog
models=("$root/tb/netlist/clock_gates.sv" "$cells" "$kit/sg13g2_io/verilog/sg13g2_io.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for size in 1024x32 256x64 256x48; do
  models+=("$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done

# BUILD
# Unique X assignment lets +verilator+rand+reset give the chip a random start.
start=$SECONDS
flags=(--binary --timing -O2 -j 4 --build-jobs 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint
       -Wno-style --x-assign unique --x-initial unique +define+FUNCTIONAL)
if ! verilator "${flags[@]}" --top-module run_stall_tb --Mdir "$work/obj" -o run_stall_tb \
     "${models[@]}" "${rtl[@]}" "$root/tests/chip/run_stall_tb.sv" > "$work/build.log" 2>&1; then
  echo "run_stall: build of $source_root failed, see $work/build.log"
  exit 1
fi
echo "run_stall: $source_root built in $((SECONDS - start)) s"

# RUNS
# Both sequences for every seed, then each sequence from random initial state with the first seed
runs=()
for sequence in a b; do
  for seed in "${seeds[@]}"; do
    runs+=("+sequence=$sequence +seed=$seed")
  done
done
random_start="+seed=${seeds[0]} +verilator+rand+reset+2 +verilator+seed+${seeds[0]}"
runs+=("+sequence=a $random_start" "+sequence=b $random_start")

passed=0
for run in "${runs[@]}"; do
  log=$work/$(tr -d '+' <<< "$run" | tr ' =' '_-').log
  start=$SECONDS
  status=0
  # shellcheck disable=SC2086
  timeout "$limit" "$work/obj/run_stall_tb" $run +period_ns=10 > "$log" 2>&1 || status=$?
  grep -E '^run [0-9]+:|^run_stall:' "$log" || true
  grep -m 10 '^ERROR' "$log" || true

  # Verilator's closing report lines begin with a dash and follow the bench's verdict
  verdict=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if [[ $status -eq 0 && $verdict == "BENCH PASS" ]]; then
    passed=$((passed + 1))
    echo "PASS $run ($((SECONDS - start)) s)"
  else
    [[ $status -ne 124 ]] || echo "no verdict within $limit s"
    echo "FAIL $run ($((SECONDS - start)) s), see $log"
  fi
done

echo "run_stall: $passed of ${#runs[@]} runs passed"
[[ $passed -eq ${#runs[@]} ]]
