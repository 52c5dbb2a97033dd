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
# Four 103.68 um partitions and five gaps of 11.664 um across; two rows of
# 170.64 um, two margins of 10.24 um and the central channel up. The gaps
# are the widest multiple of the partitions' 0.432 um grid within the
# specification's 12 um, not release 4.0's 11.2 um: the global route ended
# 7 tracks over at the gcells where the plain channels meet the pin bands,
# one track each, in gcells that the partitions' edges cut (run N9).
set die_width  473.04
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
# left the registers 17 ps after the partitions' (run N4): the trees take
# the two largest buffers alone.
set own_tree_taps columns
set tree_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# -----------------------------------------------------------------------------
# Spare islands
# -----------------------------------------------------------------------------
# An island 2.7 um above a partition's pin edge, at the corner where the
# link wires turn out of the plain channel, had no free track left after the
# global route (run N8). Islands keep 4 um from the partitions' edges.
set spare_macro_halo 4.0

# -----------------------------------------------------------------------------
# Crossbar input margin
# -----------------------------------------------------------------------------
# The crossbar's wires from the die's north edge to the south row's pins
# cross the taller north row, and dec_ready kept 0.8 ps in the flow (run
# N11). The flow keeps 15 ps more on the crossbar inputs, as on the link
# inputs.
set crossbar_setup_margin 15
rename flow_margins flow_margins_lowpower
proc flow_margins {} {
    flow_margins_lowpower
    set reference [expr {[info exists ::outside] ? $::outside : [at_mean_arrival core_clk]}]
    set inputs [get_ports {dec_ready[*] enq_valid[*] enq_vl[*] enq_desc[*]}]
    set_input_delay {*}$reference -max [expr {495 + $::crossbar_setup_margin}] $inputs
    puts "flow margins: [llength $inputs] crossbar inputs at [expr {495 + $::crossbar_setup_margin}] ps maximum delay"
}

# -----------------------------------------------------------------------------
# Status pins
# -----------------------------------------------------------------------------
# Along the whole of the die's 402 um west and east edges, the status pins
# drew their registers to the far ends of the column trees: sign-off found
# port registers up to 90 ps after the registers' mean (50 ps allowed), and
# their hold cells cost the status inputs up to 250 ps at SS (run N12). The
# 448 status pins of each edge, about 25 um of pin slots on M4 and M6, keep
# to an 80 um band about the central channel.
set status_band 80.0

# The top's 282 spare flops lie all over the die, and the trees built to
# them put them latest of all, 567.6 ps, and the unit's skew at 103.6 ps
# (run N13). They get trees of their own below taps beside the registers'.
# Those trees came out 15 ps ahead of the partitions' earliest registers
# and 13 ps ahead of the registers' own trees' earliest, and one of the
# registers' delay buffers makes that up (run N14).
set spare_flop_taps  1
set spare_tap_delays 1
