# ============================================================================
# global_place.tcl
# Port buffers and timing-driven global placement
# ============================================================================
source flow/scripts/platform.tcl

read_stage 3_scan
read_constraints $::env(SDC_FUNC)
apply_dont_use
set_parasitic_estimates
check_constraints

set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches meets a buffer of its own, in place before
# placement and repair. buffer_ports passes over clk, over the ports that
# case analysis holds and over the scan ports, which have no chains yet.
# The stitch stage buffers the scan ports.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
buffer_case_ports

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Timing-driven placement adds repair buffers with open supply pins.
global_connect

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
check_supply_pins

# Cells sit off the rows until legalization, so only the grid is checked.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

estimate_parasitics -placement
report_design_area
report_stage_timing 4_1_gpl

write_stage 4_1_gpl
