# ============================================================================
# final.tcl
# Final database, DEF, netlists, SPEF and signed timing
# ============================================================================
source flow/scripts/platform.tcl
source flow/scripts/post_tree.tcl

read_stage 6_3_fill
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Database, DEF and netlists
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so everything that the GDS and
# the sign-off read is written before it.
write_stage 6_final
write_def $out_dir/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_pg.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit's rules hold one model, so every corner's SPEF comes from the same
# extraction under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(EXTRACT_CORNERS) {
    write_spef $out_dir/6_final_$corner.spef
}
foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $out_dir/6_final_$corner.spef
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
read_tree_constraints
check_constraints
report_clock_trees 6_final
report_design_area
set missed [report_stage_figures 6_final]
if {[llength $missed]} {
    puts "final timing missed: [join $missed {, }]"
}
