# =============================================================================
# route.tcl : 8k port partition, release 4.0's route stage
# =============================================================================

source $flow_dir/rtu_port_lowpower/route.tcl
