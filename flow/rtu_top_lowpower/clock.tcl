# =============================================================================
# clock.tcl : low-power routing unit top, release 3.1's clock stage
# =============================================================================

source $flow_dir/rtu_top_spare/clock.tcl
