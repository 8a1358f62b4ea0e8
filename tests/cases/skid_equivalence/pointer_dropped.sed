# ============================================================================
# pointer_dropped.sed
# Skid entries all loading on every skid write
# ============================================================================
s/skid_write \&\& write_pointer == 2'(entry)/skid_write/
