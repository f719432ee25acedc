#!/bin/sh
# Four-state simulation after reset
# Runs the testbench in the four-state simulator from an unknown start, so
# that every register without a reset stays unknown until it is written. The
# bench fails on an unknown value at any control output after reset.
# Usage: tools/fourstate.sh BANKS [RTL_FOLDER]
set -eu

banks=${1:-4}
rtl=${2:-rtl}
out=${FOURSTATE_OUT:-build/fourstate}/banks$banks
mkdir -p "$out"

# Set the bank count as the top's default in a copy of the RTL
mkdir -p "$out/rtl"
cp "$rtl"/*.v "$out/rtl/"
sed -i "s/parameter\( *integer\)\? *BANKS *= *[0-9]*/parameter BANKS = $banks/" "$out/rtl/btb.v"

status=0
for test in reset basic config; do
    log="$out/$test.log"
    echo "fourstate: banks $banks, test $test"
    if ! poppy sim --top btb_tb --timescale 1ns/1ps --threads 4 \
            model/btb_model.sv tb/btb_tb.sv "$out"/rtl/*.v tb/cells/*.v \
            +test=$test +banks=$banks +period_ns=0.90909 > "$log" 2>&1; then
        echo "fourstate: FAIL banks $banks test $test (see $log)"
        grep -m3 -i "unknown\|error\|fail" "$log" || true
        status=1
        continue
    fi
    if [ "$(grep -v '^ *$' "$log" | tail -1)" != "BENCH PASS" ]; then
        echo "fourstate: FAIL banks $banks test $test, no BENCH PASS (see $log)"
        status=1
        continue
    fi
    echo "fourstate: PASS banks $banks test $test"
done
exit $status
