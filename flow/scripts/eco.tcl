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

# Supply markers: the signal net and the marker's box in um.
proc supply_markers {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set markers {}
    foreach {match first second x1 y1 x2 y2} [regexp -all -inline \
            {srcs: net:(\S+) net:(\S+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        if {$first in {VDD VSS} && $second ni {VDD VSS}} {
            lappend markers [list $second $x1 $y1 $x2 $y2]
        } elseif {$second in {VDD VSS} && $first ni {VDD VSS}} {
            lappend markers [list $first $x1 $y1 $x2 $y2]
        }
    }
    return $markers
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
# Slew and capacitance are repaired on the extracted wires with a margin of
# their own, then setup misses with a margin for the sign-off's extraction.
# The cells that did not change stay where they are while the new and
# resized ones are legalized.
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_setup $::env(ECO_SETUP_MARGIN)
if {[sta::worst_slack -min] < 0} {
    repair_hold
}

# A marker between a signal and a supply is a pin under a strap's via
# stack. The signal's cells beside it move out of a keep-out over the stack
# while the placement is legalized.
set moved {}
set keep_outs {}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(ECO_KEEP_OUT) * $dbu)}]
foreach marker [supply_markers $report_dir/6_2_route_drc.rpt] {
    lassign $marker name x1 y1 x2 y2
    set x1 [expr {round($x1 * $dbu) - $margin}]
    set y1 [expr {round($y1 * $dbu) - $margin}]
    set x2 [expr {round($x2 * $dbu) + $margin}]
    set y2 [expr {round($y2 * $dbu) + $margin}]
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
    "nets routed again" [llength $reroute] "" \
    "router markers" $markers ""]
