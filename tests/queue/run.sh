#!/bin/sh
# Build and run the update queue unit testbench at both bank counts
set -e
cd "$(dirname "$0")/../.."
root=$(pwd)
for banks in 4 2; do
    build="$root/build/queue_unit/banks$banks"
    mkdir -p "$build"
    echo "queue unit: building BANKS=$banks in $build"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
        -GBANKS=$banks --top-module btb_update_queue_tb \
        --Mdir "$build/obj" -o btb_update_queue_tb \
        "$root/tests/queue/btb_update_queue_tb.sv" \
        "$root/rtl/btb_update_queue.v" \
        "$root/rtl/btb_config.v" \
        "$root/rtl/btb_clock_gate.v" \
        "$root/tb/cells/ICGx1_ASAP7_75t_L.v" > "$build/build.log" 2>&1 || {
        cat "$build/build.log"
        echo "QUEUE UNIT FAIL"
        exit 1
    }
    "$build/obj/btb_update_queue_tb" | tee "$build/run.log"
    grep -q "^QUEUE UNIT PASS" "$build/run.log" || {
        echo "QUEUE UNIT FAIL"
        exit 1
    }
done
echo "QUEUE UNIT PASS"
