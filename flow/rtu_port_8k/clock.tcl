# =============================================================================
# clock.tcl : 8k port partition, release 4.0's clock stage
# =============================================================================

source $flow_dir/rtu_port_lowpower/clock.tcl
