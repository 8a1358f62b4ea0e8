# ============================================================================
# place.tcl
# Edge buffers, repair, legalization and the placed abstract
# ============================================================================
source flow/scripts/platform.tcl

read_stage 4_2_stitch
read_constraints $::env(SDC_FUNC)
apply_dont_use
set_parasitic_estimates
check_constraints

set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Edge buffers
# ----------------------------------------------------------------------------
# A hardened block's views take every input's setup and hold at the SDC's
# driving cell and set no slew limit, so a long wire into a block pin was
# judged nowhere: in run full-04, 324 tile pins had edges over 100 ps at SS
# and 59 input cells inside the tiles read up to 993 ps against their
# 320 ps limit in flat timing. A block input whose driver lies more than
# EDGE_BUFFER_DISTANCE away therefore gets the views' driving cell
# (BLOCK_INPUT_BUFFER) beside its pin. An output port gets PORT_EDGE_BUFFER
# beside its pin under the same rule: in run full-07 the port buffers of
# bank3_data sat up to 115 um from their pins, with 243 ps edges at SS.
# The wire ahead then ends on a kit cell, which repair_design below
# buffers to the kit's limit. Clock pins and tie nets are passed over.
proc pin_centre {box} {
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_distance {net box} {
    # -1 for a net without a driving cell or driven by a tie cell
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        return -1
    }
    lassign [pin_centre $box] x y
    lassign [pin_centre [[$driver getInst] getBBox]] driver_x driver_y
    return [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
}

set block [ord::get_db_block]
set block_edges 0
set port_edges 0
if {$::env(EDGE_BUFFER_DISTANCE) ne ""} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin_name [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $net eq "NULL" || $pin_name in $::env(BLOCK_CLOCK_PINS)} {
                continue
            }
            if {[driver_distance $net [$iterm getBBox]] > $::env(EDGE_BUFFER_DISTANCE)} {
                set name [$inst getName]/$pin_name
                insert_buffer -buffer_cell $::env(BLOCK_INPUT_BUFFER) -load_pins [get_pins $name] \
                    -location [pin_centre [$iterm getBBox]] \
                    -buffer_name tile_edge_[string map {/ _ [ _ ] _} $name]
                incr block_edges
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        if {[driver_distance $net [$bterm getBBox]] > $::env(EDGE_BUFFER_DISTANCE)} {
            set name [$bterm getName]
            insert_buffer -buffer_cell $::env(PORT_EDGE_BUFFER) -load_pins [get_ports $name] \
                -location [pin_centre [$bterm getBBox]] \
                -buffer_name port_edge_[string map {[ _ ] _} $name]
            incr port_edges
        }
    }
}
puts "edge buffers: $block_edges at block inputs, $port_edges at output ports"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $::env(PLACE_SLEW_MARGIN) -cap_margin $::env(PLACE_CAP_MARGIN)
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
foreach script $::env(PLACE_REPORTS) {
    source $script
}

write_stage 4_3_place

# The tile's placed abstract lets the top's floorplan start before the tile
# is routed. The hand-off abstract comes from the routed tile.
if {$::env(PLACE_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $out_dir/4_3_place.lef
}
