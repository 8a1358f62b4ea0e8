# ============================================================================
# cts.tcl
# Clock trunk, leaf trees and tap balance of the top
# ============================================================================
source flow/scripts/platform.tcl
source flow/scripts/post_tree.tcl
source flow/galatea_cds/trunk.tcl

read_db $out_dir/4_3_place.odb
source flow/galatea_cds/tile_views.tcl
read_constraints $::env(SDC_FUNC)
apply_dont_use
set_parasitic_estimates
check_constraints

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan and test ports
# ----------------------------------------------------------------------------
# buffer_ports passed over scan_en and test_mode, which case analysis holds,
# so they get their buffers here. repair_design leaves constant nets alone,
# so the case is lifted while it builds the tree of scan_en's 5,551 pins,
# and the SDC is read again.
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# The top's scan outputs were stitched after the port buffers went in, so
# the chains' last flops drive them directly. insert_buffer stops on a net
# that ends at a port, so each buffer is wired by hand beside its flop.
set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match scan_out* [$bterm getName]] || $net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    # Names without brackets: a bracket inside a flat name is written
    # unescaped for a net in the SPEF and breaks its reading.
    set base [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_master ${base}_buffer]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${base}_buffered]
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
}

# Synthesis leaves one tie cell of each kind, whose nets then cross the
# die to tile pins and output ports. Each load gets a tie cell beside it.
foreach tie [list $::env(TIELO_CELL) $::env(TIEHI_CELL)] {
    repair_tie_fanout -separation 1.0 [join $tie /]
}

unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
read_constraints $::env(SDC_FUNC)
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Unload strip rows beside weak rails
# ----------------------------------------------------------------------------
# The outermost rail of each strip loses its strap stacks over the tiles to
# the unload pins before routing, and the straps of the north strip stop
# short of the rail beside the tile halo. Rows on those rails carry no logic
# over the tiles, so that only fill hangs on them.
array set strip_rows {south {} north {}}
set south_edge [tcl::mathfunc::min {*}[lmap tile {0 1 2 3} {[[$block findInst u_tile$tile] getBBox] yMin}]]
set north_edge [tcl::mathfunc::max {*}[lmap tile {4 5 6 7} {[[$block findInst u_tile$tile] getBBox] yMax}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $south_edge} {
        lappend strip_rows(south) [list [$box yMin] [$box yMax]]
    } elseif {[$box yMin] >= $north_edge} {
        lappend strip_rows(north) [list [$box yMin] [$box yMax]]
    }
}
set kept_out {}
foreach strip {south north} {
    set spans [lsort -unique -integer -index 0 $strip_rows($strip)]
    lappend kept_out [lindex $spans 0] [lindex $spans end]
}
# The blockages leave the fixed taps of those rows uncovered.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        lappend taps [list [$box xMin] [$box yMin] [$box xMax]]
    }
}
foreach tile {0 1 2 3} {
    set box [[$block findInst u_tile$tile] getBBox]
    foreach span [lsort -unique $kept_out] {
        lassign $span y1 y2
        set x [$box xMin]
        foreach tap [lsort -integer -index 0 $taps] {
            lassign $tap tap_x1 tap_y tap_x2
            if {$tap_y != $y1 || $tap_x2 <= $x || $tap_x1 >= [$box xMax]} {
                continue
            }
            if {$tap_x1 > $x} {
                odb::dbBlockage_create $block $x $y1 $tap_x1 $y2
            }
            set x $tap_x2
        }
        if {$x < [$box xMax]} {
            odb::dbBlockage_create $block $x $y1 [$box xMax] $y2
        }
    }
}
puts "[llength [lsort -unique $kept_out]] strip rows kept free over the tiles"
detailed_placement

# ----------------------------------------------------------------------------
# Trunk geometry
# ----------------------------------------------------------------------------
# Each column node lies on the spine's centre line, midway between the clk
# pins of the column's south and north tiles. The trunk meets the spine at
# the west channel and is split twice, so that the wire and the buffers
# from the root to every column node are the same.
set south_top    [tcl::mathfunc::max {*}[lmap tile {0 1 2 3} {um [[[$block findInst u_tile$tile] getBBox] yMax]}]]
set north_bottom [tcl::mathfunc::min {*}[lmap tile {4 5 6 7} {um [[[$block findInst u_tile$tile] getBBox] yMin]}]]
set spine_y [expr {($south_top + $north_bottom) / 2}]
set west_x  [expr {[um [[[$block findInst u_tile0] getBBox] xMin]] / 2}]

for {set column 0} {$column < 4} {incr column} {
    set tile_pins($column) {}
    foreach tile [list $column [expr {$column + 4}]] {
        lappend tile_pins($column) [[$block findInst u_tile$tile] findITerm clk]
    }
    set node_x($column) [expr {([pin_x [lindex $tile_pins($column) 0]] + [pin_x [lindex $tile_pins($column) 1]]) / 2}]
}
set branch_x(0) [expr {($node_x(0) + $node_x(1)) / 2}]
set branch_x(1) [expr {($node_x(2) + $node_x(3)) / 2}]
set split_x     [expr {($branch_x(0) + $branch_x(1)) / 2}]

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set port_box   [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set port_y     [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

puts [format "spine centre y %.2f um, west channel x %.2f um, split x %.2f um" $spine_y $west_x $split_x]
puts [format "column nodes x %.2f %.2f %.2f %.2f um" $node_x(0) $node_x(1) $node_x(2) $node_x(3)]

# ----------------------------------------------------------------------------
# Sinks of clk by column region
# ----------------------------------------------------------------------------
# A top register or clock gate joins the taps of the column node nearest to
# it. Registers and gates get taps of their own, because the registers
# behind a gate see the gate's delay on top of their tree's.
set tile_sinks {}
foreach column {0 1 2 3} {
    lappend tile_sinks {*}$tile_pins($column)
    set region_sinks(leaf,$column) {}
    set region_sinks(gates,$column) {}
}
foreach iterm [$clock_net getITerms] {
    if {$iterm in $tile_sinks} {
        continue
    }
    set x [pin_x $iterm]
    set nearest 0
    foreach column {1 2 3} {
        if {abs($x - $node_x($column)) < abs($x - $node_x($nearest))} {
            set nearest $column
        }
    }
    set kind [expr {[is_clock_gate [$iterm getInst]] ? "gates" : "leaf"}]
    lappend region_sinks($kind,$nearest) $iterm
}
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
foreach column {0 1 2 3} {
    puts [format "column %d: 2 tile clk pins, %d top registers, %d clock gates" $column \
              [llength $region_sinks(leaf,$column)] [llength $region_sinks(gates,$column)]]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The root sits beside the clk pin in the west channel, the corner buffer
# where the channel meets the spine. Repeaters along the spine are at most
# TOP_TRUNK_SPACING apart.
set trunk_cell $::env(TOP_TRUNK_BUFFER)
set previous [add_buffer clk_trunk_root $trunk_cell $west_x $port_y $clock_net clk_root]
set previous [add_buffer clk_trunk_corner $trunk_cell $west_x $spine_y $previous clk_corner]

set length [expr {$split_x - $west_x}]
set repeaters [expr {int(ceil($length / $::env(TOP_TRUNK_SPACING))) - 1}]
for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$west_x + $index * $length / ($repeaters + 1)}]
    set previous [add_buffer clk_trunk_repeater$index $trunk_cell $x $spine_y $previous clk_repeater$index]
}

set split [add_buffer clk_trunk_split $trunk_cell $split_x $spine_y $previous clk_split]
foreach branch {0 1} {
    set branch_net($branch) [add_buffer clk_trunk_branch$branch $trunk_cell $branch_x($branch) $spine_y \
                                 $split clk_branch$branch]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Each column node feeds up to three taps: one drives the clk pins of the
# column's two tiles, one the root of the region's register tree and one
# the root of the tree to the region's clock gates.
set leaf_nets {}
foreach column {0 1 2 3} {
    set feed $branch_net([expr {$column / 2}])
    set tiles_net [add_buffer clk_tile_tap$column $::env(TOP_TAP_BUFFER) $node_x($column) $spine_y \
                       $feed clk_tiles$column]
    foreach iterm $tile_pins($column) {
        $iterm connect $tiles_net
    }
    foreach kind {leaf gates} {
        if {[llength $region_sinks($kind,$column)] == 0} {
            continue
        }
        set leaf_net [add_buffer clk_${kind}_tap$column $::env(TOP_LEAF_BUFFER) $node_x($column) $spine_y \
                          $feed clk_$kind$column]
        foreach iterm $region_sinks($kind,$column) {
            $iterm connect $leaf_net
        }
        lappend leaf_nets [$leaf_net getName]
    }
}

# Every gated net gets its own tree, hclk's too. The gated nets are renamed
# first, because the tree builder takes names and theirs hold brackets.
set gated 0
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        set net [[$inst findITerm GCLK] getNet]
        $net rename clk_gated$gated
        lappend leaf_nets clk_gated$gated
        incr gated
    }
}
lappend leaf_nets hclk

# The trunk keeps its cells and wires through every repair, and is routed
# at double spacing to keep its neighbours' coupling off the long wires.
create_trunk_rule clk_trunk $::env(TOP_TRUNK_LAYERS)
foreach net [trunk_nets] {
    assign_ndr -ndr clk_trunk -net [$net getName]
}
protect_trunk

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------
# Only the leaf nets and hclk are listed, so that the trunk is not buffered
# again. The trunk alone carries a non-default rule.
estimate_parasitics -placement
clock_tree_synthesis \
    -clk_nets $leaf_nets \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -apply_ndr none
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------
estimate_parasitics -placement
read_tree_constraints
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

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The failing endpoints are repaired first without the margin, so that the
# margin's many near misses do not use up the passes that the worst paths
# need.
repair_timing -setup -setup_margin 0
repair_timing -setup -setup_margin $::env(POST_TREE_SETUP_MARGIN)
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
report_clock_tree 5_cts
report_clock_tree 5_cts_hclk hclk
report_trunk 5_cts
report_design_area
report_stage_figures 5_cts [list "pad buffers" $pads ""]

write_stage 5_cts
