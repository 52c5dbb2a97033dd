# =============================================================================
# eco.tcl : compact port partition timing repair after placement
# =============================================================================

repair_timing -setup -setup_margin 10
