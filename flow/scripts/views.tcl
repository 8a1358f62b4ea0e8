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
#
# Where VIEW_INPUT_SLEW gives an edge (ps by corner), the data inputs lose
# the driving cell too and take that edge. The driving cell's delay stood
# inside each input's setup and hold value: at FF the hold value of the
# tile's unload_valid read 73.0 ps against 89.0 ps in flat timing (run
# full-03), which hid a hold miss of 9.4 ps at the top. The model's values
# are single figures at that edge; a slower edge delays data, which helps
# hold and costs setup, so the edge is a fast one and each data input of
# the model gets VIEW_INPUT_SLEW_LIMIT (ps) as its max_transition, which
# the level above repairs to and its sign-off judges. In run full-03 an
# edge of 357 ps at cfg_rows[0], through the input's hold buffer, cost
# 110 ps of setup that the model did not show.
set clock_ports [expr {[info exists ::env(VIEW_CLOCKS)] ? $::env(VIEW_CLOCKS) : "clk"}]
set input_slews [expr {[info exists ::env(VIEW_INPUT_SLEW)] ? $::env(VIEW_INPUT_SLEW) : {}}]
if {[llength $input_slews] && ![dict exists $input_slews $corner]} {
    error "VIEW_INPUT_SLEW gives no edge for corner $corner"
}
set ideal_inputs [expr {[llength $input_slews] > 0}]
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set ::clock_driver [lrange $args 0 end-1]
    set inputs {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $::clock_ports && !$::ideal_inputs} {
            lappend inputs $port
        }
    }
    if {[llength $inputs]} {
        sdc_set_driving_cell {*}$::clock_driver $inputs
    }
}
read_tree_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
if {$ideal_inputs} {
    set_input_transition [dict get $input_slews $corner] $data_inputs
}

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

# Each data input's slew limit is written into the model after its
# direction line, and VIEW_HOLD_GUARD (ps) is added to each of its hold
# values. Without the driving cell the hold value of unload_valid at FF
# rose from 73.0 to 81.3 ps; flat timing still needed 13.8 ps more on that
# path (run full-03: 4.9 ps of it from the mean register arrival that the
# port budgets count from, which the top's registers alone set in the
# level's analysis and the tiles' registers join in flat timing). The
# guard covers that part, which the model cannot hold.
if {$ideal_inputs} {
    set limit $::env(VIEW_INPUT_SLEW_LIMIT)
    set guard $::env(VIEW_HOLD_GUARD)
    set names {}
    foreach port $data_inputs {
        lappend names [get_full_name $port]
    }
    set channel [open $model]
    set text [read $channel]
    close $channel
    set lines {}
    set pin {}
    set data_pin 0
    set needs_limit 0
    set hold 0
    set limited 0
    set guarded 0
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set data_pin [expr {[string map {\\ {}} $pin] in $names}]
            set needs_limit $data_pin
            set hold 0
        } elseif {[regexp {^\s*(bus|cell)\(} $line]} {
            set data_pin 0
            set needs_limit 0
            set hold 0
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set hold 0
        } elseif {[regexp {^\s*timing_type : hold_} $line]} {
            set hold $data_pin
        } elseif {$hold && [regexp {^(\s*values\(")([^"]+)("\);)\s*$} $line -> head values tail]} {
            set guarded_values {}
            foreach value [split $values ,] {
                lappend guarded_values [format %.5f [expr {[string trim $value] + $guard}]]
            }
            set line "$head[join $guarded_values {, }]$tail"
            incr guarded
        }
        lappend lines $line
        if {$needs_limit && [regexp {^(\s*)direction : input;} $line -> indent]} {
            lappend lines "${indent}max_transition : $limit;"
            set needs_limit 0
            incr limited
        }
    }
    if {$limited != [llength $names] || $guarded == 0} {
        file delete $model
        error "the model of $corner limits $limited of [llength $names] data inputs and guards $guarded hold values"
    }
    set channel [open $model w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts "$limited data inputs at a $corner edge of [dict get $input_slews $corner] ps, limit $limit ps; $guarded hold values $guard ps later"
}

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
