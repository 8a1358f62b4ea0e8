# ============================================================================
# flat_timing_tight_slew.sdc
# Functional constraints with a 20 ps slew limit on the whole design
# ============================================================================
source constraints/galatea_cds.func.sdc

# A limit that many cell inputs of both levels exceed, so the flat check's
# slew count is not zero and the check fails on slew.
set_max_transition 20 [current_design]
