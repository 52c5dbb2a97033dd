# =============================================================================
# clock.tcl : 1 GHz port partition, release 2.0's clock stage
# =============================================================================

source $flow_dir/rtu_port_compact/clock.tcl
