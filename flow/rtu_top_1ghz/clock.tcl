# =============================================================================
# clock.tcl : 1 GHz routing unit top, release 2.0's clock stage
# =============================================================================

source $flow_dir/rtu_top_compact/clock.tcl
