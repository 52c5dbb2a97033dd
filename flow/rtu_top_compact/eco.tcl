# =============================================================================
# eco.tcl : compact routing unit top timing repair after placement
# =============================================================================

repair_timing -setup -setup_margin 10
