# =============================================================================
# route.tcl : low-power port partition, release 3.1's route stage
# =============================================================================

source $flow_dir/rtu_port_spare/route.tcl
