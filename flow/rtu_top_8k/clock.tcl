# =============================================================================
# clock.tcl : 8k routing unit top, release 4.0's clock stage
# =============================================================================

source $flow_dir/rtu_top_lowpower/clock.tcl
