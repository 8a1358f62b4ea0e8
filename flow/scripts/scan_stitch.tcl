# ============================================================================
# scan_stitch.tcl
# Scan chains by location after global placement
# ============================================================================
source flow/scripts/platform.tcl

read_db $out_dir/4_1_gpl.odb
read_constraints $::env(SDC_FUNC)
apply_dont_use
set_parasitic_estimates

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# SCAN_CHAINS is a chain count over every flop, or triples of clock port,
# chain count and first scan port for chains kept apart by clock.
if {[llength $::env(SCAN_CHAINS)] == 1} {
    set groups [list [list "" $::env(SCAN_CHAINS) 0]]
} else {
    set groups {}
    foreach {clock count first} $::env(SCAN_CHAINS) {
        lappend groups [list $clock $count $first]
    }
}

# Clock port that reaches a clock pin through buffers and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [clock_root [$inst findITerm CLK]]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Chain c of a group takes the c-th equal share of the group's flops from
# west to east, so every chain covers one region and the lengths differ by
# at most one flop. Inside its region a chain runs a serpentine of upright
# bands, north to south and back, with an even band count so that it ends
# on the edge where it starts.
set orders {}
set ports {}
set grouped 0
foreach group $groups {
    lassign $group clock chains first_port
    set members [lsearch -all -inline -index 3 -glob $flops [expr {$clock eq "" ? "*" : $clock}]]
    set flop_count [llength $members]
    incr grouped $flop_count
    if {$flop_count < $chains} {
        error "$flop_count scan flops on clock '$clock' for $chains chains"
    }

    set by_x [lsort -real -index 1 $members]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $flop_count / $chains}]
        set last  [expr {($chain + 1) * $flop_count / $chains - 1}]
        set region [lrange $by_x $first $last]

        set x_min [lindex $region 0 1]
        set x_max [lindex $region end 1]
        set y_values [lmap flop $region {lindex $flop 2}]
        set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
        set width  [expr {max($x_max - $x_min, 0.1)}]

        # A band width of sqrt(3 A / n) balances the runs along the bands
        # against the zigzag inside them.
        set band_width [expr {sqrt(3.0 * $width * max($height, 0.1) / [llength $region])}]
        set bands [expr {max(2, 2 * round($width / $band_width / 2.0))}]
        set band_width [expr {$width / $bands}]

        set order {}
        for {set band 0} {$band < $bands} {incr band} {
            set in_band {}
            foreach flop $region {
                set index [expr {min($bands - 1, int(([lindex $flop 1] - $x_min) / $band_width))}]
                if {$index == $band} {
                    lappend in_band $flop
                }
            }
            if {$band % 2 == 0} {
                set in_band [lsort -real -decreasing -index 2 $in_band]
            } else {
                set in_band [lsort -real -index 2 $in_band]
            }
            foreach flop $in_band {
                lappend order [lindex $flop 0]
            }
        }
        lappend orders $order
        lappend ports [expr {$first_port + $chain}]
    }
}
if {$grouped != [llength $flops]} {
    error "[expr {[llength $flops] - $grouped}] scan flops are on no listed clock"
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------

# Flops whose D a net reaches through buffers and inverters.
proc data_loads {net} {
    set flops {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {$current eq "NULL"} {
            continue
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "D" && [$inst findITerm SI] ne "NULL"} {
                lappend flops $inst
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $flops
}

# A synchronizer's first stage may feed nothing but its second stage, so
# the second stage is moved right behind it, from whichever chain holds it.
# A chain then never ends on a first stage, which would send an
# unsynchronized bit to a port. Synthesis may name the second stage after
# the synchronizer's output, so it is found by its connection.
proc place_second_stages {orders} {
    foreach order $orders {
        foreach inst $order {
            set name [$inst getName]
            if {![regexp {(^|\.)stage1(\\\[[0-9]+\\\])?_reg$} $name]} {
                continue
            }
            set second [data_loads [[$inst findITerm QN] getNet]]
            if {[llength $second] != 1} {
                error "synchronizer flop $name feeds [llength $second] flops"
            }
            set moved {}
            foreach chain $orders {
                set chain [lsearch -all -inline -not -exact $chain $second]
                set position [lsearch -exact $chain $inst]
                if {$position >= 0} {
                    set chain [linsert $chain [expr {$position + 1}] $second]
                }
                lappend moved $chain
            }
            set orders $moved
        }
    }
    return $orders
}

# Remove the cells that drove only a disconnected port, back to the tie
# cell that held the RTL's constant.
proc remove_dead_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
        return
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_driver $input
    }
}

proc port_net {name} {
    return [[[ord::get_db_block] findBTerm $name] getNet]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Every chain starts at scan_in[c] and ends at scan_out[c]. SDFH has only
# QN, so the data inverts at every flop.
set orders [place_second_stages $orders]
set tie_net [$block findNet scan_tie_low]
set chain_file [open $out_dir/scan_chains.txt w]
set report_lines {}
foreach order $orders chain $ports {
    set drive [port_net "scan_in\[$chain\]"]
    set length 0.0
    set previous ""
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $drive

        set qn [$inst findITerm QN]
        set drive [$qn getNet]
        if {$drive eq "NULL"} {
            set drive [odb::dbNet_create $block "scan_[$inst getName]"]
            $qn connect $drive
        }
        if {$previous ne ""} {
            set a [$previous getBBox]
            set b [$inst getBBox]
            set length [expr {$length + (abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])) / double($dbu)}]
        }
        set previous $inst
        puts $chain_file "$chain [$inst getName]"
    }

    set output [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$output getNet]
    $output disconnect
    $output connect $drive
    remove_dead_driver $old_net

    lappend report_lines [format "chain %d  %5d flops  %8.1f um  first %s  last %s" \
        $chain [llength $order] $length [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $chain_file

# ----------------------------------------------------------------------------
# Tie removal and checks
# ----------------------------------------------------------------------------
if {[llength [$tie_net getITerms]] != 1} {
    error "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
}
remove_dead_driver $tie_net

# Scan port buffers
if {$::env(SCAN_PORT_BUFFERS)} {
    buffer_scan_ports {^scan_(in|out)}
    global_connect
}

check_supply_pins
check_constraints

set report [open $report_dir/4_2_stitch.txt w]
foreach line $report_lines {
    puts $line
    puts $report $line
}
close $report

write_stage 4_2_stitch
