# ============================================================================
# cts.tcl
# Clock tree, post-tree timing repair and legalization
# ============================================================================
source flow/scripts/platform.tcl
source flow/scripts/post_tree.tcl
source flow/scripts/gated_clocks.tcl

read_stage 4_3_place
read_constraints $::env(SDC_FUNC)
apply_dont_use
set_parasitic_estimates
check_constraints

# ----------------------------------------------------------------------------
# Held ports, scan outputs and tie cells
# ----------------------------------------------------------------------------
# The tile buffers its ports before placement and has no tie cells, so
# these steps find work at the top alone, whose scan outputs were stitched
# after its port buffers went in.
buffer_case_ports
buffer_scan_ports {^scan_out}

# Synthesis leaves one tie cell of each kind, whose nets then cross the
# die to tile pins and output ports. Each load gets a tie cell beside it.
foreach tie [list $::env(TIELO_CELL) $::env(TIEHI_CELL)] {
    repair_tie_fanout -separation 1.0 [join $tie /]
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# repair_design leaves constant nets alone, so the case is lifted while it
# builds the scan enable tree, and the SDC is read again.
unset_case_analysis [get_ports $::env(CASE_PORTS)]
estimate_parasitics -placement
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
read_constraints $::env(SDC_FUNC)
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Gated clocks
# ----------------------------------------------------------------------------
# The registers behind each clock gate get one buffer per group of at most
# GATED_CLOCK_FANOUT, before the tree is built. Left to the tree builder,
# each gate's 96 registers got an H-tree of ten BUFx12 that held most of
# the level's clock buffers (power notes, section 4.5). The tree builder sees
# these buffers and balances the gates with them.
set gate_buffers [buffer_gated_clocks $::env(GATED_CLOCK_BUFFER) $::env(GATED_CLOCK_FANOUT)]
puts "$gate_buffers buffers behind the clock gates"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Where the level has a clock trunk, the trunk is built first and only its
# leaf nets and hclk go to the tree builder, so that the trunk is not
# buffered again. The trunk alone carries a non-default rule. Either way
# the nets behind the gates are left out, so that their buffers stay alone.
if {[has_trunk]} {
    keep_strip_rows
    set tree_nets [list -clk_nets [build_trunk]]
    set tree_options {-apply_ndr none}
} else {
    set tree_nets [list -clk_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
    set tree_options -repair_clock_nets
}

# Dummy loads leave cells with open outputs on the clock nets and bought
# no skew on the tile (arrivals spread 20 ps at SS either way), so they are
# off.
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_nets \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    {*}$tree_options

# Sinks far out on a leaf net of a listed clock move to a nearer leaf of
# the same clock (the top's hclk, whose registers spread along the spine).
source flow/scripts/leaf_span.tcl
foreach {clock span} $::env(LEAF_SPAN_LIMITS) {
    puts "[bound_leaf_spans $clock $span] sinks of $clock moved to a nearer leaf"
}
global_connect
detailed_placement

estimate_parasitics -placement
read_tree_constraints
report_clock_tree 5_cts_unrepaired

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------
set extra_figures {}
if {[has_trunk]} {
    report_trunk 5_cts_unbalanced

    protect_trunk 0
    set pads [balance_taps $::env(TIMING_CORNER)]
    puts "$pads pad buffers ahead of the taps"
    protect_trunk
    global_connect
    detailed_placement

    estimate_parasitics -placement
    read_tree_constraints
    report_trunk 5_cts_balanced
    set extra_figures [list "pad buffers" $pads ""]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_tree_setup
global_connect
detailed_placement

estimate_parasitics -placement
repair_hold
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_legal_placement
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_constraints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_trees 5_cts
report_cts -out_file $report_dir/5_cts_tree.txt
report_design_area
report_stage_figures 5_cts $extra_figures

write_stage 5_cts
