# =============================================================================
# route.tcl : spare-cell routing unit top, release 3.0's route stage
# =============================================================================

source $flow_dir/rtu_top_1ghz/route.tcl
