#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh    labeler lockstep against an earlier commit
# ----------------------------------------------------------------------------
# Usage: tests/lockstep/run.sh [REFERENCE_COMMIT] (RTL=DIR for another copy)

set -euo pipefail

root=$(git rev-parse --show-toplevel)
cd "$root"

reference=${1:-c59d2b6}
rtl=${RTL:-rtl}
work=build/lockstep
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$work"
mkdir -p "$work/new" "$work/old"

# ============================================================================
# Renamed copies
# ============================================================================

# Each version gets its own module names, run FIFO included
rename() {
  sed -e "s/^module labeler\b/module labeler_$1/" -e "s/\blabel_pool\b/label_pool_$1/g" -e "s/\brun_fifo\b/run_fifo_$1/g"
}

for name in labeler label_pool run_fifo; do
  rename new < "$rtl/$name.sv" > "$work/new/$name.sv"
  git show "$reference:rtl/$name.sv" | rename old > "$work/old/$name.sv"
done

python3 tests/lockstep/make_wrapper.py "$rtl/labeler.sv" > "$work/labeler_lockstep.sv"

# ============================================================================
# Bench
# ============================================================================

rtl_files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith(("/labeler.sv", "/label_pool.sv", "/run_fifo.sv"))))')
tb_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --Mdir "$work/obj" --top-module centroider_tb -o bench \
  -Itb -Irtl \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" tests/lockstep/gate_model.sv \
  $rtl_files "$work"/new/*.sv "$work"/old/*.sv "$work/labeler_lockstep.sv" $tb_files \
  > "$work/build.log" 2>&1

# ============================================================================
# Runs
# ============================================================================

failed=0
while IFS= read -r plusargs; do
  log="$work/run.${plusargs//[+ =]/_}.log"
  "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=8.333 > "$log" 2>&1 || true
  summary=$(grep -h "^LOCKSTEP cycles" "$log" || echo "LOCKSTEP no summary")
  if grep -q "^BENCH PASS" "$log" && grep -q "mismatches 0$" <<< "$summary" &&
     ! grep -q "%Error\|%Warning\|BENCH FAIL\|Assertion failed" "$log"; then
    echo "PASS  $plusargs  $summary"
  else
    echo "FAIL  $plusargs  $summary"
    failed=$((failed + 1))
  fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

echo "lockstep: $failed run(s) failed"
test "$failed" -eq 0
