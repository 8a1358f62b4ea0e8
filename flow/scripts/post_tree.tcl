# ============================================================================
# post_tree.tcl
# Constraints, repair, routing and reports after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures only with the tree marked as built.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FUNC)
}

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

# With REPAIR_MISSES_FIRST the failing endpoints are repaired first without
# the margin, so that the margin's many near misses do not use up the
# passes that the worst paths need.
proc repair_tree_setup {} {
    if {$::env(REPAIR_MISSES_FIRST)} {
        repair_setup 0
    }
    repair_setup $::env(POST_TREE_SETUP_MARGIN)
}

# Inputs with a zero hold budget need about 40 ps each at FF. The delay
# buffer does that in one cell where BUFx2 takes four, so it is freed for
# this repair alone.
proc repair_hold {} {
    set delay_cells [get_lib_cells */$::env(HOLD_BUFFER)]
    unset_dont_use $delay_cells
    repair_timing -hold \
        -hold_margin $::env(HOLD_MARGIN) \
        -setup_margin $::env(POST_TREE_SETUP_MARGIN) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    set_dont_use $delay_cells
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# Earliest and latest register insertion of a rising edge at one corner,
# from the rise -> rise latency line of report_clock_latency. Both carry the
# SDC's derates.
proc clock_latency_range {clock corner} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -scenes $corner -digits 1
    set text [sta::redirect_string_end]
    set rising [lindex [split [string map {"fall -> fall" "\x01"} $text] "\x01"] 0]
    if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $rising -> early late]} {
        error "no register latency for clock $clock at $corner"
    }
    return [list $early $late]
}

proc report_clock_tree {stage {clock clk}} {
    set lines {}
    foreach corner $::env(FLOW_CORNERS) {
        lassign [clock_latency_range $clock $corner] early late
        set mean [mean_clock_arrival $clock $corner]
        lappend lines [format "%s %-3s insertion mean %6.1f  min %6.1f  max %6.1f  skew %5.1f ps" \
            $clock $corner $mean $early $late [expr {$late - $early}]]
    }
    set file [open $::report_dir/${stage}_clock.txt w]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}

# Every clock of the SDC, clk under the stage's own name, then the trunk's
# tap groups where the level has one.
proc report_clock_trees {stage} {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        report_clock_tree [expr {$clock eq "clk" ? $stage : "${stage}_$clock"}] $clock
    }
    if {[has_trunk]} {
        report_trunk $stage
    }
}

# ----------------------------------------------------------------------------
# Detailed routing and extraction
# ----------------------------------------------------------------------------

# Routes what the global route holds and returns the marker count.
proc route_details {drc_report} {
    set_thread_count $::env(ROUTE_THREADS)
    set_routing_layers \
        -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
    detailed_route \
        -output_drc $drc_report \
        -droute_end_iter $::env(ROUTE_END_ITERATION) \
        -verbose 1
    set_thread_count $::env(THREADS)
    return [drt::detailed_route_num_drvs]
}

# Extraction drops the router's patches, so it follows the saved database.
# The kit's rules hold one model.
proc time_extracted {stage} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::out_dir/$stage.spef
    read_spef $::out_dir/$stage.spef
    read_tree_constraints
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------
proc scene_slack {corner side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc scene_tns {corner side} {
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# Cell area without fill, decap and taps, and its share of the core.
proc placed_area {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
            continue
        }
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
    return [list $area [expr {100.0 * $area / $core_area}]]
}

# Setup and hold at each corner against zero, area and the stage's own
# figures into reports/<stage>_figures.txt, worst paths into
# reports/<stage>_timing.txt. Returns the corners that missed.
proc report_stage_figures {stage {extra {}}} {
    set lines  {}
    set missed {}
    foreach corner $::env(FLOW_CORNERS) {
        set setup [scene_slack $corner max]
        set hold  [scene_slack $corner min]
        lappend lines [format "%-24s %10.1f ps" "setup WNS $corner" [expr {min(0.0, $setup)}]]
        lappend lines [format "%-24s %10.1f ps" "setup TNS $corner" [scene_tns $corner max]]
        lappend lines [format "%-24s %10.1f ps" "setup slack $corner" $setup]
        lappend lines [format "%-24s %10.1f ps" "hold slack $corner" $hold]
        lappend lines [format "%-24s %10.1f ps" "hold TNS $corner" [scene_tns $corner min]]
        if {$setup < 0} {
            lappend missed "setup $corner"
        }
        if {$hold < 0} {
            lappend missed "hold $corner"
        }
    }
    lassign [placed_area] area utilization
    lappend lines [format "%-24s %10.1f um2" "cell area" $area]
    lappend lines [format "%-24s %10.1f %%" "utilization" $utilization]
    foreach {label value unit} $extra {
        lappend lines [format "%-24s %10s %s" $label $value $unit]
    }
    lappend lines [format "%-24s %10s" "timing" [expr {[llength $missed] ? "missed ([join $missed {, }])" : "met"}]]

    set file [open $::report_dir/${stage}_figures.txt w]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file

    sta::redirect_file_begin $::report_dir/${stage}_timing.txt
    foreach corner $::env(FLOW_CORNERS) {
        foreach side {max min} {
            report_checks -path_delay $side -scenes $corner -group_path_count 5 \
                -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
    return $missed
}
