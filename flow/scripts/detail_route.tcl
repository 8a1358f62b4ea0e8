# ============================================================================
# detail_route.tcl
# Detailed routing, markers and extracted timing
# ============================================================================
source flow/scripts/platform.tcl
source flow/scripts/post_tree.tcl

read_stage 6_1_grt
apply_dont_use
set_parasitic_estimates
if {![grt::have_routes]} {
    error "6_1_grt.odb holds no global route"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set markers [route_details $report_dir/6_2_route_drc.rpt]

# ----------------------------------------------------------------------------
# Database and markers
# ----------------------------------------------------------------------------
# With ROUTE_KEEP_MARKERS the database is kept even with markers, so that
# the later stages and the sign-off judge the rest of the level. Sign-off's
# routing and drc checks fail on every marker, and the count goes into the
# stage figures.
if {$markers > 0 && !$::env(ROUTE_KEEP_MARKERS)} {
    write_db $out_dir/6_2_route_failed.odb
    error "detailed routing ends with $markers markers, listed in $report_dir/6_2_route_drc.rpt"
}
write_stage 6_2_route
if {$markers > 0} {
    puts "detailed routing hands $markers markers to the ECO stage, listed in $report_dir/6_2_route_drc.rpt"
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
time_extracted 6_2_route
if {[has_trunk]} {
    report_trunk 6_2_route
}
report_design_area
report_stage_figures 6_2_route [list "router markers" $markers ""]
