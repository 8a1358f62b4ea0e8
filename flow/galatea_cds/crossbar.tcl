# ============================================================================
# crossbar.tcl
# Crossbar path report of the placed top
# ============================================================================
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
