# ============================================================================
# floorplan.tcl
# Tile outline from the cell area with scan flops
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc snap_near {value step} {
    return [expr {round($value / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

# Every flop is counted as its scan twin, because the swap follows this step.
set scan_area [master_area [[ord::get_db] findMaster $::env(SCAN_FLOP)]]
set cell_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr cell_count
    if {[$master getName] eq $::env(PLAIN_FLOP)} {
        incr flop_count
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)

set core_target [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set core_height [expr {sqrt($core_target / $::env(CORE_ASPECT))}]

# The height goes to the nearest row step and the width then follows the
# target area to its nearest step, so the starting utilization lands within
# one step of its target. Rounding both sides up added 0.3% of area, which
# took the outline over its die-area goal.
set die_height  [snap_near [expr {$core_height + 2 * $margin_y}] $::env(DIE_STEP_Y)]
set core_height [expr {$die_height - 2 * $margin_y}]
set die_width   [snap_near [expr {$core_target / $core_height + 2 * $margin_x}] $::env(DIE_STEP_X)]
set core_width  [expr {$die_width - 2 * $margin_x}]

initialize_floorplan \
    -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set core_area [expr {$core_width * $core_height}]
set report [open $report_dir/2_floorplan_outline.txt w]
foreach {label value unit} [list \
        "cells"                   $cell_count                                  "" \
        "flops (as scan flops)"   $flop_count                                  "" \
        "cell area"               [format %.1f $cell_area]                     um2 \
        "target utilization"      $::env(CORE_UTILIZATION)                     % \
        "core area target"        [format %.1f $core_target]                   um2 \
        "die width"               [format %.3f $die_width]                     um \
        "die height"              [format %.3f $die_height]                    um \
        "core width"              [format %.3f $core_width]                    um \
        "core height"             [format %.3f $core_height]                   um \
        "core area"               [format %.1f $core_area]                     um2 \
        "utilization"             [format %.1f [expr {100 * $cell_area / $core_area}]] % \
        "aspect (width/height)"   [format %.3f [expr {$die_width / $die_height}]] "" \
        "rows"                    [llength [$block getRows]]                   ""] {
    set line [format "%-24s %12s %s" $label $value $unit]
    puts $line
    puts $report $line
}
close $report
