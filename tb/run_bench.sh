#!/bin/sh
# ----------------------------------------------------------------------------
# run_bench.sh : build the testbench in Verilator and run its tests
# ----------------------------------------------------------------------------

# Usage: tb/run_bench.sh [TEST ...]; every test when none is named.
# Runs from the project root, as the vector paths in the bench expect.

set -eu
cd "$(dirname "$0")/.."

build=build/tb/verilator
tests=${*:-"workload resets history window loop protocol extremes"}
mkdir -p "$build"

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
    --top-module cd_tracker_tb -Mdir "$build" -f tb/cd_tracker_tb.f > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "testbench build failed"
    exit 1
}

failed=0
for test in $tests; do
    log="$build/$test.log"
    start=$(date +%s.%N)
    "$build/Vcd_tracker_tb" "+test=$test" +period_ns=0.8888 > "$log" 2>&1 || true
    end=$(date +%s.%N)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    seconds=$(echo "$end - $start" | bc)
    printf '%-10s %6.2f s  %s\n' "$test" "$seconds" "${verdict:-no verdict}"
    grep -E '^FIGURE ' "$log" || true
    if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
        grep 'BENCH FAIL' "$log" | head -20
        failed=1
    fi
done
exit $failed
