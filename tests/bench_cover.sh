#!/usr/bin/env bash
# ============================================================================
# bench_cover.sh
# Result cover points of the top testbench, good and missed
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_COVER_DIR:-build/bench_cover}
cases=tests/cases/bench_cover_misses.txt
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-ZERODLY -O1 -j 3 \
        --top-module galatea_cds_tb --Mdir "$out/obj" -o bench \
        tb/cells/*.v $rtl $bench >"$out/build.log" 2>&1; then
    tail -n 30 "$out/build.log"
    echo "bench_cover: the bench does not build"
    exit 1
fi

run() {
    local log=$1
    shift
    local status=0
    "$out/obj/bench" "$@" +period_ns=0.941 >"$log" 2>&1 || status=$?
    echo "$status"
}

# ----------------------------------------------------------------------------
# Good draw
# ----------------------------------------------------------------------------
status=$(run "$out/workload.log" +test=workload)
verdict=$(grep -v -E '^(- |FIGURE |SIGNOFF |$)' "$out/workload.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$out/workload.log"; then
    tail -n 20 "$out/workload.log"
    echo "bench_cover: the workload fails with the normal draw (exit $status)"
    exit 1
fi
grep 'cover:' "$out/workload.log"

# ----------------------------------------------------------------------------
# Missed points
# ----------------------------------------------------------------------------
if [ ! -s "$cases" ]; then
    echo "bench_cover: $cases is missing or empty"
    exit 1
fi

failures=0
count=0
while IFS= read -r line; do
    case "$line" in
        '#'* | '') continue ;;
    esac
    if [[ "$line" != *'|'* ]]; then
        echo "bench_cover: unparsed line in $cases: $line"
        exit 1
    fi
    plusargs=$(echo "${line%%|*}" | xargs)
    message=$(echo "${line#*|}" | xargs)
    if [ -z "$plusargs" ] || [ -z "$message" ]; then
        echo "bench_cover: unparsed line in $cases: $line"
        exit 1
    fi
    count=$((count + 1))
    log="$out/case$count.log"
    # shellcheck disable=SC2086
    status=$(run "$log" $plusargs)
    if grep -q 'BENCH FAIL' "$log" && grep -q -F "ERROR" "$log" && grep -F "ERROR" "$log" | grep -q -F "$message"; then
        echo "bench_cover: $plusargs fails as expected: $message"
    else
        tail -n 10 "$log"
        echo "bench_cover: $plusargs does not fail with '$message' (exit $status)"
        failures=$((failures + 1))
    fi
done <"$cases"

if [ "$count" -eq 0 ]; then
    echo "bench_cover: no case in $cases"
    exit 1
fi
if [ "$failures" -ne 0 ]; then
    echo "bench_cover: $failures of $count cases did not fail"
    exit 1
fi
echo "bench_cover: $count of $count cases fail on the missed point"
