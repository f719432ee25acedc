#!/bin/sh
# Build and run the lookup port unit testbench at both bank counts
cd "$(dirname "$0")/../.." || exit 1
root=$(pwd)
sources="rtl/btb_lookup_port.v rtl/btb_way_select.v rtl/btb_slot_select.v rtl/btb_response_buffer.v rtl/btb_crossbar.v rtl/btb_hash.v rtl/btb_clock_gate.v tb/cells/ICGx1_ASAP7_75t_L.v"

# Check that every source is there
for file in $sources; do
    if [ ! -f "$root/$file" ]; then
        echo "lookup unit: missing $file"
        echo "LOOKUP UNIT FAIL"
        exit 1
    fi
done

for banks in 4 2; do
    build="${LOOKUP_BUILD:-$root/build/lookup_unit}/banks$banks"
    mkdir -p "$build"

    # Build the testbench
    echo "lookup unit: building BANKS=$banks in $build"
    paths=""
    for file in $sources; do
        paths="$paths $root/$file"
    done
    verilator --binary --timing -Wno-fatal -j 4 \
        -GBANKS=$banks --top-module btb_lookup_port_tb \
        --Mdir "$build/obj" -o btb_lookup_port_tb \
        "$root/tests/lookup/btb_lookup_port_tb.sv" $paths > "$build/build.log" 2>&1 || {
        tail -n 40 "$build/build.log"
        echo "LOOKUP UNIT FAIL"
        exit 1
    }

    # Run it and look for its own pass line
    echo "lookup unit: running BANKS=$banks"
    "$build/obj/btb_lookup_port_tb" > "$build/run.log" 2>&1
    status=$?
    cat "$build/run.log"
    if [ $status -ne 0 ] || ! grep -q "^LOOKUP UNIT PASS" "$build/run.log"; then
        echo "LOOKUP UNIT FAIL"
        exit 1
    fi
done

echo "LOOKUP UNIT PASS"
