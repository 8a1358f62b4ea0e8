# ============================================================================
# output_hold.tcl
# Shortest clock-to-output of every top output port
# ============================================================================
source flow/checks/top_session.tcl

# ----------------------------------------------------------------------------
# Shortest arrival at each output port
# ----------------------------------------------------------------------------
# The arrival counts from the clock's edge at its own port, through the
# tree, so it is the clock-to-output that a chip-level hold check needs.
# Register bits that the register map reads as 0 come from tie cells,
# through the port's buffer.
proc tied {port} {
    set net $port
    for {set level 0} {$level < 4} {incr level} {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet $net] -filter "direction==output"]
        if {[llength $drivers] != 1} {
            return 0
        }
        set cell [get_cells -of_objects $drivers]
        if {[string match TIE* [get_property $cell ref_name]]} {
            return 1
        }
        set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
        if {[llength $inputs] != 1} {
            return 0
        }
        set net [get_full_name [get_nets -of_objects $inputs]]
    }
    return 0
}

set table [open $::env(CHECK_OUTPUT) w]
puts $table "port,clock,ps"
set count 0
foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    set ends [find_timing_paths -to [get_ports $port] -path_delay min]
    if {[llength $ends] == 0 && [tied $port]} {
        puts $table "$port,constant,"
        incr count
        continue
    }
    if {[llength $ends] != 1} {
        puts "FAIL output_hold $corner: $port has [llength $ends] timed paths"
        exit 1
    }
    set end [lindex $ends 0]
    set clock [get_name [$end target_clk]]
    puts $table [format "%s,%s,%.1f" $port $clock [expr {1e12 * [$end data_arrival_time]}]]
    incr count
}
close $table
puts "output_hold $corner: $count ports"
