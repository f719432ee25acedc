#!/bin/sh
# Top-level testbench runs
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
rtl=${BENCH_RTL:-$root/rtl}
model=${BENCH_MODEL:-$root/model/btb_model.sv}
bench=${BENCH_TB:-$root/tb/btb_tb.sv}
cells=${BENCH_CELLS:-$root/tb/cells}
build=${BENCH_BUILD:-$root/build/bench}
extra=${BENCH_PLUSARGS:-}
more=${BENCH_MORE:-}
period=0.90909

# Build the bench with the kit-cell models
mkdir -p "$build"
echo "bench: building $bench from $rtl in $build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module btb_tb --Mdir "$build/obj" -o btb_tb \
    "$model" "$bench" "$rtl"/*.v "$cells"/*.v > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "bench: build failed"
    exit 1
}

# Run every entry from the repository root, with globbing off for the
# brackets of instance names in the fault options. BENCH_MORE adds runs of
# one word each, such as +test=portoff.
set -f
failed=0
for args in "+test=basic" "+test=rules" "+test=split" "+test=conflict" "+test=config" "+test=flush" \
            "+test=reset" "+test=coalesce" "+test=workload" "+test=random +seed=1" \
            "+test=random +seed=2" \
            "+test=parity +fakeram_256x64_fault=91:3:2:u_way[0] +fakeram_256x128_fault=37:7:2:u_target" \
            $more; do
    name=$(echo "$args" | sed 's/+//g; s/ /,/g')
    log="$build/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 120 "$build/obj/btb_tb" $args $extra +period_ns=$period > "$log" 2>&1
    status=$?
    seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
       ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
        verdict=pass
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    grep '^FIGURE' "$log" | sed "s/^/bench: $name: /"
    echo "bench: $name: $verdict in ${seconds} s (exit $status), log $log"
    if [ $verdict = FAIL ]; then
        grep -m 5 -E 'ERROR|BENCH FAIL|%Error|%Fatal' "$log" | sed 's/^/    /'
    fi
done

if [ $failed -gt 0 ]; then
    echo "bench: $failed runs failed"
    exit 1
fi
echo "bench: every run passed"
