# =============================================================================
# route.tcl : low-power routing unit top routing settings
# =============================================================================

source $flow_dir/rtu_top_spare/route.tcl
