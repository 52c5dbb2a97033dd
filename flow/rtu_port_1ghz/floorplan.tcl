# =============================================================================
# floorplan.tcl : 1 GHz port partition, release 2.0's floorplan stage
# =============================================================================

source $flow_dir/rtu_port_compact/floorplan.tcl
