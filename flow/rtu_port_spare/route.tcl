# =============================================================================
# route.tcl : spare-cell port partition, release 3.0's route stage
# =============================================================================

source $flow_dir/rtu_port_1ghz/route.tcl
