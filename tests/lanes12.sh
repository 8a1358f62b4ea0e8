#!/usr/bin/env bash
# ============================================================================
# lanes12.sh
# Testbench runs with 12-lane tiles
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=${LANES12_DIR:-build/lanes12}
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-ZERODLY -O1 -j 4 +define+CDS_TILE_LANES=12 \
        --top-module galatea_cds_tb --Mdir "$out/obj" -o bench \
        tb/cells/*.v $rtl $bench >"$out/build.log" 2>&1; then
    tail -n 30 "$out/build.log"
    echo "lanes12: the bench does not build"
    exit 1
fi

# ----------------------------------------------------------------------------
# Drain burst
# ----------------------------------------------------------------------------
status=0
"$out/obj/bench" +test=workload +period_ns=0.941 >"$out/run.log" 2>&1 || status=$?
cat "$out/run.log"

verdict=$(grep -v -E '^(- |FIGURE |SIGNOFF |$)' "$out/run.log" | tail -n 1)
figure=$(awk '$1 == "FIGURE" && $2 == "codes_per_cycle" {value = $3} END {print value}' "$out/run.log")

if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$out/run.log"; then
    echo "lanes12: the drain burst failed (exit $status, last line: $verdict)"
    exit 1
fi
if [ -z "$figure" ] || ! awk -v value="$figure" 'BEGIN {exit !(value >= 96)}'; then
    echo "lanes12: codes per cycle ${figure:-missing}, below 96"
    exit 1
fi
echo "lanes12: BENCH PASS, $figure codes per cycle"

# ----------------------------------------------------------------------------
# Holds
# ----------------------------------------------------------------------------
# Bank stalls, catch-up steps and random traffic reach the upper register
# and the second entry's move to the head, which the drain burst never does.
for run in "+test=bank_stall" "+test=unload_gap" "+test=random +seed=1"; do
    name=$(echo "$run" | tr -c 'a-z0-9\n' '_')
    status=0
    # shellcheck disable=SC2086
    "$out/obj/bench" $run +period_ns=0.941 >"$out/$name.log" 2>&1 || status=$?
    verdict=$(grep -v -E '^(- |FIGURE |SIGNOFF |$)' "$out/$name.log" | tail -n 1)
    if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$out/$name.log"; then
        tail -n 20 "$out/$name.log"
        echo "lanes12: $run failed (exit $status, last line: $verdict)"
        exit 1
    fi
    echo "lanes12: $run BENCH PASS"
done
