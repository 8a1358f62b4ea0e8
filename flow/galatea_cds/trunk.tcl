# ============================================================================
# trunk.tcl
# Top strip rows, clock trunk, tap balance and reports
# ============================================================================

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    um [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Construction
# ----------------------------------------------------------------------------

# A buffer centred on (x, y) um, driven from the input net. Returns the new
# output net, which takes the given name. Net and cell names differ, since
# the SPEF names a net's inner nodes after the net, and a reader takes such
# a node for a pin of the cell of the same name.
proc add_buffer {name cell x y input output_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "no master $cell for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [ord::microns_to_dbu [expr {$x - [um [$master getWidth]] / 2}]] \
                      [ord::microns_to_dbu [expr {$y - [um [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Twice the default spacing on each named layer, the default elsewhere. The
# width stays the default, because the kit's width table has no double
# width (M4 and M5 allow 0.024 um, then 0.12 um).
proc create_trunk_rule {name layers} {
    set widths {}
    set spacings {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set factor [expr {[$layer getName] in $layers ? 2 : 1}]
        lappend widths   [$layer getName] [um [$layer getWidth]]
        lappend spacings [$layer getName] [expr {$factor * [um [$layer getSpacing]]}]
    }
    create_ndr -name $name -width $widths -spacing $spacings
}

proc trunk_insts {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk_(trunk_|tile_tap|leaf_tap|gates_tap|pad_)} [$inst getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

# The port net and every net that a trunk cell drives, up to the tile clk
# pins. The nets that the leaf and gate taps drive belong to the leaf trees.
proc trunk_nets {} {
    set nets [list [[ord::get_db_block] findNet clk]]
    foreach inst [trunk_insts] {
        if {![regexp {^clk_(leaf|gates)_tap} [$inst getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    return $nets
}

# Repairs and resizing leave the trunk as built. Cells that are marked so
# are also skipped by global_connect, so they are connected first. The
# mark is taken off while pads go in.
proc protect_trunk {{marked 1}} {
    global_connect
    foreach inst [trunk_insts] {
        $inst setDoNotTouch $marked
    }
    foreach net [trunk_nets] {
        $net setDoNotTouch $marked
    }
}

# ----------------------------------------------------------------------------
# Strip rows
# ----------------------------------------------------------------------------

# The outermost rail of each strip loses its strap stacks over the tiles to
# the unload pins before routing, and the straps of the north strip stop
# short of the rail beside the tile halo. Rows on those rails carry no logic
# over the tiles, so that only fill hangs on them. The rows are legalized
# again at once.
proc keep_strip_rows {} {
    set block [ord::get_db_block]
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
}

# The M7 straps over the unload strips drop to the outermost rail, and the
# landing pads of those stacks on M3 to M6 end 0.04 um from the unload pins
# at the die edge, so no route can leave the pins beside them. Over the
# tiles' width the stacks on that rail go. The rail keeps its stacks in the
# channels, at most one tile pitch apart, and the grid check below proves
# both nets whole.
proc clear_strip_stacks {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set south_limit [expr {[$core yMin] + $row_height / 2}]
    set north_limit [expr {[$core yMax] - $row_height / 2}]
    set spans {}
    for {set tile 0} {$tile < 4} {incr tile} {
        set box [[$block findInst u_tile$tile] getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
    }
    set rail_level [[[ord::get_db_tech] findLayer M2] getRoutingLevel]
    set strap_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]

    set removed 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMin] > $south_limit && [$box yMax] < $north_limit} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set over_tile 0
                foreach span $spans {
                    if {[lindex $span 0] <= $x && $x <= [lindex $span 1]} {
                        set over_tile 1
                    }
                }
                if {!$over_tile} {
                    continue
                }
                if {[$box isVia]} {
                    set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                    set level [[$via getBottomLayer] getRoutingLevel]
                    set cut [expr {$level >= $rail_level && $level < $strap_level}]
                } else {
                    set level [[$box getTechLayer] getRoutingLevel]
                    set cut [expr {$level > $rail_level && $level < $strap_level}]
                }
                if {$cut} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
    }
    foreach net_name {VDD VSS} {
        check_power_grid -net $net_name
    }
    return $removed
}

# ----------------------------------------------------------------------------
# Trunk and taps
# ----------------------------------------------------------------------------

# Each column node lies on the spine's centre line, midway between the clk
# pins of the column's south and north tiles. The trunk meets the spine at
# the west channel and is split twice, so that the wire and the buffers
# from the root to every column node are the same.
# Returns the nets for the leaf trees.
proc build_trunk {} {
    set block [ord::get_db_block]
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

    # The nets behind the clock gates already have their buffers (cts.tcl),
    # so only hclk gets a tree of its own.
    lappend leaf_nets hclk

    # The trunk keeps its cells and wires through every repair, and is routed
    # at double spacing to keep its neighbours' coupling off the long wires.
    create_trunk_rule clk_trunk $::env(TOP_TRUNK_LAYERS)
    foreach net [trunk_nets] {
        assign_ndr -ndr clk_trunk -net [$net getName]
    }
    protect_trunk

    return $leaf_nets
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Clock insertion inside the tile at one corner, in ps: midway between the
# min and max clock tree path of its timing view's clk pin.
proc tile_insertion {corner} {
    set names MACRO_LIBS_$corner
    if {![info exists ::env($names)]} {
        error "no tile timing view for corner $corner"
    }
    set channel [open [lindex $::env($names) 0]]
    set text [read $channel]
    close $channel
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"?1ns"?} $text]} {
        set scale 1000.0
    }
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        set start [string first {pin(clk)} $text]
    }
    set times {}
    foreach side {min max} {
        set arc [string first "${side}_clock_tree_path" $text $start]
        if {$start < 0 || $arc < 0 ||
            ![regexp -start $arc {cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"} $text -> value]} {
            error "the tile view of $corner gives no $side clock tree path at clk"
        }
        lappend times [expr {$value * $scale}]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# Mean rising-edge clk arrival over pins at one corner, in ps, each pin
# midway between its early and late arrival.
proc mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set found [::clock_arrival::at_vertex $vertex rise]
        if {![dict exists $found clk $corner]} {
            error "no clk arrival at [get_full_name $pin] at $corner"
        }
        set sum [expr {$sum + [dict get $found clk $corner]}]
        incr count
    }
    return [expr {1e12 * $sum / $count}]
}

# Clock pins of the registers below a tap, through the tree's buffers, the
# clock gates and the buffers behind them.
proc leaf_registers {tap} {
    set buffers [concat $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER) $::env(GATED_CLOCK_BUFFER)]
    set block [ord::get_db_block]
    set pins {}
    set nets [list [[[$block findInst $tap] findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $buffers} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[is_clock_gate $inst]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } else {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $pins
}

# Sinks of every tap group: tiles0 to tiles3 (tile clk pins), leaf0 to
# leaf3 (top registers) and gates0 to gates3 (top registers behind gates).
proc tap_groups {} {
    set block [ord::get_db_block]
    set groups {}
    for {set column 0} {$column < 4} {incr column} {
        dict set groups tiles$column [get_pins [list u_tile$column/clk u_tile[expr {$column + 4}]/clk]]
        foreach kind {leaf gates} {
            if {[$block findInst clk_${kind}_tap$column] ne "NULL"} {
                dict set groups $kind$column [leaf_registers clk_${kind}_tap$column]
            }
        }
    }
    return $groups
}

# Register arrival of each group at one corner, in ps. A tile group counts
# its own insertion on top of the arrival at its clk pins.
proc group_arrivals {groups corner} {
    sta::worst_slack_cmd max
    set arrivals {}
    set inside [tile_insertion $corner]
    dict for {group pins} $groups {
        set arrival [mean_arrival $pins $corner]
        if {[string match tiles* $group]} {
            set arrival [expr {$arrival + $inside}]
        }
        dict set arrivals $group $arrival
    }
    return $arrivals
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# The first cell of a group's chain: its tap, or the pad ahead of it.
proc group_head {group} {
    regexp {^(tiles|leaf|gates)([0-9])$} $group -> kind column
    set block [ord::get_db_block]
    set head [$block findInst [expr {$kind eq "tiles" ? "clk_tile_tap$column" : "clk_${kind}_tap$column"}]]
    while 1 {
        set driver [[[$head findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clk_pad_* [[$driver getInst] getName]]} {
            return $head
        }
        set head [$driver getInst]
    }
}

# The target is the latest group before any pad. In each round every
# group more than TOP_BALANCE_TOLERANCE short of it gets one pad buffer
# ahead of its chain. The target stays put, so that a pad that overshoots
# does not raise it. Returns the number of pads.
proc balance_taps {corner} {
    set groups [tap_groups]
    set target [tcl::mathfunc::max {*}[dict values [group_arrivals $groups $corner]]]
    set pads 0
    for {set round 1} {$round <= $::env(TOP_BALANCE_ROUNDS)} {incr round} {
        set arrivals [group_arrivals $groups $corner]
        set short {}
        dict for {group arrival} $arrivals {
            if {$target - $arrival > $::env(TOP_BALANCE_TOLERANCE)} {
                lappend short $group
            }
        }
        if {[llength $short] == 0} {
            return $pads
        }

        foreach group $short {
            set head [group_head $group]
            set box [$head getBBox]
            insert_buffer \
                -buffer_cell $::env(TOP_PAD_BUFFER) \
                -load_pins   [list [$head getName]/A] \
                -location    [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
                -buffer_name clk_pad_${group}_$round \
                -net_name    clk_padded_${group}_$round
            incr pads
        }
        puts [format "round %d: target %.1f ps at %s, one pad each ahead of %s" $round $target $corner [join $short {, }]]
        estimate_parasitics -placement
    }
    error "tap balance did not settle within $::env(TOP_BALANCE_ROUNDS) rounds"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Register arrival and pin count of each tap group at each corner, and the
# groups' spread.
proc report_trunk {stage} {
    set groups [tap_groups]
    set lines {}
    foreach corner $::env(FLOW_CORNERS) {
        set arrivals [group_arrivals $groups $corner]
        set values [dict values $arrivals]
        set line [format "%-3s tile insertion %6.1f ps" $corner [tile_insertion $corner]]
        dict for {group arrival} $arrivals {
            append line [format "  %s %6.1f (%d)" $group $arrival [llength [dict get $groups $group]]]
        }
        lappend lines $line
        lappend lines [format "%-3s tap groups from %6.1f to %6.1f ps, spread %5.1f ps" $corner \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
    set file [open $::report_dir/${stage}_trunk.txt w]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}
