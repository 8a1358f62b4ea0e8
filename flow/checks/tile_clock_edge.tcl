# ============================================================================
# tile_clock_edge.tcl
# Clock edge at each tile's clk pin against the views
# ============================================================================
source flow/checks/top_session.tcl
set assumed   [dict get $::env(TILE_CLOCK_SLEW) $corner]
set tolerance $::env(TILE_CLOCK_SLEW_TOLERANCE)

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------
# The views take the edge at the pin, ahead of the tile's own wire. Each ps
# of difference moves their clock-to-output arcs by about 0.3 ps.
set worst {}
for {set tile 0} {$tile < 8} {incr tile} {
    set pin [get_pins -quiet u_tile$tile/clk]
    if {$pin eq ""} {
        puts "FAIL tile_clock_edge $corner: no pin u_tile$tile/clk"
        exit 1
    }
    set edge [get_property $pin slew_max]
    if {![string is double -strict $edge]} {
        puts "FAIL tile_clock_edge $corner: u_tile$tile/clk has no edge"
        exit 1
    }
    set offset [expr {$edge - $assumed}]
    puts [format "u_tile%d/clk %s edge %5.1f ps, views %s ps, %+5.1f ps" $tile $corner $edge $assumed $offset]
    if {$worst eq "" || abs($offset) > abs([lindex $worst 0])} {
        set worst [list $offset u_tile$tile/clk $edge]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
lassign $worst offset pin edge
set verdict [expr {abs($offset) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s tile_clock_edge %s: %.1f ps at %s against %s ps in the views (%+.1f), tolerance %s ps" \
    $verdict $corner $edge $pin $assumed $offset $tolerance]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
