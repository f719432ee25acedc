#!/bin/sh
# Functional proof of one update queue mutant
set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)

usage() {
    echo "usage: tests/mutants/proof/run.sh CASE proved|fails"
    echo "cases: trigger-95, trigger-106, induction-95, induction-106, miter-99, miter-103"
    exit 2
}

[ $# -eq 2 ] || usage
case=$1
expect=$2
case $expect in proved|fails) ;; *) usage ;; esac

proof=$root/tests/mutants/proof
build=${MUTANT_PROOF_BUILD:-$root/build/mutants/proof}/$case
wall=${MUTANT_PROOF_WALL:-3600}
defines=""
copies=""
engine=${MUTANT_PROOF_ENGINE:-abc pdr}
depth=1

# Pick the harness and the proof copies of the queue
case $case in
    induction-*)
        number=${case#induction-}
        checks=$proof/trigger_$number.v
        [ -r "$checks" ] || { echo "mutant proof $case: no $checks"; exit 1; }
        copies="queue"
        defines="-DINVARIANTS"
        engine=${MUTANT_PROOF_ENGINE:-smtbmc yices}
        ;;
    trigger-*)
        number=${case#trigger-}
        checks=$proof/trigger_$number.v
        [ -r "$checks" ] || { echo "mutant proof $case: no $checks"; exit 1; }
        copies="queue"
        ;;
    miter-*)
        number=${case#miter-}
        patch=$root/tests/mutants/mutant_$number.patch
        [ -r "$patch" ] || { echo "mutant proof $case: no $patch"; exit 1; }
        copies="queue mutant"
        defines="-DMITER"
        ;;
    *) usage ;;
esac

rm -rf "$build"
mkdir -p "$build/src" || exit 1
src=$build/src

echo "mutant proof $case: writing the proof copies in $src"
for copy in $copies; do
    case $copy in
        queue)
            set --
            [ "$defines" = -DINVARIANTS ] && set -- --port proof_state:457 --append "$proof/queue_state.v"
            [ "${checks:-}" ] && set -- "$@" --append "$checks"
            python3 "$proof/prepare.py" rtl/btb_update_queue.v "$src/queue.v" "$@" ;;
        mutant)
            python3 "$proof/prepare.py" rtl/btb_update_queue.v "$src/mutant.v" \
                --patch "$patch" --rename btb_update_queue_mutant ;;
    esac || { echo "mutant proof $case: the proof copy could not be written"; exit 1; }
done
set --
[ "$defines" = -DINVARIANTS ] && set -- --port proof_state:18 --append "$proof/bank_state.v"
python3 "$proof/prepare.py" rtl/btb_bank.v "$src/bank.v" "$@" || exit 1
python3 "$proof/prepare.py" rtl/btb_config.v "$src/config.v" || exit 1
cp rtl/btb_hash.v "$proof/stubs.v" "$proof/harness.sv" "$proof/invariants.sv" "$src/" || exit 1

files=$(cd "$src" && ls | grep -v '^invariants.sv$')
{
    echo "[options]"
    echo "mode prove"
    echo "depth $depth"
    echo ""
    echo "[engines]"
    echo "$engine"
    echo ""
    echo "[script]"
    echo "read_verilog -formal -sv $defines $(echo $files)"
    echo "prep -top proof_top"
    echo ""
    echo "[files]"
    for file in $files invariants.sv; do echo "src/$file"; done
} > "$build/proof.sby"

# Run the engine on one core
echo "mutant proof $case: proving (wall budget $wall s)"
start=$(date +%s)
(cd "$build" && timeout "$wall" sby -f -d work proof.sby > sby.log 2>&1)
status=$?
seconds=$(($(date +%s) - start))
result=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$build/sby.log" | tail -1)
[ $status -eq 124 ] && result=TIMEOUT

# The engine's own FAIL stands where only the replay of its trace broke
if [ "$result" = ERROR ] && grep -q "engine_0: Status returned by engine: FAIL" "$build/sby.log"; then
    echo "mutant proof $case: the engine found a failing run, but its trace could not be replayed"
    result=FAIL
fi
echo "mutant proof $case: ${result:-no result} after $seconds s (see $build/sby.log)"

case $result in
    PASS) found=proved ;;
    FAIL) found=fails
          grep "Assert failed\|failed assertion\|trace" "$build/sby.log" | head -5 ;;
    *) tail -5 "$build/sby.log"
       echo "mutant proof $case: undecided, expected $expect"
       exit 1 ;;
esac
if [ "$found" != "$expect" ]; then
    echo "mutant proof $case: $found, expected $expect"
    exit 1
fi
echo "mutant proof $case: $found as expected ($seconds s)"
