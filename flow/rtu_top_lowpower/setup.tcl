# =============================================================================
# setup.tcl : low-power routing unit top settings (release 4.0)
# =============================================================================

# Release 3.1's outline, partitions, pins, grid, spare mix and margins
source $flow_dir/rtu_top_spare/setup.tcl

# The low-power partition's views
set views_dir [file normalize [file join $build_dir .. rtu_port_lowpower views]]
if {[info exists ::env(PORT_VIEWS)]} {
    set views_dir [file normalize $::env(PORT_VIEWS)]
}
set block_lefs [list $views_dir/rtu_port.lef]

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Islands cover the bins near logic cells and ports, not every free place.
# In release 3.1 each of the 1,512 cells that the clock tree, repair and ECO
# added for the logic (not for the spare flops) stood at most two bins
# (4 um) from a bin holding a placed logic cell or a port. In release 4.0
# (run L3) those in the channels stood at most 10 um from one, and 15 of
# the 16 farther ones in the die margin, within 10 um of the die's edge,
# where the tree and the repair after it buffer the nets that run along
# the margin. The margin's whole ring is therefore covered.
set spare_logic_margin 10.0
set spare_edge_band    14.0
