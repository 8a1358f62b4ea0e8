# ============================================================================
# flat_timing_heavy_port_load.sdc
# Functional constraints with 200 fF on every bank data port
# ============================================================================
source constraints/galatea_cds.func.sdc

# A load that no port driver takes to a 150 ps edge, so the flat check's
# port edge count is not zero and the check fails on port edges.
set_load 200 [get_ports {bank*_data[*]}]
