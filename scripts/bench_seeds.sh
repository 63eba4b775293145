#!/usr/bin/env bash
# Usage: bench_seeds.sh NAME BENCH OUT JOBS SECONDS TEST...
# Runs every test at bench seeds 1 to 8 from Verilator's default start values, and at bench seed 1
# from all ones and from random start values at three simulator seeds. A run passes when it exits
# in time and its last line, apart from the simulator's own lines that start with "- ", is BENCH
# PASS, with no failure line anywhere in its log.
set -u

name=$1
bench=$2
out=$3
jobs=$4
seconds=$5
shift 5

fail() {
    echo "$name: FAIL, $1"
    exit 1
}

[ -x "$bench" ] || fail "no bench at $bench"
[ $# -gt 0 ] || fail "no test named"
rm -rf "$out"
mkdir -p "$out"

# run list: name and plusargs
runs=$out/runs.txt
for test in "$@"; do
    for seed in 1 2 3 4 5 6 7 8; do
        echo "test=$test,seed=$seed +verilator+seed+1 +test=$test +seed=$seed"
    done
    echo "test=$test,start=ones +verilator+rand+reset+1 +verilator+seed+1 +test=$test +seed=1"
    for start in 1 2 3; do
        echo "test=$test,start=random$start +verilator+rand+reset+2 +verilator+seed+$start +test=$test +seed=1"
    done
done > "$runs"

run_one() {
    local run=$1
    shift
    local status=0
    timeout "$seconds" "$bench" +verilator+quiet "$@" > "$out/$run.log" 2>&1 || status=$?
    echo "$status" > "$out/$run.exit"
}

while read -r run plusargs; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    # plusargs hold no spaces inside an argument
    # shellcheck disable=SC2086
    run_one "$run" $plusargs &
done < "$runs"
wait

total=0
failed=0
while read -r run plusargs; do
    total=$((total + 1))
    log=$out/$run.log
    result=PASS
    reason=""
    if [ ! -s "$out/$run.exit" ] || [ ! -f "$log" ]; then
        result=FAIL
        reason="no result"
    elif [ "$(cat "$out/$run.exit")" = 124 ]; then
        result=FAIL
        reason="timed out after $seconds s"
    elif [ "$(cat "$out/$run.exit")" != 0 ]; then
        result=FAIL
        reason="exit $(cat "$out/$run.exit")"
    elif grep -q -E "BENCH FAIL|%Error|Assertion failed|%Fatal" "$log"; then
        result=FAIL
        reason=$(grep -m 1 -E "BENCH FAIL|%Error|Assertion failed|%Fatal" "$log" | cut -c 1-160)
    elif [ "$(grep -v -E '^\s*$|^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
        result=FAIL
        reason="last line is not BENCH PASS"
    fi
    [ $result = PASS ] || failed=$((failed + 1))
    echo "$run: $result${reason:+ ($reason)}"
done < "$runs"

[ "$total" -gt 0 ] || fail "no run"
if [ $failed -ne 0 ]; then
    echo "$name: FAIL, $failed of $total runs failed"
    exit 1
fi
echo "$name: PASS, $total runs"
