# =============================================================================
# setup.tcl : 1 GHz routing unit top settings (release 3.0)
# =============================================================================

# Release 2.0's outline, partitions, pins, grid and margins
source $flow_dir/rtu_top_compact/setup.tcl

# -----------------------------------------------------------------------------
# Partition views and constraints
# -----------------------------------------------------------------------------
set views_dir [file normalize [file join $build_dir .. rtu_port_1ghz views]]
if {[info exists ::env(PORT_VIEWS)]} {
    set views_dir [file normalize $::env(PORT_VIEWS)]
}
set block_lefs [list $views_dir/rtu_port.lef]

set func_sdc $root_dir/constraints/rtu_top_1ghz_func.sdc

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# The limiter and the centre's status copies pack to about half of the rows
# at 0.60, and the 1 GHz repair left global routing 6 tracks over there, in
# the channel's middle and at the partitions' corners, while the channel as
# a whole holds 18% cells. A lower target spreads them.
set place_density 0.45

# -----------------------------------------------------------------------------
# Setup margin of the last repair
# -----------------------------------------------------------------------------
# Flat timing counts the port budgets from the mean clock arrival over every
# flop of the unit, the partitions' later ones among them, which leaves the
# status inputs into the top's own edge registers about 12 ps less than the
# top's own timing gives them (3.0 ps against 14.7 ps in the first 1 GHz
# layout). The last repair therefore keeps 15 ps.
set eco_setup_margin 15

# -----------------------------------------------------------------------------
# IR estimate
# -----------------------------------------------------------------------------
# Each partition at the power expected at 1 GHz (plan, section 15.8)
set partition_power_mw 41.2
