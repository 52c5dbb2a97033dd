# =============================================================================
# floorplan.tcl : spare-cell routing unit top, release 3.0's floorplan stage
# =============================================================================

source $flow_dir/rtu_top_1ghz/floorplan.tcl
