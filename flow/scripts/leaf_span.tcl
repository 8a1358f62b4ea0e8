# ============================================================================
# leaf_span.tcl
# Bound the sink span of a clock's leaf nets
# ============================================================================

# Sinks of one leaf net: clock pins of registers, with their places in um.
# A net that drives anything else is no leaf and gives an empty list.
proc leaf_sinks {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            return {}
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    return $sinks
}

proc sink_span {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc driver_place {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    return {}
}

# A leaf net of the clock whose sinks span more than max_span um (half
# perimeter) is cut at the widest gap along its longer side. The group
# farther from its driver moves to the leaf net of the same clock whose
# driver is nearest, where that net's span stays within max_span too. The
# tree keeps its depth, so the moved sinks change their arrival by one
# leaf's spread only.
proc bound_leaf_spans {clock_net max_span} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        if {[string match "clknet_*_$clock_net" [$net getName]] && [llength [leaf_sinks $net]] > 0} {
            lappend leaves $net
        }
    }

    set moved 0
    foreach net $leaves {
        set sinks [leaf_sinks $net]
        if {[llength $sinks] < 2 || [sink_span $sinks] <= $max_span} {
            continue
        }

        # Widest gap along the longer side
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$dx >= $dy ? 1 : 2}]
        set sorted [lsort -real -index $axis $sinks]
        set cut 1
        set widest -1
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $i
            }
        }
        set low  [lrange $sorted 0 [expr {$cut - 1}]]
        set high [lrange $sorted $cut end]
        set driver [lindex [driver_place $net] [expr {$axis - 1}]]
        set low_mean  [expr {[tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]] / [llength $low]}]
        set high_mean [expr {[tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]] / [llength $high]}]
        set far [expr {abs($low_mean - $driver) > abs($high_mean - $driver) ? $low : $high}]
        set far_x [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / [llength $far]}]
        set far_y [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / [llength $far]}]

        # Nearest other leaf that still fits
        set best {}
        set best_distance {}
        foreach other $leaves {
            if {$other eq $net} {
                continue
            }
            lassign [driver_place $other] x y
            set distance [expr {abs($x - $far_x) + abs($y - $far_y)}]
            if {[sink_span [concat [leaf_sinks $other] $far]] > $max_span} {
                continue
            }
            if {$best eq "" || $distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts [format "leaf %s spans %.1f um and no other leaf takes its far %d sinks" \
                [$net getName] [sink_span $sinks] [llength $far]]
            continue
        }
        foreach sink $far {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $best
        }
        puts [format "leaf %s spans %.1f um: %d sinks to %s, whose driver is %.1f um away" \
            [$net getName] [sink_span $sinks] [llength $far] [$best getName] $best_distance]
        incr moved [llength $far]
    }
    return $moved
}
