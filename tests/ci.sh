#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Runs every project test and prints the tally
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
    fi
}



# ----------------------------------------------------------------------------
# Function: lock, design and bench at both levels, mutants at the top
# ----------------------------------------------------------------------------
step top_bench signoff run signoff/galatea_cds.toml --only lock,design,bench --out build/ci/top_bench
step tile_bench signoff run signoff/cds_tile.toml --only lock,design,bench --out build/ci/tile_bench
step top_coverage_mutants signoff run signoff/galatea_cds.toml --only coverage,mutants --out build/ci/top_coverage_mutants
step tile_coverage_mutants signoff run signoff/cds_tile.toml --only coverage,mutants --out build/ci/tile_coverage_mutants
step power_window make check-power-window POWER_WINDOW_LOG=build/ci/top_bench/bench/run.test=workload.log
step power_window_fails make check-power-window-bad POWER_WINDOW_LOG=build/ci/top_bench/bench/run.test=workload.log
step liberty_clock_gate make check-liberty-gate
step liberty_clock_gate_fails make check-liberty-gate-bad
step skid_equivalence bash tests/skid_equivalence.sh
step skid_equivalence_fails bash tests/skid_equivalence.sh --must-fail tests/cases/skid_equivalence/pointer_dropped.sed
step mutant_ports make mutant-ports
step mutant_ports_fails make mutant-ports-bad
step bench_cover bash tests/bench_cover.sh
step tile_bench_cases bash tests/tile_bench_cases.sh
step model python3 -m pytest -q tests/
step four_state bash tests/four_state.sh
step lanes12 bash tests/lanes12.sh

# ----------------------------------------------------------------------------
# Flow: tile through global placement, top synthesis
# ----------------------------------------------------------------------------
step flow make ci-flow
step tile_early signoff run signoff/cds_tile.toml --early build/cds_tile/4_1_gpl.odb --out build/ci/tile_early
step top_early signoff run signoff/galatea_cds.toml --early build/galatea_cds/1_synth.v --out build/ci/top_early
step floorplan_check make check-floorplan
step floorplan_check_fails make check-floorplan-bad
step top_floorplan_check make check-top-floorplan-early
step top_floorplan_check_fails make check-top-floorplan-early-bad

# ----------------------------------------------------------------------------
# Netlist checks on the placed tile: scan shift, Vt mix, utilization
# ----------------------------------------------------------------------------
step scan_shift_tile make scan-shift-tile SCAN_TILE_DB=build/cds_tile/4_3_place.odb
step scan_shift_fails make scan-shift-bad SCAN_TILE_DB=build/cds_tile/4_3_place.odb
step vt_mix_tile make vt-mix-tile VT_TILE_INPUT=build/cds_tile/4_3_place.odb
step vt_mix_fails make vt-mix-bad
step utilization_tile make utilization-tile UTIL_TILE_DB=build/cds_tile/4_3_place.odb
step utilization_fails make utilization-bad UTIL_TILE_DB=build/cds_tile/4_3_place.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
