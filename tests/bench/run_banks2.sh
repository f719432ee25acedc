#!/bin/sh
# Top-level testbench runs with two banks
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
build="$root/build/bench_banks2"

# Copy the RTL with BANKS = 2 as the top's default
rm -rf "$build/rtl"
mkdir -p "$build/rtl"
cp "$root"/rtl/*.v "$build/rtl/"
sed -i 's/parameter BANKS = 4/parameter BANKS = 2/' "$build/rtl/btb.v"
grep -q 'parameter BANKS = 2' "$build/rtl/btb.v" || {
    echo "bench: could not set BANKS = 2 in the top"
    exit 1
}

BENCH_RTL="$build/rtl" BENCH_BUILD="$build" BENCH_PLUSARGS="+banks=2" \
    exec "$root/tests/bench/run.sh"
