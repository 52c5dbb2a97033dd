# =============================================================================
# setup.tcl : compact port partition settings (release 2.0)
# =============================================================================

# No hardened blocks below the partition
set block_lefs {}
proc block_libraries {corner} { return {} }

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Release 1.1's cells and macros (6,201 um2 at the end of the flow) at about
# 72% of the core: 43 x 2.16 um = 92.88 um, a 97.2 um square die
set core_utilization 0.72
set core_side        92.88
set core_margin      2.16

# The logic's power density is 41% higher than in release 1.1, so the core's
# M5 straps are closer: 4.32 um in place of 5.4 um
set m5_pitch         4.32

# Narrowest channel between facing forwarding-table banks
set channel_min      12.0

# -----------------------------------------------------------------------------
# Routing and placement
# -----------------------------------------------------------------------------
set signal_layers    M2-M6
set clock_layers     M4-M6
set place_density    0.66
set scan_chains      8

# One clock, eight chains on scan_in[7:0] and scan_out[7:0]
set scan_specs {{core_clk 0 8}}

# -----------------------------------------------------------------------------
# Hold margins
# -----------------------------------------------------------------------------
# The last repair on the extraction keeps 10 ps of hold on every path, since
# hold inside a block reads 4 to 6 ps worse in the top's flat timing
set eco_hold_margin 10

# Sign-off times every input from a minimum external delay of zero. The flow
# repairs against 5 ps less, so the inputs keep at least 15 ps at sign-off.
# Each ps more costs the header inputs about 2 ps of setup through the hold
# cells at SS, which the top's longest header routes cannot spare: with 15 ps
# here, the top missed setup by 3.1 ps into the north row.
set port_hold_margin 5
proc flow_margins {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ni {core_clk scan_en}} { lappend inputs $port }
    }
    # The constraints' own reference (the registers' mean clock arrival)
    set reference [expr {[info exists ::outside] ? $::outside : [at_mean_arrival core_clk]}]
    set_input_delay {*}$reference -min [expr {-$::port_hold_margin}] $inputs
    puts "flow margins: [llength $inputs] inputs at -$::port_hold_margin ps minimum delay"
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Each threshold needs fillers of its own implant
set fill_cells {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
