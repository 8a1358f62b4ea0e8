# ============================================================================
# platform.tcl
# ASAP7 views, corners and parasitics for every OpenROAD stage
# ============================================================================
set_thread_count $::env(THREADS)

set design     $::env(DESIGN)
set out_dir    $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
# Hardened blocks (the tile, at the top) come after the kit's views.
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]
foreach lef [concat $::env(LEF_FILES) $macro_lefs] {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
suppress_message STA 1212

define_corners {*}$::env(FLOW_CORNERS)
foreach corner $::env(FLOW_CORNERS) {
    foreach lib $::env(LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
    if {[info exists ::env(MACRO_LIBS_$corner)]} {
        foreach lib $::env(MACRO_LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# ----------------------------------------------------------------------------
# Parasitic estimates
# ----------------------------------------------------------------------------
proc set_parasitic_estimates {} {
    source $::env(PLATFORM_DIR)/setRC.tcl

    # The platform's clock estimate is M2-like (51 ohm/um). The tree is
    # routed on M5 (19 ohm/um), so estimate it there.
    set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Common procedures
# ----------------------------------------------------------------------------

# Read an SDC and fail on any STA warning, because OpenSTA only warns when
# a port, pin or clock that a command names does not exist.
proc read_constraints {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error "$sdc: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $text]
    if {[llength $warnings]} {
        error "$sdc: [llength $warnings] STA warnings while reading"
    }
}

proc apply_dont_use {} {
    foreach pattern $::env(PNR_DONT_USE) {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
    set_dont_use [fast_cells]
}

# Cells of the fast Vt that the flow may use at all
proc fast_cells {} {
    set cells {}
    foreach cell [get_lib_cells -quiet */*_ASAP7_75t_$::env(FAST_VT)] {
        set name [get_name $cell]
        set barred 0
        foreach pattern $::env(PNR_DONT_USE) {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend cells $cell
        }
    }
    return $cells
}

# Setup repair is the one step that may swap cells to the fast Vt, so
# that only failing paths take them.
proc repair_setup {margin} {
    set cells [fast_cells]
    if {[llength $cells]} {
        unset_dont_use $cells
    }
    repair_timing -setup -setup_margin $margin
    if {[llength $cells]} {
        set_dont_use $cells
    }
}

# Fail when any endpoint, input or output lacks a constraint.
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
        -no_output_delay -multiple_clock -loops -generated_clocks
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {[string trim $text] ne ""} {
        error "check_setup reports unconstrained or unclocked objects"
    }
}

# Fail when a supply pin of any instance is left unconnected.
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
}

# Fail when the placement is not legal.
proc check_legal_placement {} {
    if {[catch {check_placement -verbose} message]} {
        error "illegal placement: $message"
    }
}

# WNS, TNS and the worst setup paths at the timing corner, against the
# stage's WNS target.
proc report_stage_timing {stage} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set wns [expr {min(0.0, $worst)}]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set verdict [expr {$wns >= $::env(WNS_TARGET) ? "met" : "missed"}]
    set summary [format "setup at %s: worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps, target WNS %s ps %s" \
        $::env(TIMING_CORNER) $worst $wns $tns $::env(WNS_TARGET) $verdict]

    set file $::report_dir/${stage}_timing.txt
    sta::redirect_file_begin $file
    puts $summary
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -scenes $::env(TIMING_CORNER) -group_path_count 10 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
    sta::redirect_file_end
    puts $summary
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

# The level's view checks (LEVEL_CHECKS) run on the database as read, and
# its clock trunk procedures (CLOCK_TRUNK) come after them.
proc read_stage {name} {
    read_db $::out_dir/$name.odb
    foreach script [concat $::env(LEVEL_CHECKS) $::env(CLOCK_TRUNK)] {
        uplevel #0 [list source $script]
    }
}

proc has_trunk {} {
    return [expr {$::env(CLOCK_TRUNK) ne ""}]
}

proc write_stage {name} {
    write_db $::out_dir/$name.odb
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# buffer_ports passes over the ports that case analysis holds, so each gets
# its buffer here. A port without loads, or with a lone buffer as its load,
# is left alone. insert_buffer adds a number to the buffer's name.
proc buffer_case_ports {} {
    set block [ord::get_db_block]
    foreach port $::env(CASE_PORTS) {
        set net [[$block findBTerm $port] getNet]
        set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
        if {[llength $loads] == 0 ||
                ([llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]])} {
            continue
        }
        insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) \
            -buffer_name ${port}_buffer -net_name ${port}_buffered
    }
}

# Scan ports get their chains after buffer_ports has run, so a chain's end
# flop meets its port directly. insert_buffer stops on a net that ends at a
# port, so each buffer is wired by hand beside its flop. Names go without
# brackets, because a bracket inside a flat name is written unescaped for a
# net in the SPEF and breaks its reading.
proc buffer_scan_ports {pattern} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net  [$bterm getNet]
        if {![regexp $pattern $name] || $net eq "NULL"} {
            continue
        }
        set output [expr {[$bterm getIoType] eq "OUTPUT"}]
        if {$output} {
            set pin [$net getFirstOutput]
        } elseif {[llength [$net getITerms]] == 1} {
            set pin [lindex [$net getITerms] 0]
        } else {
            continue
        }
        if {$pin eq "NULL" || [string match BUF* [[[$pin getInst] getMaster] getName]]} {
            continue
        }

        set base [string map {[ _ ] {}} $name]
        set buffer [odb::dbInst_create $block $master ${base}_buffer]
        $buffer setLocation {*}[[$pin getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set buffered [odb::dbNet_create $block ${base}_buffered]
        if {$output} {
            $bterm disconnect
            $bterm connect $buffered
        } else {
            $pin disconnect
            $pin connect $buffered
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
    }
}
