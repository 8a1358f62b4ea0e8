# ============================================================================
# detail_route.tcl
# Top detailed routing, its markers kept for sign-off
# ============================================================================
source flow/scripts/platform.tcl
source flow/scripts/post_tree.tcl
source flow/galatea_cds/trunk.tcl

read_db $out_dir/6_1_grt.odb
source flow/galatea_cds/tile_views.tcl
apply_dont_use
set_parasitic_estimates
if {![grt::have_routes]} {
    error "6_1_grt.odb holds no global route"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

detailed_route \
    -output_drc $report_dir/6_2_route_drc.rpt \
    -droute_end_iter $::env(TOP_ROUTE_END_ITERATION) \
    -verbose 1
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Database and markers
# ----------------------------------------------------------------------------
# The database is kept even with markers, so that the later stages and the
# sign-off judge the rest of the top. Sign-off's routing and drc checks
# fail on every marker, and the count goes into the stage figures.
set markers [drt::detailed_route_num_drvs]
write_stage 6_2_route
if {$markers > 0} {
    puts "FAIL detailed routing ends with $markers markers, listed in $report_dir/6_2_route_drc.rpt"
}

# A bare check marks false violations at its tile edges. The fill stage
# holds its own check to these.
drt::check_drc -output_file $report_dir/6_2_route_checker.rpt

utl::teeFileBegin $report_dir/6_2_route_wire_length.txt
report_wire_length -detailed_route -summary
utl::teeFileEnd

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so it follows the saved database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/6_2_route.spef
read_spef $out_dir/6_2_route.spef
read_tree_constraints
report_trunk 6_2_route
report_design_area
report_stage_figures 6_2_route [list "router markers" $markers ""]
