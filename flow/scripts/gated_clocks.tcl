# ============================================================================
# gated_clocks.tcl
# One buffer per register group behind each clock gate
# ============================================================================

# Centre of the cells of a list of pins, in database units
proc pin_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Halves a list of pins across the longer side of their box until each
# group holds at most limit pins.
proc split_pins {iterms limit} {
    if {[llength $iterms] <= $limit} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_pins [lrange $sorted $half end] $limit]]
}

# Every clock gate's output net is cut into groups of registers by place,
# and each group gets one buffer at its centre. Returns the buffer count.
proc buffer_gated_clocks {cell limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set sinks {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend sinks $iterm
            }
        }
        foreach group [split_pins $sinks $limit] {
            lassign [pin_centre $group] x y
            set pins [lmap iterm $group {
                get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            }]
            insert_buffer \
                -buffer_cell $cell \
                -load_pins   $pins \
                -location    [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name clk_gate_buffer$count \
                -net_name    clk_gate_group$count
            incr count
        }

        # A pin that the name lookup missed would stay on the gate.
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm getInst] ne $inst && ![string match clk_gate_buffer* [[$iterm getInst] getName]]} {
                error "[[$iterm getInst] getName] is still driven by clock gate [$inst getName]"
            }
        }
    }
    return $count
}
