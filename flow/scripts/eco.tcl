# ============================================================================
# eco.tcl
# ECO on the routed database: last setup misses and markers
# ============================================================================
source flow/scripts/platform.tcl
source flow/scripts/post_tree.tcl

read_stage 6_2_route
apply_dont_use
set_parasitic_estimates
set block [ord::get_db_block]

# Signal nets named in a router marker report, supplies left out.
proc marker_nets {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
        }
    }
    return $nets
}

# Supply markers: the signal net, the supply net and the marker's box in um.
proc supply_markers {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set markers {}
    foreach {match first second x1 y1 x2 y2} [regexp -all -inline \
            {srcs: net:(\S+) net:(\S+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        if {$first in {VDD VSS} && $second ni {VDD VSS}} {
            lappend markers [list $second $first $x1 $y1 $x2 $y2]
        } elseif {$second in {VDD VSS} && $first ni {VDD VSS}} {
            lappend markers [list $first $second $x1 $y1 $x2 $y2]
        }
    }
    return $markers
}

# The supply's strap on ECO_STRAP_LAYER across a box (database units): the
# strap drops a via stack onto every rail of its net, so its width is the
# column that a signal wire on the lower layers cannot cross. Empty where
# no strap meets the box.
proc strap_over {block supply x1 y1 x2 y2} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq $::env(ECO_STRAP_LAYER)
                    && [$box xMin] <= $x2 && [$box xMax] >= $x1
                    && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
                return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return {}
}

# Drive strength in a kit cell's name (INVx2 2, BUFx4f 4, INVxp67 0.67),
# with its family and Vt: {family drive vt}, or empty for another name.
proc cell_drive {name} {
    if {![regexp {^(.+?)x(p?)([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $name -> family fraction digits vt]} {
        return {}
    }
    set drive [expr {$fraction eq "p" ? double("0.$digits") : double($digits)}]
    return [list $family $drive $vt]
}

# The smallest cell of a master's family and Vt, not barred from the
# flow, with at least the given drive; else its strongest one; empty if
# none is stronger than the master.
proc stronger_cell {master need} {
    lassign [cell_drive $master] family drive vt
    set best {}
    set best_drive 0
    set strongest {}
    set strongest_drive $drive
    foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        set barred 0
        foreach pattern $::env(PNR_DONT_USE) {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        set parsed [cell_drive $name]
        if {$barred || [lindex $parsed 0] ne $family} {
            continue
        }
        set other [lindex $parsed 1]
        if {$other >= $need && ($best eq {} || $other < $best_drive)} {
            set best $name
            set best_drive $other
        }
        if {$other > $strongest_drive} {
            set strongest $name
            set strongest_drive $other
        }
    }
    return [expr {$best ne {} ? $best : $strongest}]
}

# An instance by the name that a timing report prints: as printed, without
# its escapes, or with its brackets escaped, as the database may hold it.
proc find_instance {block name} {
    foreach candidate [list $name [string map {\\ {}} $name] \
            [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

# Max-slew report lines as a dict: pin -> {limit slew}, the worst of each pin.
proc slew_report {args} {
    sta::redirect_string_begin
    report_check_types -max_slew {*}$args -digits 4
    set text [sta::redirect_string_end]
    set pins [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((VIOLATED|MET)\)} $line -> pin limit slew]} {
            if {![dict exists $pins $pin] || $slew > [lindex [dict get $pins $pin] 1]} {
                dict set pins $pin [list $limit $slew]
            }
        }
    }
    return $pins
}

# Drivers whose slew on the extracted wires lies within the margin of the
# limit are sized up in their family, enough for the slew to clear the
# margin if it falls with the drive. repair_design above judges the wire
# of a net that it would change by its own estimate, and in run full-03 it
# left a configuration net of about 200 um at 324.5 ps against 320.
proc size_slow_drivers {block margin} {
    # The kit cells' limit less the margin is set on the whole design; a
    # pin with a tighter limit of its own (a hardened level's input) keeps
    # that one, and each pin is sized for the limit that the report gives it.
    set limit $::env(ECO_SLEW_LIMIT)
    set target [expr {$limit * (1.0 - $margin / 100.0)}]
    set_max_transition $target [current_design]
    set sized {}
    dict for {pin figures} [slew_report -violators] {
        lassign $figures pin_target slew
        set separator [string last / $pin]
        if {$separator < 0} {
            # A port: the limit is set on the kit cells' pins, and the
            # driver's pin is judged where it stands. A long wire to an
            # output port is mended by its pin's place or by buffers, not
            # by the driver's size.
            puts "slew [format %.1f $slew] ps at port $pin, left as it is"
            continue
        } else {
            set inst [find_instance $block [string range $pin 0 [expr {$separator - 1}]]]
            if {$inst eq "NULL"} {
                error "slew at $pin, whose instance is not in the database"
            }
            if {[[$inst getMaster] isBlock] && $pin_target >= $target} {
                # A hardened level's pin whose view sets no limit of its own:
                # the sign-off judges the driver's pin where it stands.
                continue
            }
            set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
            set net [$iterm getNet]
        }
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq {}} {
            puts "slew [format %.1f $slew] ps at $pin: its net is driven by a port, left as it is"
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst getName] in $sized} {
            continue
        }
        if {[cell_drive $master] eq {}} {
            puts "slew [format %.1f $slew] ps at $pin: driver [$inst getName] ($master) has no family to size in"
            continue
        }
        set need [expr {[lindex [cell_drive $master] 1] * $slew / $pin_target}]
        set stronger [stronger_cell $master $need]
        if {$stronger eq {}} {
            puts "slew [format %.1f $slew] ps at $pin: $master is the strongest of its family"
            continue
        }
        replace_cell [$inst getName] $stronger
        lappend sized [$inst getName]
        puts "slew [format %.1f $slew] ps at $pin: [$inst getName] $master -> $stronger"
    }
    set_max_transition $limit [current_design]
    puts "[llength $sized] drivers sized up for slew on the extracted wires (target [format %.1f $target] ps)"
}

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------
# With the design routed, the resizer times each net on its extracted
# parasitics (the routing stage's SPEF) until it changes the net, and on the
# global route after.
read_spef $out_dir/6_2_route.spef
read_tree_constraints
report_stage_figures 6_2_eco_before

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Input pins of the hardened levels (the tiles, at the top). A level's
# view takes each setup and hold value at the SDC's driving-cell edge and
# sets no slew limit on its inputs, so the repairs neither see a slow edge
# at such a pin nor the hold that the flat netlist needs there. The top's
# placement puts the driving cell beside every tile input with a long wire
# ahead; a pin still over the limit here gets a buffer as well. The new
# wire ahead of it has no extracted parasitics, so this is a last resort:
# on run full-04's routed top, 324 such buffers left 55 kit cells over
# their slew limit in flat timing.
proc hardened_inputs {block} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"
                    || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                continue
            }
            set name [$inst getName]/[[$iterm getMTerm] getName]
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                error "hardened input $name: [llength $pin] pins found in the timing graph"
            }
            lappend pins [list $name $pin]
        }
    }
    return $pins
}

# A cell beside a hardened input pin, on the pin's net: ECO_EDGE_BUFFER to
# give the pin a sharp edge, ECO_HOLD_CELL to delay it.
proc boundary_cell {block pin cell prefix} {
    set separator [string last / $pin]
    set inst [find_instance $block [string range $pin 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
        error "boundary pin $pin: no such instance"
    }
    set iterm [$inst findITerm [string range $pin [expr {$separator + 1}] end]]
    if {$iterm eq "NULL"} {
        error "boundary pin $pin: no such pin"
    }
    set box [$iterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [string map {/ _ [ _ ] _ . _} $pin]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name ${prefix}_$name -net_name ${prefix}_${name}_net
}

# Hardened inputs whose property lies beyond the limit (compare is > or <),
# each as its name, that value and the values of the further properties
proc inputs_beyond {block property compare limit {further {}}} {
    set chosen {}
    foreach entry [hardened_inputs $block] {
        lassign $entry name pin
        set value [get_property $pin $property]
        if {[expr "\$value $compare \$limit"]} {
            lappend chosen [list $name $value {*}[lmap other $further {get_property $pin $other}]]
        }
    }
    return $chosen
}

global_route -start_incremental

# Each hardened input whose extracted edge at the slow corner is over
# ECO_PIN_SLEW_LIMIT (ps) gets ECO_EDGE_BUFFER beside it first. The wire
# ahead of the buffer then ends on a kit cell, but the repairs below time
# it without parasitics, so only the final extraction and the sign-off
# judge that edge.
set edge_count 0
if {$::env(ECO_PIN_SLEW_LIMIT) ne ""} {
    set slow [inputs_beyond $block slew_max > $::env(ECO_PIN_SLEW_LIMIT)]
    foreach entry [lsort -real -decreasing -index 1 $slow] {
        lassign $entry name slew
        boundary_cell $block $name $::env(ECO_EDGE_BUFFER) edge
        puts [format "edge %6.1f ps at %s: %s beside it" $slew $name $::env(ECO_EDGE_BUFFER)]
        incr edge_count
    }
    puts "$edge_count hardened inputs over $::env(ECO_PIN_SLEW_LIMIT) ps given an edge buffer"
}

# Slew and capacitance are repaired on the extracted wires with a margin of
# their own, then setup misses with a margin for the sign-off's extraction.
# The cells that did not change stay where they are while the new and
# resized ones are legalized.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
size_slow_drivers $block $::env(ECO_SLEW_MARGIN)
repair_setup $::env(ECO_SETUP_MARGIN)
if {[sta::worst_slack -min] < 0} {
    repair_hold
}

# Each hardened input whose hold slack is under ECO_PIN_HOLD_MARGIN (ps)
# gets ECO_HOLD_CELL beside it, where its setup slack exceeds
# ECO_PIN_SETUP_RESERVE (ps); one short of that is listed and left. Flat
# timing reads such a pin some 16.5 ps worse than the view: 8.3 ps of the
# driving cell that the view's hold value holds, the rest the port
# reference and the tile's capture registers (run full-06, where
# unload2_data[214] read +15.1 ps here and -1.6 ps flat).
set hold_count 0
if {$::env(ECO_PIN_HOLD_MARGIN) ne ""} {
    set short [inputs_beyond $block slack_min < $::env(ECO_PIN_HOLD_MARGIN) slack_max]
    foreach entry [lsort -real -index 1 $short] {
        lassign $entry name hold setup
        if {$setup <= $::env(ECO_PIN_SETUP_RESERVE)} {
            puts [format "hold %6.1f ps at %s left: setup slack %.1f ps" $hold $name $setup]
            continue
        }
        boundary_cell $block $name $::env(ECO_HOLD_CELL) delay
        incr hold_count
    }
    foreach entry $short {
        set name [lindex $entry 0]
        puts [format "hold %6.1f -> %6.1f ps, setup %6.1f -> %6.1f ps at %s" [lindex $entry 1] \
            [get_property [get_pins $name] slack_min] [lindex $entry 2] \
            [get_property [get_pins $name] slack_max] $name]
    }
    puts "$hold_count hardened inputs under $::env(ECO_PIN_HOLD_MARGIN) ps of hold given a delay cell"
}

# A marker between a signal and a supply is a signal wire that meets a
# strap's via stack: its pins lie under the stack's column, whose pads on
# the lower layers repeat at every rail. The signal's cells there move out
# of a keep-out over the column (the strap's width and ECO_KEEP_OUT on each
# side, ECO_KEEP_OUT_Y above and below the marker) while the placement is
# legalized; where no strap covers the marker, the keep-out is the marker's
# box with ECO_KEEP_OUT all round. In run full-03 a keep-out of the marker's
# box alone left a net with two markers a row further up the same column.
set moved {}
set keep_outs {}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(ECO_KEEP_OUT) * $dbu)}]
set margin_y [expr {round($::env(ECO_KEEP_OUT_Y) * $dbu)}]
foreach marker [supply_markers $report_dir/6_2_route_drc.rpt] {
    lassign $marker name supply x1 y1 x2 y2
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    set x2 [expr {round($x2 * $dbu)}]
    set y2 [expr {round($y2 * $dbu)}]
    set strap [strap_over $block $supply $x1 $y1 $x2 $y2]
    if {[llength $strap]} {
        set x1 [expr {[lindex $strap 0] - $margin}]
        set x2 [expr {[lindex $strap 2] + $margin}]
        set y1 [expr {$y1 - $margin_y}]
        set y2 [expr {$y2 + $margin_y}]
    } else {
        set x1 [expr {$x1 - $margin}]
        set y1 [expr {$y1 - $margin}]
        set x2 [expr {$x2 + $margin}]
        set y2 [expr {$y2 + $margin}]
    }
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] eq "PLACED" && [$box xMin] < $x2 && [$box xMax] > $x1
                && [$box yMin] < $y2 && [$box yMax] > $y1 && $inst ni $moved} {
            lappend moved $inst
        }
    }
    lappend keep_outs [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
}

# A swap to another Vt of the same cell keeps its footprint and pins, so
# the cell stays where it is with its wires.
proc vt_swap {old new} {
    regsub {_ASAP7_75t_[A-Z]+$} $old {} old_cell
    regsub {_ASAP7_75t_[A-Z]+$} $new {} new_cell
    return [expr {$old ne $new && $old_cell eq $new_cell}]
}

set changed {}
set swapped 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [vt_swap [dict get $masters $name] $master] && $inst ni $moved} {
        incr swapped
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {![dict exists $masters $name] || [dict get $masters $name] ne $master || $inst in $moved} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach keep_out $keep_outs {
    odb::dbBlockage_destroy $keep_out
}
puts "[llength $moved] cells moved away from supply markers"

global_connect
check_legal_placement

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# Every signal net of a new or resized cell, and every net of a router
# marker, loses its wires; the router then routes only those.
set reroute [marker_nets $report_dir/6_2_route_drc.rpt]
set marker_count [llength $reroute]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $reroute} {
            lappend reroute [$net getName]
        }
    }
}
foreach name $reroute {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "marker net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[llength $changed] cells changed, $swapped swapped to another Vt, [llength $reroute] nets to route again ($marker_count from markers)"
# A few gcells near the moved cells may read overflow; the detailed router
# judges the wires themselves.
global_route -end_incremental -allow_congestion -verbose

# With nothing to route again the routed database stands as it is.
# The router can stop on a pin it finds no access point for (DRT-1231), on
# a net that was not touched. That net loses its wires too and the route
# runs again, at most three times.
if {[llength $reroute] > 0} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {route_details $report_dir/6_2_eco_drc.rpt} markers]
        set route_log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
            error $markers
        }
        set separator [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$separator - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "DRT-1231 at $pin_name, whose instance is not in the database"
        }
        set pin_net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
        puts "route again after DRT-1231 at $pin_name: net [$pin_net getName] loses its wires"
        set wire [$pin_net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend reroute [$pin_net getName]
    }
} else {
    file copy -force $report_dir/6_2_route_drc.rpt $report_dir/6_2_eco_drc.rpt
    set markers 0
}

# ----------------------------------------------------------------------------
# Database, markers and timing
# ----------------------------------------------------------------------------
# As in the routing stage, the database is kept with any marker left, and
# the sign-off's routing and drc checks fail on it.
write_stage 6_2_eco
if {$markers > 0} {
    puts "FAIL the ECO's detailed routing ends with $markers markers, listed in $report_dir/6_2_eco_drc.rpt"
}
drt::check_drc -output_file $report_dir/6_2_eco_checker.rpt

time_extracted 6_2_eco
if {[has_trunk]} {
    report_trunk 6_2_eco
}
report_design_area
report_stage_figures 6_2_eco [list \
    "cells changed" [llength $changed] "" \
    "Vt swaps" $swapped "" \
    "edge buffers at hardened inputs" $edge_count "" \
    "delay cells at hardened inputs" $hold_count "" \
    "nets routed again" [llength $reroute] "" \
    "router markers" $markers ""]
