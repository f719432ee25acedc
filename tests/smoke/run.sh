#!/bin/sh
# Build and run the top-level smoke test at both bank counts
set -e
cd "$(dirname "$0")/../.."
root=$(pwd)
for banks in 4 2; do
    build="$root/build/smoke/banks$banks"
    mkdir -p "$build"
    echo "smoke: building BANKS=$banks in $build"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
        -GBANKS=$banks --top-module btb_smoke_tb \
        --Mdir "$build/obj" -o btb_smoke_tb \
        "$root/tests/smoke/btb_smoke_tb.sv" \
        "$root"/rtl/*.v \
        "$root"/tb/cells/*.v > "$build/build.log" 2>&1 || {
        cat "$build/build.log"
        echo "SMOKE FAIL"
        exit 1
    }
    "$build/obj/btb_smoke_tb" | tee "$build/run.log"
    grep -q "^SMOKE PASS" "$build/run.log" || {
        echo "SMOKE FAIL"
        exit 1
    }
done
echo "SMOKE PASS"
