# =============================================================================
# setup.tcl : 1 GHz port partition settings (release 3.0)
# =============================================================================

# Release 2.0's outline, macros, pins, grid and margins
source $flow_dir/rtu_port_compact/setup.tcl

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
set func_sdc $root_dir/constraints/rtu_port_1ghz_func.sdc
