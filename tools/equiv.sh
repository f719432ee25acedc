#!/bin/sh
# Equivalence proof against the RTL
set -u
cd "$(dirname "$0")/.."

fail() {
    echo "equiv: $1"
    echo "EQUIV FAIL"
    exit 5
}

scan=0
reset=0
functional=0
rtl=rtl
extra_hints=""
while [ $# -gt 0 ]; do
    case $1 in
        --scan) scan=1; shift ;;
        --reset) reset=1; shift ;;
        --functional) functional=1; shift ;;
        --rtl) [ $# -ge 2 ] || fail "--rtl needs a folder"; rtl=$2; shift 2 ;;
        --hints) [ $# -ge 2 ] || fail "--hints needs a folder"; extra_hints="$extra_hints $2"; shift 2 ;;
        *) break ;;
    esac
done
[ $# -eq 3 ] || fail "usage: tools/equiv.sh [--scan] [--reset] [--functional] [--rtl DIR] [--hints DIR]... NETLIST STAGES WORK"
netlist=$1
stages=$2
work=$3
threads=${THREADS:-4}
wall=${EQUIV_WALL:-1200}

[ -r "$netlist" ] || fail "no netlist $netlist"
[ -r "$stages/ladder.txt" ] || fail "no synthesis stages in $stages"
set -- "$rtl"/*.v
[ -r "$1" ] || fail "no RTL in $rtl"

# Work in the real folder, with every input one level below it. The checker
# refuses paths through a symbolic link and inputs beside its job file.
rm -rf "$work"
mkdir -p "$work/in" || fail "cannot make $work"
work=$(realpath "$work")
start=$(date +%s)

# Read the libraries from the layout settings: both Vt flavours, then the SRAMs
libs=$(echo 'source flow/config.tcl; puts [join [concat $slow_libs $macro_libs] " "]' | tclsh) \
    || fail "no Liberty list"
[ -n "$libs" ] || fail "no Liberty list"
lib_args=""
lib_list=""
for lib in $libs; do
    [ -r "$lib" ] || fail "no Liberty $lib"
    lib_args="$lib_args --lib $lib"
    lib_list="$lib_list${lib_list:+, }'$lib'"
done

# Write the reference at the bank count of synthesis
remove=""
[ $scan -eq 1 ] && remove="--remove-port scan_out"
echo "equiv: writing the reference from $rtl"
# shellcheck disable=SC2086
gatesyn ref --top btb -G BANKS=4 --threads "$threads" $lib_args $remove \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; fail "the reference could not be written"; }
grep -Ev '^(wire|module|file|box) ' "$work/in/findings.txt" | head -20 | sed 's/^/equiv: reference finding: /'

# Copy the netlist and the stages. With scan, scan_out leaves the port list
# and stays behind as a plain wire, since its chain has no twin in the RTL.
cp "$netlist" "$work/in/btb.v" || fail "cannot copy $netlist"
if [ $scan -eq 1 ]; then
    perl -0pi -e '
        s{(module\s+btb\s*\()(.*?)(\);)}{$1 . join(",\n    ", grep { $_ ne "scan_out" } map { s/^\s+|\s+$//gr } split(/,/, $2)) . $3}se;
        s{^\s*output\s*\[7:0\]\s*scan_out\s*;}{  wire [7:0] scan_out;}m' "$work/in/btb.v"
    if grep -Eq '^\s*output\s.*\bscan_out\b' "$work/in/btb.v" \
            || ! grep -Eq '^\s*wire \[7:0\] scan_out;' "$work/in/btb.v"; then
        fail "scan_out could not be taken off the netlist"
    fi
fi
cp -r "$stages" "$work/in/stages" || fail "cannot copy $stages"
hints="'in/stages'"
count=0
for folder in $extra_hints; do
    count=$((count + 1))
    [ -r "$folder/ladder.txt" ] || fail "no synthesis stages in $folder"
    cp -r "$folder" "$work/in/hints_$count" || fail "cannot copy $folder"
    hints="$hints, 'in/hints_$count'"
done

# Hold scan_en low, so that every scan flop loads its data pin. Without
# scan flops it still opens every clock gate, which is what --functional
# takes away.
constants=""
[ $scan -eq 1 ] || [ $functional -eq 1 ] && constants="constants: {scan_en: 0}"

# Start both designs from a reset where asked. rst_n is registered once
# before it clears the registers, so it is held low for two clock ticks.
reset_keys=""
[ $reset -eq 1 ] && reset_keys="reset: {rst_n: 0}
reset_cycles: 2"

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/btb.v', 'in/ref.v.boxes']
verilog_design1_top: 'btb'
verilog_design2_top: 'btb'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
$constants
$reset_keys
hints: [$hints]
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
trace_vcd: trace.vcd
EOF

# Run the proof. The outer time-out only catches a checker that overruns its
# own budget, and counts as a failure like any other end but exit 0.
echo "equiv: proving $netlist (wall budget $wall s, $threads threads)"
root=$(pwd)
cd "$work" || fail "cannot enter $work"
timeout $((wall + 120)) eqcheck --config job.yaml > run.log 2>&1
status=$?
verdict=$(sed -n 's/.*Verdict: //p' run.log | tail -1)
echo "equiv: verdict ${verdict:-missing} ($(($(date +%s) - start)) s)"
if [ $status -ne 0 ]; then
    tail -20 run.log

    # List the inputs of a difference, cycle by cycle from the reset
    if [ $status -eq 1 ]; then
        python3 "$root/tools/equiv_trace.py" "$work" "$work/counterexample.txt" \
            || echo "equiv: the difference has no readable trace"
    fi
    echo "equiv: exit $status, see $work/run.log"
    echo "EQUIV FAIL"
    exit $status
fi
case $verdict in
    EQUIVALENT*) echo "EQUIV PASS" ;;
    *) fail "exit 0 without a verdict of equivalence, see $work/run.log" ;;
esac
