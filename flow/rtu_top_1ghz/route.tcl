# =============================================================================
# route.tcl : 1 GHz routing unit top, release 2.0's route stage
# =============================================================================

source $flow_dir/rtu_top_compact/route.tcl
