# ============================================================================
# place.tcl
# Repair, legalization and crossbar report of the top
# ============================================================================
source flow/scripts/platform.tcl

read_db $out_dir/4_2_stitch.odb
source flow/galatea_cds/tile_views.tcl
read_constraints $::env(SDC_FUNC)
apply_dont_use
set_parasitic_estimates
check_constraints

set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLOCK_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Edge buffers
# ----------------------------------------------------------------------------
# The tile's views take every input's setup and hold at the SDC's driving
# cell and set no slew limit, so a long wire of the top into a tile pin was
# judged nowhere: in run full-04, 324 tile pins had edges over 100 ps at SS
# and 59 input cells inside the tiles read up to 993 ps against their
# 320 ps limit in flat timing. A tile input whose driver lies more than
# TOP_EDGE_DISTANCE away therefore gets the driving cell of the views
# (TOP_TILE_INPUT_BUFFER) beside its pin, and an output port whose
# estimated edge is over TOP_PORT_EDGE_SLEW gets TOP_PORT_EDGE_BUFFER
# beside the port (scan_out[35] was driven from 469 um away, a 1,084 ps
# edge). The bank ports read up to 134 ps here, before repair, and keep
# their own buffers, so that their skew stays as it is. The wire ahead then ends on
# a kit cell, which repair_design below buffers to the kit's limit. Clock
# pins and tie nets are passed over.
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
set tile_edges 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin_name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $net eq "NULL" || $pin_name in $::env(TILE_CLOCKS)} {
            continue
        }
        if {[driver_distance $net [$iterm getBBox]] > $::env(TOP_EDGE_DISTANCE)} {
            set name [$inst getName]/$pin_name
            insert_buffer -buffer_cell $::env(TOP_TILE_INPUT_BUFFER) -load_pins [get_pins $name] \
                -location [pin_centre [$iterm getBBox]] \
                -buffer_name tile_edge_[string map {/ _ [ _ ] _} $name]
            incr tile_edges
        }
    }
}
estimate_parasitics -placement
set port_edges 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [driver_distance $net [$bterm getBBox]] < 0} {
        continue
    }
    set name [$bterm getName]
    set slew [get_property [get_ports $name] slew_max]
    if {$slew > $::env(TOP_PORT_EDGE_SLEW)} {
        insert_buffer -buffer_cell $::env(TOP_PORT_EDGE_BUFFER) -load_pins [get_ports $name] \
            -location [pin_centre [$bterm getBBox]] \
            -buffer_name port_edge_[string map {[ _ ] _} $name]
        puts [format "edge buffer at output port %s (%.1f ps)" $name $slew]
        incr port_edges
    }
}
puts "edge buffers: $tile_edges at tile inputs, $port_edges at output ports"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The configuration words cross the spine to all eight tiles and take
# their buffers here. With no margin at this stage one of them still read
# 325.5 ps of slew at SS after routing, against 320 (run full-01), so the
# margins of the later stages hold from placement on.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_setup $::env(SETUP_MARGIN)
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_legal_placement
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_stage_timing 4_3_place

# ----------------------------------------------------------------------------
# Crossbar path from the west tiles
# ----------------------------------------------------------------------------
# The worst path out of a west tile crosses the whole spine to a bank port
# register. Its cells count as the column slice while they lie over the
# tile's own column, and as the OR chain east of it.
proc crossbar_split {tile} {
    set block  [ord::get_db_block]
    set column [[$block findInst u_tile$tile] getBBox]
    set slice_east [ord::dbu_to_microns [$column xMax]]
    set slice_east [expr {$slice_east + $::env(TOP_CHANNEL) / 2}]

    sta::redirect_string_begin
    report_checks -through [get_pins u_tile$tile/out_*] -path_delay max \
        -scenes $::env(TIMING_CORNER) -fields {input_pin} -digits 1
    set text [sta::redirect_string_end]

    set parts [dict create "tile output" 0.0 wire 0.0 slice 0.0 "OR chain" 0.0 "register setup" 0.0]
    set endpoint ""
    set slack ""
    set arrival 1
    foreach line [split $text \n] {
        if {[regexp {data arrival time} $line]} {
            set arrival 0
        }
        if {[regexp {^Endpoint: (\S+)} $line -> endpoint]} {
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} $line -> setup]} {
            dict set parts "register setup" [expr {-$setup}]
            continue
        }
        if {!$arrival || ![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\(} $line -> delay pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq "" || [get_property $pin direction] eq "input"} {
            set part wire
        } elseif {[string match u_tile$tile/* $pin_name]} {
            set part "tile output"
        } else {
            set inst [$block findInst [file dirname $pin_name]]
            set box [$inst getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set part [expr {$x <= $slice_east ? "slice" : "OR chain"}]
        }
        dict set parts $part [expr {[dict get $parts $part] + $delay}]
    }
    if {$endpoint eq "" || $slack eq ""} {
        error "no timed path leaves u_tile$tile through its out_* pins"
    }

    set lines [list "u_tile$tile to $endpoint at $::env(TIMING_CORNER), ideal clocks"]
    set total 0.0
    dict for {part delay} $parts {
        lappend lines [format "  %-16s %8.1f ps" $part $delay]
        set total [expr {$total + $delay}]
    }
    lappend lines [format "  %-16s %8.1f ps" total $total]
    lappend lines [format "  %-16s %8.1f ps" slack $slack]
    return $lines
}

set report [open $report_dir/4_3_place_crossbar.txt w]
foreach tile {0 4} {
    foreach line [crossbar_split $tile] {
        puts $line
        puts $report $line
    }
}
close $report

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_stage 4_3_place
