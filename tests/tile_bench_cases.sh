#!/usr/bin/env bash
# ============================================================================
# tile_bench_cases.sh
# Tile bench cover and reset checks on broken inputs
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=${TILE_CASES_DIR:-build/tile_bench_cases}
blind_case=tests/cases/tile_blind_offset.args
address_case=tests/cases/tile_address_no_reset.patch
rm -rf "$out"
mkdir -p "$out"

for case_file in "$blind_case" "$address_case"; do
    if [ ! -s "$case_file" ]; then
        echo "tile_bench_cases: $case_file is missing or empty"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------
# The runs are short, so the C++ is compiled without optimization to halve
# the build time.
build_bench() {
    local dir=$1
    local rtl_dir=$2
    local rtl
    rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("designs/cds_tile.json"))["files"]))' "$rtl_dir")
    # shellcheck disable=SC2086
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-ZERODLY -O1 -CFLAGS -O0 -j 3 \
            --top-module cds_tile_tb --Mdir "$dir/obj" -o bench \
            tb/cells/*.v $rtl tests/cds_tile_tb.sv >"$dir/build.log" 2>&1; then
        tail -n 30 "$dir/build.log"
        echo "tile_bench_cases: the tile bench does not build in $dir"
        exit 1
    fi
}

run_bench() {
    local bench=$1
    local log=$2
    shift 2
    local status=0
    "$bench" "$@" +period_ns=0.941 >"$log" 2>&1 || status=$?
    grep -E ': cover, |^ERROR|^BENCH ' "$log" | head -n 8 || true
    echo "exit $status"
}

mkdir -p "$out/good" "$out/broken"
build_bench "$out/good" rtl

cp -r rtl "$out/broken/rtl"
if ! patch -s -p1 -d "$out/broken" <"$address_case"; then
    echo "tile_bench_cases: $address_case does not apply to rtl/"
    exit 1
fi
build_bench "$out/broken" "$out/broken/rtl"

# ----------------------------------------------------------------------------
# Blind offset
# ----------------------------------------------------------------------------
# The same run with the sensor draw must pass, so that only the offset
# makes the difference.
run_bench "$out/good/obj/bench" "$out/sensor.log" +test=burst +tile=2
if [ "$(grep -v -E '^(- |$)' "$out/sensor.log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "tile_bench_cases: +test=burst +tile=2 does not pass"
    exit 1
fi

read -r -a blind_args <"$blind_case"
run_bench "$out/good/obj/bench" "$out/blind.log" "${blind_args[@]}"

# Every result clamps at 0, so all 24 unclamped points and the clamp at 4095
# must be named, and nothing else may fail.
lanes=$(seq -s ', ' -f 'unclamped in lane %g' 0 23)
expected="BENCH FAIL cover points never hit: $lanes, clamped at 4095 (1 errors)"
if ! grep -q -x -F "$expected" "$out/blind.log"; then
    echo "tile_bench_cases: ${blind_args[*]} did not fail on exactly the 25 cover points it cannot hit"
    exit 1
fi
echo "tile_bench_cases: ${blind_args[*]} fails on its 25 unreachable cover points, as it must"

# ----------------------------------------------------------------------------
# Address register left out of the reset
# ----------------------------------------------------------------------------
reset_run=(+test=reset +tile=0 +seed=2)
run_bench "$out/good/obj/bench" "$out/reset.log" "${reset_run[@]}"
if [ "$(grep -v -E '^(- |$)' "$out/reset.log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "tile_bench_cases: ${reset_run[*]} does not pass on rtl/"
    exit 1
fi

run_bench "$out/broken/obj/bench" "$out/reset_broken.log" "${reset_run[@]}"
if ! grep -q -E '^BENCH FAIL out_addr [0-9]+ after rst_n, expected' "$out/reset_broken.log"; then
    echo "tile_bench_cases: ${reset_run[*]} did not fail first on out_addr after rst_n with $address_case"
    exit 1
fi
echo "tile_bench_cases: ${reset_run[*]} fails on out_addr after rst_n with $address_case, as it must"
