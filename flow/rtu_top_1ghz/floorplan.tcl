# =============================================================================
# floorplan.tcl : 1 GHz routing unit top, release 2.0's floorplan stage
# =============================================================================

source $flow_dir/rtu_top_compact/floorplan.tcl
