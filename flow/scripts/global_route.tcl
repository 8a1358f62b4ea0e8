# ============================================================================
# global_route.tcl
# Global routing and repair on its parasitics
# ============================================================================
source flow/scripts/platform.tcl
source flow/scripts/post_tree.tcl

read_stage 5_cts
apply_dont_use
set_parasitic_estimates
estimate_parasitics -placement
read_tree_constraints
check_constraints

# The top clears the strap stacks beside its unload pins first.
set figures {overflow 0 ""}
if {[has_trunk]} {
    set removed [clear_strip_stacks]
    puts "$removed strap stack shapes removed beside the unload pins"
    lappend figures "stack shapes removed" $removed ""
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)

# Without -allow_congestion the router stops with an error on any overflow.
utl::teeFileBegin $report_dir/6_1_grt_congestion.txt
global_route \
    -congestion_iterations $::env(GRT_ITERATIONS) \
    -congestion_report_file $report_dir/6_1_grt_overflow.rpt \
    -verbose
utl::teeFileEnd

estimate_parasitics -global_routing
report_stage_figures 6_1_grt_unrepaired

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_tree_setup
repair_hold
global_connect
detailed_placement
utl::teeFileAppendBegin $report_dir/6_1_grt_congestion.txt
global_route -end_incremental -verbose
utl::teeFileEnd

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_legal_placement
check_supply_pins
check_constraints

estimate_parasitics -global_routing
report_clock_tree 6_1_grt
if {[has_trunk]} {
    report_trunk 6_1_grt
}
report_design_area
report_stage_figures 6_1_grt $figures

write_stage 6_1_grt
