# =============================================================================
# clock.tcl : spare-cell port partition, release 3.0's clock stage
# =============================================================================

source $flow_dir/rtu_port_1ghz/clock.tcl
