# ============================================================================
# liberty.tcl
# Cell Liberty for the project's timing scripts, and registers without a
# clock edge
# ============================================================================
# The kit's clock gates (ICG*) carry the condition (ENA) + (!ENA * SE) on
# their CLK to GCLK arc. Shift mode holds SE at 1 (scan_en), and OpenSTA then
# passes no clock edge through the gate: every register behind it has no
# clock, nothing to or from it is timed, and no report says so. The SEQ files
# are therefore read from a copy without that condition, as the sign-off's
# timing reads them, so that the gated registers keep their clock in every
# mode. The copy lives only until read_liberty has parsed it.
#
# LIBERTY_AS_SHIPPED=1 reads the SEQ files unchanged. It serves the failing
# cases alone, which must then find registers without a clock edge.

# Read every file of a corner. Returns the number of conditions removed.
# copy_dir holds the short-lived copies; error_proc is called with a message
# when a file is missing or a SEQ file holds no condition to remove.
proc liberty_as_shipped {} {
    return [expr {[info exists ::env(LIBERTY_AS_SHIPPED)] && $::env(LIBERTY_AS_SHIPPED) eq "1"}]
}

proc read_cell_liberty {libs copy_dir error_proc} {
    set as_shipped [liberty_as_shipped]
    set removed_total 0
    file mkdir $copy_dir
    foreach lib $libs {
        if {![file isfile $lib]} {
            $error_proc "input $lib is missing"
        }
        if {$as_shipped || ![string match *_SEQ_* [file tail $lib]]} {
            read_liberty $lib
            continue
        }
        set channel [open $lib]
        set text [read $channel]
        close $channel
        set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
        if {$removed == 0} {
            $error_proc "$lib holds no clock gate condition to remove"
        }
        incr removed_total $removed
        set copy [file join $copy_dir "[pid]_[file tail $lib]"]
        set channel [open $copy w]
        puts -nonewline $channel $text
        close $channel
        set failed [catch {read_liberty $copy} message]
        file delete $copy
        if {$failed} {
            $error_proc "$lib: $message"
        }
    }
    return $removed_total
}

# Clock pins of registers (flip-flops and latches) that a clock edge does
# not reach in the current mode. OpenSTA's clocks property follows the clock
# network and still names a clock behind a gate that passes no rising edge,
# so the pin's own arrivals are read: a clocked pin has both a rising and a
# falling arrival. Behind a gate whose condition is false only the falling
# one is left.
proc unclocked_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        foreach property {arrival_max_rise arrival_max_fall} {
            set arrival [get_property $pin $property]
            if {![string is double -strict $arrival] || abs($arrival) >= 1e20} {
                lappend pins [get_full_name $pin]
                break
            }
        }
    }
    return $pins
}
