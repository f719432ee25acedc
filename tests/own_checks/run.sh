#!/bin/sh
# Bad cases of the own checks' judge
set -u
cd "$(dirname "$0")/../.."
out=build/btb/own_checks_bad
python=${PYTHON_EXE:-python3}
make_command="make -f tests/own_checks/stand_in.mk OUT=$out"
status=0

fail() {
    echo "test-own-checks-bad: $1"
    status=1
}

rm -rf $out
mkdir -p $out

# Every kind of miss at once: the judge must exit non-zero
echo "test-own-checks-bad: twelve stand-in checks against eleven rows"
if $python flow/own_checks.py --make "$make_command" --jobs 3 --logs $out/all \
        tests/own_checks/checks.tsv tests/own_checks/pending > $out/all.log 2>&1; then
    fail "the judge passed a list with unlisted failures"
fi
for line in \
        "open: listed 0.613 ps over the budget of 0.5 ps at 214 pins: many update nets" \
        "open: better 0.613 ps over the budget" \
        "FAIL: unlisted " "  not listed: clock pins: FAIL 0.400 ps" \
        "FAIL: worse " "  worse than the listed 0.613 ps: clock pins: FAIL 0.700 ps" \
        "FAIL: cause " "  not listed: clock pins: FAIL 0.613 ps over the budget of 0.5 ps at 215 pins" \
        "FAIL: cannot " "  no figure to list: clock pins: FAIL cannot read" \
        "FAIL: crash " "  exit 2 without a FAIL line in its summary" \
        "FAIL: quiet " "  exit 0, but no summary line" \
        "FAIL: crash row cannot be read" \
        "FAIL: passing-listed passed, so its row must be removed" \
        "FAIL: no-such-check is no own check" \
        "FAIL: listed row covers no failure and must be removed" \
        "own checks: 4 passed, 2 open (listed), 6 failed, 4 rows in error" \
        "own checks: OPEN, 2 listed in tests/own_checks/pending: listed, better"; do
    grep -qF -- "$line" $out/all.log || fail "no line '$line'"
done
if grep -q "btb_eco:slack" $out/all.log; then
    fail "the judge read a row of the sign-off command"
fi
if [ "$(grep -c "^FAIL: " $out/all.log)" -ne 10 ]; then
    fail "$(grep -c "^FAIL: " $out/all.log) FAIL lines, not 10"
fi
if [ "$(cat $out/counted.txt 2>/dev/null)" != "run" ]; then
    fail "the held good check ran $(grep -c . $out/counted.txt 2>/dev/null) times, not once"
fi
grep -E "^(open|FAIL): |^own checks: [0-9]" $out/all.log

# Only a covered miss: the judge must exit 0 and say that it is open
echo "test-own-checks-bad: one passing and one listed check"
grep -E "^#|^(pass|listed)	" tests/own_checks/checks.tsv > $out/open.tsv
grep -E "^listed .*clock leaves$" tests/own_checks/pending > $out/open.pending
if ! $python flow/own_checks.py --make "$make_command" --logs $out/open $out/open.tsv $out/open.pending \
        > $out/open.log 2>&1; then
    fail "the judge failed a list that covers every failure"
fi
grep -qx "own checks: 1 passed, 1 open (listed), 0 failed" $out/open.log || fail "no count of one open check"
grep -qx "own checks: OPEN, 1 listed in $out/open.pending: listed" $out/open.log || fail "no OPEN line"
grep -E "^(open|FAIL): |^own checks: [0-9O]" $out/open.log

if [ $status -ne 0 ]; then
    echo "test-own-checks-bad: see $out/all.log and $out/open.log"
    exit 1
fi
echo "test-own-checks-bad: rejected as expected"
