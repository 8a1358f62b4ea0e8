#!/usr/bin/env bash
# ============================================================================
# signoff.sh
# Sign-off of both levels and the project's own scripts
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff/logs
passed=0
failed=0

step() {
    local name=$1
    shift
    local log=build/signoff/logs/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), see $log"
    fi
    grep -E '^SIGNOFF ' "$log" || true
}

jobs=${SIGNOFF_JOBS:-8}
part=${1:-top}

# ----------------------------------------------------------------------------
# The tile's run, first: the top's levels check reads it
# ----------------------------------------------------------------------------
# Its tally is kept in a file, so that the top's part counts it; this part
# itself always ends well, so that make goes on to build the top.
if [ "$part" = tile ]; then
    step signoff_tile signoff run signoff/cds_tile.toml --out build/signoff/cds_tile -j "$jobs"
    echo "$passed $failed" >build/signoff/logs/tile.tally
    exit 0
fi
if [ ! -f build/signoff/logs/tile.tally ]; then
    echo "FAIL signoff_tile: no tally in build/signoff/logs/tile.tally (run make signoff-tile)"
    failed=$((failed + 1))
else
    read -r tile_passed tile_failed <build/signoff/logs/tile.tally
    passed=$((passed + tile_passed))
    failed=$((failed + tile_failed))
    echo "signoff_tile: $tile_passed passed, $tile_failed failed (build/signoff/logs/signoff_tile.log)"
fi

# ----------------------------------------------------------------------------
# The command on the top
# ----------------------------------------------------------------------------
step signoff_top signoff run signoff/galatea_cds.toml --out build/signoff/galatea_cds -j "$jobs"
step handoff make handoff

# ----------------------------------------------------------------------------
# Project scripts
# ----------------------------------------------------------------------------
step floorplan make check-floorplan
step top_floorplan make check-top-floorplan
step scan_shift_tile make scan-shift-tile SCAN_TILE_DB=build/cds_tile/6_final.odb
step scan_shift_top make scan-shift-top SCAN_TILE_DB=build/cds_tile/6_final.odb SCAN_TOP_DB=build/galatea_cds/6_final.odb
step four_state bash tests/four_state.sh
step flat_timing make flat-timing
step clock_tree make check-clock-tree
step tile_clock_edge make check-tile-clock-edge
step handoff_sdc make check-handoff-sdc
step ir_instances make check-ir-instances
step power_window make check-power-window
step vt_mix make vt-mix-top VT_TOP_INPUT=build/galatea_cds/6_final.odb VT_TILE_INPUT=build/cds_tile/6_final.odb
step utilization_tile make utilization-tile UTIL_TILE_DB=build/cds_tile/6_2_route.odb
step utilization_top make utilization-top UTIL_TOP_DB=build/galatea_cds/6_2_route.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
