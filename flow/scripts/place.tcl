# ============================================================================
# place.tcl
# Repair, legalization and the placed abstract
# ============================================================================
source flow/scripts/platform.tcl

read_db $out_dir/4_2_stitch.odb
read_constraints $::env(SDC_FUNC)
apply_dont_use
set_parasitic_estimates
check_constraints

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_setup $::env(SETUP_MARGIN)
global_connect
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_legal_placement
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_constraints

# ----------------------------------------------------------------------------
# Reports and views
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_stage_timing 4_3_place

write_stage 4_3_place

# The placed abstract lets the top's floorplan start before the tile is
# routed. The hand-off abstract comes from the routed tile.
write_abstract_lef -bloat_occupied_layers $out_dir/4_3_place.lef
