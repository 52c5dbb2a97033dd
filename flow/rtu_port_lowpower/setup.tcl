# =============================================================================
# setup.tcl : low-power port partition settings (release 4.0)
# =============================================================================

# Release 3.1's outline, macros, pins, grid, spares and margins
source $flow_dir/rtu_port_spare/setup.tcl
