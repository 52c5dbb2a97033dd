# =============================================================================
# route.tcl : 8k routing unit top, release 4.0's route stage
# =============================================================================

source $flow_dir/rtu_top_lowpower/route.tcl
