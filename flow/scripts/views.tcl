# ============================================================================
# views.tcl
# Abstract and one corner's timing model of a hardened level
# ============================================================================
source flow/scripts/platform.tcl
source flow/scripts/post_tree.tcl

read_db $out_dir/6_final.odb
set view_dir $out_dir/views
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
if {[info exists ::env(VIEW)] && $::env(VIEW) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
set corner $::env(FLOW_CORNERS)
if {[llength $corner] != 1} {
    error "a timing view needs exactly one corner, not '$corner'"
}
read_spef $out_dir/6_final_$corner.spef

# The level above drives the clock ports from its own tree, so the SDC's
# driving cell must stay out of every arc of the model. set_drive 0 alone
# leaves that cell in force in this OpenSTA, so the SDC is read with
# set_driving_cell kept off the clock ports, which then get an ideal drive.
set clock_ports [expr {[info exists ::env(VIEW_CLOCKS)] ? $::env(VIEW_CLOCKS) : "clk"}]
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set ::clock_driver [lrange $args 0 end-1]
    set inputs {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $::clock_ports} {
            lappend inputs $port
        }
    }
    sdc_set_driving_cell {*}$::clock_driver $inputs
}
read_tree_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The model's arcs take no input slew, so each clock port gets the edge
# that the level above presents (VIEW_CLOCK_SLEW, ps by corner). An ideal
# edge made the tile's first clock buffer 13 ps fast at SS against flat
# timing. Without a figure the port keeps an ideal edge. set_drive must not
# be used here, because any drive resistance forces the slew back to 0.
set clock_slews [expr {[info exists ::env(VIEW_CLOCK_SLEW)] ? $::env(VIEW_CLOCK_SLEW) : {}}]
set clock_slew  [expr {[dict exists $clock_slews $corner] ? [dict get $clock_slews $corner] : 0}]
set_input_transition $clock_slew [get_ports $clock_ports]

# The SDC's clock arrival query leaves each output net reduced with its
# set_load, which write_timing_model keeps after it takes the loads off.
# The SPEF is read again, or every output arc counts that load twice (7.8 ps
# on the tile's out_valid at SS).
read_spef $out_dir/6_final_$corner.spef

set model $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# The driving cell, put back on each clock port now, has to delay its
# clock, or the model was written with it.
foreach clock $clock_ports {
    set without_driver [mean_clock_arrival $clock $corner]
    set_driving_cell {*}$::clock_driver [get_ports $clock]
    set with_driver [mean_clock_arrival $clock $corner]
    puts [format "%s insertion at %s: %.1f ps in the model, %.1f ps with the driving cell" \
        $clock $corner $without_driver $with_driver]
    if {$with_driver <= $without_driver} {
        file delete $model
        error "the model of $corner still holds the driving cell of $clock"
    }
}
