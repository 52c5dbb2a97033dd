# =============================================================================
# floorplan.tcl : 8k routing unit top, release 3.1's floorplan stage
# =============================================================================

# Release 2.0's partitions, grid and pins by edge, in the outline of the
# level's settings
source $flow_dir/rtu_top_spare/floorplan.tcl
