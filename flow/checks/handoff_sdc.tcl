# ============================================================================
# handoff_sdc.tcl
# Flat top timing with one stand-alone hand-off SDC
# ============================================================================
set corner   $::env(HANDOFF_CORNER)
set mode     $::env(HANDOFF_MODE)
set sdc      $::env(HANDOFF_SDC)
set work_dir $::env(HANDOFF_WORK_DIR)
file mkdir $work_dir

proc fail {message} {
    puts "FAIL $::mode $::corner: $message"
    exit 1
}

proc need {file} {
    if {![file isfile $file]} {
        fail "input $file is missing"
    }
    return $file
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
suppress_msg 1212

# The SEQ files are read without the clock gates' condition (liberty.tcl),
# as the sign-off's timing reads them, so that shift mode keeps the gated
# registers' clock.
source flow/checks/liberty.tcl
read_cell_liberty $::env(LIBS_$corner) $work_dir fail
read_liberty [need $::env(HANDOFF_TILE_LIB)]

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------
read_verilog [need $::env(HANDOFF_NETLIST)]
link_design galatea_cds
read_spef [need $::env(HANDOFF_SPEF)]

# Warning 1010 is expected: clk and hclk share no period.
sta::redirect_string_begin
set failed [catch {read_sdc [need $sdc]} message]
set text [sta::redirect_string_end]
if {$failed} {
    fail "$sdc: $message"
}
set warnings [regexp -all -inline -line {^\[?WARNING.*$|^Warning(?: \d+)?:.*$} $text]
set warnings [lsearch -all -inline -not -regexp $warnings {^Warning 1010:}]
if {[llength $warnings]} {
    puts [join [lrange $warnings 0 9] "\n"]
    fail "$sdc: [llength $warnings] warnings"
}
if {[namespace exists ::clock_arrival]} {
    fail "$sdc sources the sign-off's sdc.tcl"
}
puts "read $sdc"

# Every register must see a clock edge; one that sees none drops out of the
# figures below without a word.
set unclocked [unclocked_register_pins]
if {[llength $unclocked]} {
    foreach pin [lrange $unclocked 0 9] {
        puts "no clock edge at $pin"
    }
    fail "[llength $unclocked] registers without a clock edge"
}

# ----------------------------------------------------------------------------
# Worst slack at registers and at output ports
# ----------------------------------------------------------------------------
foreach side {max min} check {setup hold} {
    set worst [dict create $check {} output_$check {}]
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        set name [expr {[$pin is_top_level_port] ? "output_$check" : $check}]
        set slack [get_property $end slack]
        if {[dict get $worst $name] eq "" || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    dict for {name slack} $worst {
        if {$slack eq ""} {
            fail "no $name path"
        }
        puts [format "figure %s/%s/%s %.3f" $name $mode $corner $slack]
    }
}
