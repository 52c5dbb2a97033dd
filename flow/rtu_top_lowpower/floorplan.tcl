# =============================================================================
# floorplan.tcl : low-power routing unit top, release 3.1's floorplan stage
# =============================================================================

source $flow_dir/rtu_top_spare/floorplan.tcl
