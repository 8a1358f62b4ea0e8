# ============================================================================
# handoff_sdc.tcl
# Neighbour clock insertion and spread of the final top
# ============================================================================
source flow/scripts/platform.tcl
source flow/scripts/post_tree.tcl

read_db $out_dir/6_final.odb
set corner $::env(FLOW_CORNERS)
if {[llength $corner] != 1} {
    error "the figures need exactly one corner, not '$corner'"
}
read_spef $out_dir/6_final_$corner.spef
read_tree_constraints

# ----------------------------------------------------------------------------
# Insertion and spread
# ----------------------------------------------------------------------------
# Insertion is the mean register arrival. Spread is half the gap between
# the late and early rising arrival at the register that at_mean_arrival
# takes for reference, which is what the port budgets count from.
foreach clock {clk hclk} {
    set insertion [mean_clock_arrival $clock $corner]
    set pin       [lindex [at_mean_arrival $clock] end]
    set vertex    [lindex [$pin vertices] 0]
    set early     [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
    set late      [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]]
    puts [format "%-4s %s insertion %6.1f ps, spread %5.1f ps (early %.1f, late %.1f at %s)" \
        $clock $corner $insertion [expr {($late - $early) / 2}] $early $late [get_full_name $pin]]
}
