# =============================================================================
# floorplan.tcl : low-power port partition, release 3.1's floorplan stage
# =============================================================================

source $flow_dir/rtu_port_spare/floorplan.tcl
