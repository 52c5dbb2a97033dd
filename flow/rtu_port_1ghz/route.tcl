# =============================================================================
# route.tcl : 1 GHz port partition, release 2.0's route stage
# =============================================================================

source $flow_dir/rtu_port_compact/route.tcl
