# ============================================================================
# clock_tree.tcl
# Flat clk insertion and skew over tiles and top
# ============================================================================
# One corner and one mode a session, in sta: both routed netlists, the top's
# SPEF and each tile instance's own.
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)

# ----------------------------------------------------------------------------
# Netlists, views and parasitics
# ----------------------------------------------------------------------------
# The SEQ files are read without the clock gates' condition (liberty.tcl),
# so that shift mode keeps the gated registers' clock.
source flow/checks/liberty.tcl
proc stop {message} {
    puts "FAIL clock_tree $::mode $::corner: $message"
    exit 1
}
read_cell_liberty $::env(LIBS_$corner) $::env(CHECK_WORK_DIR) stop
if {[liberty_as_shipped]} {
    puts "SEQ files as shipped (LIBERTY_AS_SHIPPED=1), clock gates' condition kept"
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design galatea_cds

# The eight instances by name; cells that the flow names after a tile (tie
# cells beside its pins) are not instances of it.
set tile_count 0
for {set tile 0} {$tile < 8} {incr tile} {
    set inst [get_cells -quiet u_tile$tile]
    if {$inst eq ""} {
        error "u_tile$tile is missing from the flat netlist"
    }
    if {[get_property $inst ref_name] ne "cds_tile"} {
        error "u_tile$tile is not a cds_tile"
    }
    incr tile_count
}
if {$tile_count != 8} {
    error "$tile_count tile instances in the flat netlist, expected 8"
}

read_spef [string map [list %C $corner] $::env(TOP_SPEF)]
for {set tile 0} {$tile < 8} {incr tile} {
    read_spef -path u_tile$tile [string map [list %C $corner] $::env(TILE_SPEF)]
}

set clock_tree_built 1
read_sdc constraints/galatea_cds.$mode.sdc

# A bad input under test is applied here.
if {[info exists ::env(CASE_TCL)] && $::env(CASE_TCL) ne ""} {
    source $::env(CASE_TCL)
}

# ----------------------------------------------------------------------------
# Register arrivals of clk
# ----------------------------------------------------------------------------
# Each register's arrival is taken midway between its early and late
# latency, as the port budgets count it. With the SDC's symmetric derates
# that is the arrival without derates, so insertion and skew are the tree's
# own. Insertion counts from the clk port at the southwest corner.
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} {
    error "no register is clocked by clk"
}

set count 0
set tile_registers 0
set earliest {}
set latest {}
dict for {pin corners} [dict get $latencies clk] {
    set arrival [expr {1e12 * [lindex [dict values $corners] 0]}]
    set name [get_full_name $pin]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $name]
    }
    incr count
    if {[string match {u_tile[0-7]/*} $name]} {
        incr tile_registers
    }
}
set insertion [lindex $latest 0]

# Every register must see an edge of clk or hclk; one that sees none is
# left out of the figures above without a word.
set unclocked [unclocked_register_pins]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set top_registers [expr {$count - $tile_registers}]
puts [format "%s %s: %d registers on clk (%d in the tiles, %d in the top), %d of %d registers without a clock edge" \
    $mode $corner $count $tile_registers $top_registers [llength $unclocked] [llength [all_registers -clock_pins]]]
puts [format "    earliest %6.1f ps at %s" {*}$earliest]
puts [format "    latest   %6.1f ps at %s" {*}$latest]

set failed 0
if {[llength $unclocked]} {
    set failed 1
    foreach pin [lrange $unclocked 0 9] {
        puts "    no clock edge at $pin"
    }
    puts [format "FAIL clock_tree %s %s clocks: %d registers without a clock edge" $mode $corner [llength $unclocked]]
}
foreach {item value limit} [list insertion $insertion $::env(CLOCK_INSERTION_LIMIT) \
                                 skew $skew $::env(CLOCK_SKEW_LIMIT)] {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s clock_tree %s %s %s: %.1f ps, limit %s ps" $verdict $mode $corner $item $value $limit]
}
exit $failed
