#!/bin/sh
# Scan shift run on the final netlist
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
def=${SCAN_DEF:-$root/build/btb/final/btb.def}
build=${SCAN_BUILD:-$root/build/btb/scan}
netlist=${SCAN_NETLIST:-}
extra=${SCAN_PLUSARGS:-}
required=${SCAN_REQUIRED:-}
threads=${THREADS:-4}
check=${CHECK:-openroad -no_init -threads $threads -exit}

fail() {
    echo "scan shift: $1"
    echo "SCAN SHIFT FAIL"
    exit 1
}

elapsed() {
    echo "$1 $(date +%s)" | awk '{printf "%d s", $2 - $1}'
}

mkdir -p "$build"

# Write the netlist of the final layout, unless one is given
start=$(date +%s)
if [ -z "$netlist" ]; then
    [ -r "$def" ] || fail "no final DEF $def"
    netlist=$build/btb.v
    echo "scan shift: writing the netlist of $def"
    # shellcheck disable=SC2086
    DEF=$def NETLIST=$netlist $check tests/scan/write_netlist.tcl > "$build/netlist.log" 2>&1 || {
        tail -20 "$build/netlist.log"
        fail "the netlist could not be written"
    }
    grep "^scan netlist" "$build/netlist.log"
fi
[ -r "$netlist" ] || fail "no netlist $netlist"
echo "scan shift: netlist $netlist ($(elapsed "$start"))"

# Trace the chains from scan_in to scan_out
start=$(date +%s)
rm -f "$build/chain.args"
NETLIST=$netlist CHAIN_ARGS=$build/chain.args REQUIRED_FLOPS=$required tclsh tests/scan/trace_chains.tcl \
    > "$build/trace.log" 2>&1
traced=$?
cat "$build/trace.log"
[ -r "$build/chain.args" ] || fail "the chain trace gave no lengths"
if [ $traced -ne 0 ]; then
    echo "scan shift: the chain trace failed, shifting with its lengths all the same"
fi
echo "scan shift: trace done ($(elapsed "$start"))"

# Make the cell models from the kit's slow Liberty. The clock gate has no
# function there, so its own model comes from tb/cells.
start=$(date +%s)
libs=$(echo 'source flow/config.tcl; puts [join $slow_libs " "]' | tclsh) || fail "no Liberty list"
[ -n "$libs" ] || fail "no Liberty list"
reads=""
for lib in $libs; do
    [ -r "$lib" ] || fail "no Liberty $lib"
    reads="$reads read_liberty -ignore_miss_func $lib;"
done
yosys -q -p "$reads write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 || {
    tail -20 "$build/cells.log"
    fail "the cell models could not be made"
}
echo "scan shift: $(grep -c '^module' "$build/cells.v") cell models from $(echo "$libs" | wc -w) Liberty files ($(elapsed "$start"))"

# Build the testbench around the netlist
start=$(date +%s)
echo "scan shift: building in $build/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP \
    --x-assign unique --x-initial unique -j "$threads" \
    --top-module scan_shift_tb --Mdir "$build/obj" -o scan_shift_tb \
    tests/scan/scan_shift_tb.sv "$netlist" "$build/cells.v" \
    tb/cells/ICGx1_ASAP7_75t_L.v tb/cells/fakeram_256x64.v tb/cells/fakeram_256x128.v \
    > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    fail "the testbench did not build"
}
echo "scan shift: built ($(elapsed "$start"))"

# Shift the patterns through every chain. Given plusargs come first, so
# that they win over the traced ones.
start=$(date +%s)
# shellcheck disable=SC2086
timeout 600 "$build/obj/scan_shift_tb" $extra $(cat "$build/chain.args") \
    +verilator+rand+reset+2 > "$build/shift.log" 2>&1
status=$?
grep -v '^SCAN SHIFT' "$build/shift.log"
echo "scan shift: simulation exit $status ($(elapsed "$start"))"
if [ $traced -ne 0 ] || [ $status -ne 0 ] || ! grep -qx "SCAN SHIFT PASS" "$build/shift.log" ||
        grep -q "SCAN SHIFT FAIL" "$build/shift.log"; then
    echo "SCAN SHIFT FAIL"
    exit 1
fi
echo "SCAN SHIFT PASS"
