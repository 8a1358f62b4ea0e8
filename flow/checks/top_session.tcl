# ============================================================================
# top_session.tcl
# Routed top with the tile's views, one corner in sta
# ============================================================================
# Read by the checks that time the top as its sign-off does: the top's
# netlist and SPEF with the tile's timing view of CHECK_CORNER, in
# functional mode. CHECK_NAME labels a failure.
set corner $::env(CHECK_CORNER)

proc need {file} {
    if {![file isfile $file]} {
        puts "FAIL $::env(CHECK_NAME) $::corner: input $file is missing"
        exit 1
    }
    return $file
}

suppress_msg 1212
foreach lib $::env(LIBS_$corner) {
    read_liberty [need $lib]
}
read_liberty [need [string map [list %C $corner] $::env(TILE_LIB)]]
read_verilog [need $::env(TOP_NETLIST)]
link_design galatea_cds
read_spef [need [string map [list %C $corner] $::env(TOP_SPEF)]]
set clock_tree_built 1
read_sdc constraints/galatea_cds.func.sdc
