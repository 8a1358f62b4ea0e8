# ============================================================================
# fill.tcl
# Filler and decap cells in every row gap
# ============================================================================
source flow/scripts/platform.tcl

read_db $out_dir/$::env(ROUTED_STAGE).odb

# Sites in the rows that no row cell covers. Hardened blocks stand on no
# row, so only cells of the CORE classes count.
proc empty_sites {} {
    set block [ord::get_db_block]
    set row_area 0.0
    set site_area 0.0
    foreach row [$block getRows] {
        set site [$row getSite]
        set site_area [expr {[$site getWidth] * double([$site getHeight])}]
        set row_area [expr {$row_area + [$row getSiteCount] * $site_area}]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match CORE* [$master getType]]} {
            set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    return [expr {round(($row_area - $cell_area) / $site_area)}]
}

# Markers of the router's checker, one string each, from its report.
proc router_markers {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [regexp -all -inline -line {^violation type:.*\n.*\n.*$} $text]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set routed_markers [router_markers $report_dir/$::env(ROUTED_STAGE)_checker.rpt]

# Placement blockages keep logic off rows where only fill belongs (the
# top's strip rows over the tiles, from the clock-tree stage), so they go
# first.
set block [ord::get_db_block]
set blockages [$block getBlockages]
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
puts "[llength $blockages] placement blockages removed before fill"

set gaps_before [empty_sites]
filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_legal_placement
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}

set gaps_after [empty_sites]
if {$gaps_after != 0} {
    error "$gaps_after sites stay empty after fill"
}

# Decap cells carry metal of their own, so the router's checker runs again
# on the filled rows. Its bare check also marks false violations at its
# tile edges, so only markers that the routed database lacked count.
drt::check_drc -output_file $report_dir/6_3_fill_checker.rpt
set new_markers {}
foreach marker [router_markers $report_dir/6_3_fill_checker.rpt] {
    if {$marker ni $routed_markers} {
        lappend new_markers $marker
    }
}
if {[llength $new_markers] > 0} {
    error "fill brought [llength $new_markers] router markers, first: [lindex $new_markers 0]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill_count
    }
}
set report [open $report_dir/6_3_fill_figures.txt w]
foreach {label value} [list \
        "empty sites before"  $gaps_before \
        "empty sites after"   $gaps_after \
        "fill and decap"      $fill_count \
        "checker markers"     [llength $routed_markers] \
        "markers from fill"   [llength $new_markers]] {
    set line [format "%-24s %10s" $label $value]
    puts $line
    puts $report $line
}
close $report

write_stage 6_3_fill
