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

# -----------------------------------------------------------------------------
# Link input margin
# -----------------------------------------------------------------------------
# Sign-off counts the link inputs' budgets from the register nearest the
# mean clock arrival on the extracted top, which read two header inputs 13
# ps worse than the flow did (run R9: -5.0 ps at sign-off on hdr_data[781]
# to u_port_6, +8.4 ps in the flow's last repair; a last repair with a 25
# ps margin alone left it so, run L6). The flow keeps 15 ps more on the link
# inputs from placement on, which gave +16.1 ps at sign-off (run L7).
set link_setup_margin 15
rename flow_margins flow_margins_spare
proc flow_margins {} {
    flow_margins_spare
    set reference [expr {[info exists ::outside] ? $::outside : [at_mean_arrival core_clk]}]
    set inputs [get_ports {hdr_valid[*] hdr_data[*] cred_level[*] cred_vl_ready[*] tx_ready[*]}]
    set_input_delay {*}$reference -max [expr {450 + $::link_setup_margin}] $inputs
    puts "flow margins: [llength $inputs] link inputs at [expr {450 + $::link_setup_margin}] ps maximum delay"
}

# -----------------------------------------------------------------------------
# Last repair
# -----------------------------------------------------------------------------
# With the link margin the status inputs into the top's west and east
# registers read 2.4 ps short in flat timing (run L7), which counts their
# budgets from the unit's mean arrival (488.7 ps) where the top alone counts
# from its own registers'. The last repair keeps 25 ps in place of release
# 3.0's 15, which left +6.8 ps flat (run L8).
set eco_setup_margin 25
