# =============================================================================
# clock.tcl : spare-cell routing unit top, release 3.0's clock stage
# =============================================================================

source $flow_dir/rtu_top_1ghz/clock.tcl
