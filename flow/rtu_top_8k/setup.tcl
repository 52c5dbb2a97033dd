# =============================================================================
# setup.tcl : 8k routing unit top settings (release 5.0)
# =============================================================================

# Release 4.0's grid, spare mix and reach, margins and constraints
source $flow_dir/rtu_top_lowpower/setup.tcl

# The 8k partition's views
set views_dir [file normalize [file join $build_dir .. rtu_port_8k views]]
if {[info exists ::env(PORT_VIEWS)]} {
    set views_dir [file normalize $::env(PORT_VIEWS)]
}
set block_lefs [list $views_dir/rtu_port.lef]

# -----------------------------------------------------------------------------
# Floorplan (Altais-RTU plan, section 19.3)
# -----------------------------------------------------------------------------
# Four 103.68 um partitions and five gaps of 11.2 um across; two rows of
# 170.64 um, two margins of 10.24 um and the central channel up
set die_width  470.72
set die_height 401.76

# Forwarding-table strip: the partition's core margin and the bank height
set strip_depth 86.16

# -----------------------------------------------------------------------------
# Clock trunk (Altais-RTU plan, section 19.4)
# -----------------------------------------------------------------------------
# Six trunk stages to the far column in place of nine: at 200 um the
# buffers' delay no longer outweighs the wire's (probe H2)
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_step 200.0

# -----------------------------------------------------------------------------
# IR estimate
# -----------------------------------------------------------------------------
# Each partition at the power expected for release 5.0 (plan, section 19.6)
set partition_power_mw 39.3

# -----------------------------------------------------------------------------
# Trees of the top's own registers
# -----------------------------------------------------------------------------
# From the centre tap alone the tree spans the die and put the top's
# registers at 614 ps, 75 ps after the partitions' (run N1). A tap on each
# column keeps each tree within its column. The stock buffer list then
# still took BUFx6f and BUFx8 on hops of 50 to 60 um, 35 to 66 ps each, and
# left the registers 17 ps after the partitions' (run N3): the trees take
# the two largest buffers alone.
set own_tree_taps columns
set tree_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
