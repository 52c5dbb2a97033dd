# =============================================================================
# floorplan.tcl : spare-cell port partition, release 3.0's floorplan stage
# =============================================================================

source $flow_dir/rtu_port_1ghz/floorplan.tcl
