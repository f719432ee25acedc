#!/bin/bash
# Build and run the merge unit bench at both bank counts
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${MERGE_RTL:-$root/rtl}
build=${MERGE_BUILD:-$root/build/merge_unit}
jobs=${MERGE_JOBS:-4}

for banks in 4 2; do
  define=""
  if [ "$banks" = 2 ]; then
    define="+define+TWO_BANKS"
  fi
  echo "building merge unit bench from $rtl, BANKS=$banks"
  rm -rf "$build/banks$banks"
  mkdir -p "$build/banks$banks"
  verilator --binary --timing -Wno-fatal -j "$jobs" --timescale 1ns/1ps \
    --top-module btb_merge_tb $define \
    --Mdir "$build/banks$banks" -o btb_merge_tb \
    "$rtl/btb_bank.v" \
    "$rtl/btb_merge.v" \
    "$rtl/btb_sram_desc.v" \
    "$rtl/btb_sram_target.v" \
    "$rtl/btb_clock_gate.v" \
    "$root/tb/cells/fakeram_256x64.v" \
    "$root/tb/cells/fakeram_256x128.v" \
    "$root/tb/cells/ICGx1_ASAP7_75t_L.v" \
    "$root/model/btb_model.sv" \
    "$root/tests/merge/btb_merge_tb.sv" > "$build/banks$banks/build.log" 2>&1 || {
      tail -40 "$build/banks$banks/build.log"
      echo "merge unit bench did not build, BANKS=$banks"
      exit 1
    }
  echo "running merge unit bench, BANKS=$banks"
  "$build/banks$banks/btb_merge_tb" +verilator+seed+1 | tee "$build/banks$banks/run.log" || true

  # Require a clean finish and at least one comparison with the reference model
  grep -q "^0 failed\|, 0 failed$" "$build/banks$banks/run.log" || {
    echo "merge unit bench failed, BANKS=$banks"
    exit 1
  }
  grep -q "^model comparisons [1-9][0-9]* after writes" "$build/banks$banks/run.log" || {
    echo "merge unit bench made no comparison with the reference model, BANKS=$banks"
    exit 1
  }
done

echo "MERGE UNIT PASS"
