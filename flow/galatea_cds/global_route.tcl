# ============================================================================
# global_route.tcl
# Top global routing and repair on its parasitics
# ============================================================================
source flow/scripts/platform.tcl
source flow/scripts/post_tree.tcl
source flow/galatea_cds/trunk.tcl

read_db $out_dir/5_cts.odb
source flow/galatea_cds/tile_views.tcl
apply_dont_use
set_parasitic_estimates
estimate_parasitics -placement
read_tree_constraints
check_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Strap stacks beside the unload pins
# ----------------------------------------------------------------------------
# The M7 straps over the unload strips drop to the outermost rail, and the
# landing pads of those stacks on M3 to M6 end 0.04 um from the unload pins
# at the die edge, so no route can leave the pins beside them. Over the
# tiles' width the stacks on that rail go. The rail keeps its stacks in the
# channels, at most one tile pitch apart, and the grid check below proves
# both nets whole.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set south_limit [expr {[$core yMin] + $row_height / 2}]
set north_limit [expr {[$core yMax] - $row_height / 2}]
set spans {}
for {set tile 0} {$tile < 4} {incr tile} {
    set box [[$block findInst u_tile$tile] getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
}
set rail_level [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
set strap_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]

set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMin] > $south_limit && [$box yMax] < $north_limit} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set over_tile 0
            foreach span $spans {
                if {[lindex $span 0] <= $x && $x <= [lindex $span 1]} {
                    set over_tile 1
                }
            }
            if {!$over_tile} {
                continue
            }
            if {[$box isVia]} {
                set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                set level [[$via getBottomLayer] getRoutingLevel]
                set cut [expr {$level >= $rail_level && $level < $strap_level}]
            } else {
                set level [[$box getTechLayer] getRoutingLevel]
                set cut [expr {$level > $rail_level && $level < $strap_level}]
            }
            if {$cut} {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
}
puts "$removed strap stack shapes removed beside the unload pins"
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment \
    $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) $::env(GRT_LAYER_ADJUSTMENT)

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
repair_timing -setup -setup_margin 0
repair_timing -setup -setup_margin $::env(POST_TREE_SETUP_MARGIN)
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
report_trunk 6_1_grt
report_design_area
report_stage_figures 6_1_grt [list overflow 0 "" "stack shapes removed" $removed ""]

write_stage 6_1_grt
