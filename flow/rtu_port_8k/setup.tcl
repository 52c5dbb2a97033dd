# =============================================================================
# setup.tcl : 8k port partition settings (release 5.0)
# =============================================================================

# Release 4.0's grid, spares, margins and constraints
source $flow_dir/rtu_port_lowpower/setup.tcl

# -----------------------------------------------------------------------------
# Floorplan (Altais-RTU plan, section 19.3)
# -----------------------------------------------------------------------------
# S1's cells and macros, 8,605.2 um2, at 52% of the core: 46 x 77 steps of
# 2.16 um, 52.07% (a step shorter or taller gives 52.76% or 51.40%)
set core_width   99.36
set core_height  166.32
set core_utilization 0.52

# Forwarding-table banks
set table_master fakeram_256x128
set table_width  16.72
set table_height 84.0

# The top's link wires turn into the pin bands at the pin edge's corners
set pin_corner_clearance 4

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The 256x128 banks' derate, and the link inputs at least 30 ps after the
# top's registers
set func_sdc $root_dir/constraints/rtu_port_8k_func.sdc

# -----------------------------------------------------------------------------
# Link and ready input margins
# -----------------------------------------------------------------------------
# Release 2.0's margins hold every input 5 ps under its minimum delay, which
# for the link inputs is now 30 ps: the hold cells that a zero minimum put on
# the header inputs cost about 100 ps of their setup at SS (run N1)
#
# The deeper tree of the taller core puts the registers' mean about 10 ps
# later than in release 4.0, which the ready inputs' 300 ps pays for: tx_ready
# missed its egress gates by 11.8 ps (run N3). The flow keeps 15 ps more on
# both ready inputs.
set ready_setup_margin 15

# The egress gates of the taller core come 40 to 70 ps short of tx_ready at
# the clock stage, past what two delay buffers make up, and routing takes
# about 15 ps more (runs N6 and N7): a gate short of 10 ps takes up to four
set gate_floor        10.0
set gate_buffers_most 4

# The unit's header wires from the die's south edge take about 180 ps in
# place of the 100 ps that the header budget gives them, and left the
# header inputs 8.6 ps short at the top (run N5) while they kept 126 ps in
# the partition. The partition's flow times them 180 ps late, so that its
# repair shortens their paths inside and the unit gains what it saves.
set header_setup_margin 180
rename flow_margins flow_margins_lowpower
proc flow_margins {} {
    flow_margins_lowpower
    set reference [expr {[info exists ::outside] ? $::outside : [at_mean_arrival core_clk]}]
    set inputs [get_ports {hdr_valid hdr_data[*] cred_level[*] cred_vl_ready[*]}]
    set_input_delay {*}$reference -min [expr {30 - $::port_hold_margin}] $inputs
    puts "flow margins: [llength $inputs] link inputs at [expr {30 - $::port_hold_margin}] ps minimum delay"
    set ready [get_ports {tx_ready dec_ready}]
    set_input_delay {*}$reference -max [expr {670 + $::ready_setup_margin}] $ready
    puts "flow margins: ready inputs at [expr {670 + $::ready_setup_margin}] ps maximum delay"
}
