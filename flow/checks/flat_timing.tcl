# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its tiles' netlists
# ============================================================================
# One corner (FLAT_CORNER) and one mode (FLAT_MODE) a session. An empty
# FLAT_TOP_SPEF or FLAT_TILE_SPEF times that level without parasitics. The
# figures are still reported, but the run fails as incomplete. A named file
# that is missing stops the run.
set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set sdc        $::env(FLAT_SDC)
set report_dir $::env(FLAT_REPORT_DIR)
set tiles      {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
file mkdir $report_dir

proc fail {message} {
    puts "FAIL $message"
    puts "flat_timing $::mode $::corner: FAIL"
    exit 1
}

proc need {file} {
    if {![file isfile $file]} {
        fail "input $file is missing"
    }
    return $file
}

proc input_line {label file} {
    puts [format "read %-14s %s  %s" $label [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S"] $file]
}

# Run a command and fail on any STA warning, because OpenSTA only warns
# when a name in a netlist, SPEF or SDC matches nothing. Warning 1010 is
# kept out: clk and hclk share no period, and their crossings are bounded
# by set_max_delay.
proc quiet {label script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    set warnings [regexp -all -inline -line {^\[?WARNING.*$|^Warning(?: \d+)?:.*$} $text]
    set warnings [lsearch -all -inline -not -regexp $warnings {^Warning 1010:}]
    if {$failed} {
        puts -nonewline $text
        fail "$label: $message"
    }
    if {[llength $warnings]} {
        puts [join [lrange $warnings 0 9] "\n"]
        fail "$label: [llength $warnings] warnings"
    }
}

puts "flat timing of galatea_cds, corner $corner, mode $mode"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The kit's Liberty has timing groups on output pins (warning 1212), as
# in every flow stage. The SEQ files are read without the clock gates'
# condition (liberty.tcl), so that shift mode keeps the gated registers'
# clock.
source flow/checks/liberty.tcl
suppress_msg 1212
foreach lib $::env(LIBS_$corner) {
    need $lib
}
quiet "liberty" [list read_cell_liberty $::env(LIBS_$corner) $report_dir error]
puts "read liberty        [llength $::env(LIBS_$corner)] files of corner $corner"
if {[liberty_as_shipped]} {
    puts "                    SEQ files as shipped (LIBERTY_AS_SHIPPED=1), clock gates' condition kept"
}

set tile_netlist [need $::env(FLAT_TILE_NETLIST)]
set top_netlist  [need $::env(FLAT_TOP_NETLIST)]
quiet "tile netlist" [list read_verilog $tile_netlist]
quiet "top netlist" [list read_verilog $top_netlist]
input_line "tile netlist" $tile_netlist
input_line "top netlist" $top_netlist
quiet "link" {link_design -no_black_boxes galatea_cds}

set tile_count [llength [get_cells -quiet $tiles]]
if {$tile_count != [llength $tiles]} {
    fail "the top netlist holds $tile_count of the [llength $tiles] tiles"
}
set tile_cells [llength [get_cells -quiet u_tile0/*]]
set top_cells  [expr {[llength [get_cells *]] - $tile_count}]
puts [format "instances           %d in the top, %d in each tile" $top_cells $tile_cells]
if {$tile_cells == 0} {
    fail "the tiles hold no cells"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set parasitics {}
if {$::env(FLAT_TOP_SPEF) eq ""} {
    puts "read top SPEF       none: top nets are timed without parasitics"
} else {
    quiet "top SPEF" [list read_spef [need $::env(FLAT_TOP_SPEF)]]
    input_line "top SPEF" $::env(FLAT_TOP_SPEF)
    lappend parasitics top
}
if {$::env(FLAT_TILE_SPEF) eq ""} {
    puts "read tile SPEF      none: tile nets are timed without parasitics"
} else {
    foreach tile $tiles {
        quiet "tile SPEF" [list read_spef -path $tile [need $::env(FLAT_TILE_SPEF)]]
    }
    input_line "tile SPEF" $::env(FLAT_TILE_SPEF)
    puts "                    (read once for each of [join $tiles {, }])"
    lappend parasitics tiles
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures only with the tree marked as built.
set ::clock_tree_built 1
quiet "constraints" [list read_sdc [need $sdc]]
input_line "constraints" $sdc

# ----------------------------------------------------------------------------
# Clock edge at every register
# ----------------------------------------------------------------------------
# A register that no clock edge reaches is timed nowhere, and its paths
# drop out of every figure below without a word, so any one fails the check.
set unclocked [unclocked_register_pins]
set register_count [llength [all_registers -clock_pins]]
puts [format "registers           %d, %d without a clock edge" $register_count [llength $unclocked]]
foreach pin [lrange $unclocked 0 9] {
    puts "  no clock edge at $pin"
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# With both levels annotated, every driver with loads must carry
# parasitics. An unused input (ahb_hsize) has no net to annotate.
proc has_loads {name} {
    if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {$net eq ""} {
        return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0}]
}

if {[llength $parasitics] == 2} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name ne "" && ![string match "Found *" $name] && [has_loads $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        puts "unannotated drivers: [join [lrange $missing 0 9] {, }]"
        fail "[llength $missing] drivers with loads have no parasitics"
    }
    puts "parasitics          every driver with loads annotated"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

set setup_worst [ps [sta::worst_slack_cmd max]]
set setup_tns   [ps [sta::total_negative_slack_cmd max]]
set hold_worst  [ps [sta::worst_slack_cmd min]]
set hold_tns    [ps [sta::total_negative_slack_cmd min]]

# ----------------------------------------------------------------------------
# Slew at every cell input of both levels
# ----------------------------------------------------------------------------
# The top's sign-off reads a tile as its view, whose inputs carry no slew
# limit, so an edge that reaches a tile pin from a long wire of the top is
# judged nowhere but here: it drives the tile's input cell, whose Liberty
# limit stands in the flat netlist. Every pin over its limit is counted,
# the worst ten are listed, and any one fails the check.
proc slew_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set rows {}
    set lines 0
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
            lappend rows [list $pin $limit $slew $slack]
        } elseif {[regexp {VIOLATED} $line]} {
            fail "slew report line not understood: $line"
        }
    }
    return [lsort -real -index 3 $rows]
}
set slew_rows [slew_violations]
set slew_count [llength $slew_rows]
set slew_worst [expr {$slew_count ? [lindex $slew_rows 0 2] : "none"}]

# ----------------------------------------------------------------------------
# Edge at every output port
# ----------------------------------------------------------------------------
# The sign-off judges no port's edge. Each output port's edge at the SDC's
# load must stay within FLAT_PORT_EDGE_LIMIT (ps); the slow corner sets it.
set port_rows {}
foreach port [all_outputs] {
    set edge [get_property $port slew_max]
    if {![string is double -strict $edge]} {
        fail "output port [get_full_name $port] has no edge"
    }
    lappend port_rows [list [get_full_name $port] $edge]
}
set port_rows [lsort -real -decreasing -index 1 $port_rows]
set port_limit $::env(FLAT_PORT_EDGE_LIMIT)
set port_over 0
foreach row $port_rows {
    if {[lindex $row 1] > $port_limit} {
        incr port_over
    }
}
set port_worst [lindex $port_rows 0]

# ----------------------------------------------------------------------------
# Paths across the tile boundary
# ----------------------------------------------------------------------------

# A search through a list of pins is slow at this size (half a minute), so
# each direction is searched once for both path types.
set into_tiles {}
set out_of_tiles {}
foreach pin [get_pins -of_objects [get_cells $tiles]] {
    switch [get_property $pin direction] {
        input  { lappend into_tiles $pin }
        output { lappend out_of_tiles $pin }
    }
}

proc worst_slack {ends} {
    if {![llength $ends]} {
        return "none"
    }
    return [format %.1f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
}

# Path ends live only until the next search, so their slack and report
# are taken at once.
set options {-format full_clock_expanded -fields {slew capacitance fanout} -digits 1}
set boundary [dict create]
foreach direction {into out_of} pins [list $into_tiles $out_of_tiles] {
    set ends [find_timing_paths -through $pins -path_delay min_max -group_path_count 5 -endpoint_path_count 1]
    foreach side {max min} {
        set chosen {}
        foreach end $ends {
            if {[$end min_max] eq $side} {
                lappend chosen $end
            }
        }
        dict set boundary $side,$direction,slack [worst_slack $chosen]

        set format_options $options
        sta::parse_report_path_options report_path_ends format_options full 0
        sta::redirect_string_begin
        if {[llength $chosen]} {
            sta::report_path_ends $chosen
        } else {
            puts "No paths found."
        }
        dict set boundary $side,$direction,report [sta::redirect_string_end]
    }
}

set figures [list \
    "setup worst slack"         $setup_worst \
    "setup TNS"                 $setup_tns \
    "hold worst slack"          $hold_worst \
    "hold TNS"                  $hold_tns \
    "setup into the tiles"      [dict get $boundary max,into,slack] \
    "setup out of the tiles"    [dict get $boundary max,out_of,slack] \
    "hold into the tiles"       [dict get $boundary min,into,slack] \
    "hold out of the tiles"     [dict get $boundary min,out_of,slack] \
    "slew over its limit"       $slew_worst]
foreach {label value} $figures {
    puts [format "%-26s %10s ps" $label $value]
}
puts [format "%-26s %10d" "pins over their slew limit" $slew_count]
foreach row [lrange $slew_rows 0 9] {
    puts [format "  slew %7.1f ps, limit %6.1f ps at %s" [lindex $row 2] [lindex $row 1] [lindex $row 0]]
}
puts [format "%-26s %10.1f ps at %s, limit %s ps, %d over it" "output port edge" \
    [lindex $port_worst 1] [lindex $port_worst 0] $port_limit $port_over]

# ----------------------------------------------------------------------------
# Path report
# ----------------------------------------------------------------------------
set report $report_dir/flat_${mode}_${corner}.txt
sta::redirect_file_begin $report
puts "flat timing of galatea_cds, corner $corner, mode $mode"
puts [format "registers           %d, %d without a clock edge" $register_count [llength $unclocked]]
foreach pin $unclocked {
    puts "  no clock edge at $pin"
}
foreach {label value} $figures {
    puts [format "%-26s %10s ps" $label $value]
}
puts [format "%-26s %10d" "pins over their slew limit" $slew_count]
foreach row $slew_rows {
    puts [format "  slew %7.1f ps, limit %6.1f ps at %s" [lindex $row 2] [lindex $row 1] [lindex $row 0]]
}
set listed 0
puts "\noutput port edges over $port_limit ps and the ten slowest"
foreach row $port_rows {
    if {[lindex $row 1] > $port_limit || [incr listed] <= 10} {
        puts [format "  edge %7.1f ps at %s" [lindex $row 1] [lindex $row 0]]
    }
}
foreach side {max min} {
    puts "\nworst $side paths"
    report_checks -path_delay $side -group_path_count 5 {*}$options
    foreach direction {into out_of} {
        puts "\nworst $side paths [string map {_ " "} $direction] the tiles"
        puts -nonewline [dict get $boundary $side,$direction,report]
    }
}
sta::redirect_file_end
puts "paths in $report"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failed {}
if {[llength $unclocked]} {
    lappend failed clocks
    puts "FAIL clocks: [llength $unclocked] of $register_count registers without a clock edge"
}
if {$setup_worst < 0} {
    lappend failed setup
    puts "FAIL setup: worst slack $setup_worst ps"
}
if {$hold_worst < 0} {
    lappend failed hold
    puts "FAIL hold: worst slack $hold_worst ps"
}
if {$slew_count > 0} {
    lappend failed slew
    puts "FAIL slew: $slew_count pins over their limit, worst $slew_worst ps"
}
if {$port_over > 0} {
    lappend failed port_edges
    puts [format "FAIL port_edges: %d output ports over %s ps, worst %.1f ps at %s" \
        $port_over $port_limit [lindex $port_worst 1] [lindex $port_worst 0]]
}
# A level timed without parasitics leaves the check incomplete.
foreach level {top tiles} {
    if {$level ni $parasitics} {
        lappend failed "no $level parasitics"
        puts "FAIL parasitics: none read for the $level"
    }
}
if {[llength $failed]} {
    puts "flat_timing $mode $corner: FAIL ([join $failed {, }])"
    exit 1
}
puts "flat_timing $mode $corner: PASS"
