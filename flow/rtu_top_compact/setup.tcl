# =============================================================================
# setup.tcl : compact routing unit top settings (release 2.0)
# =============================================================================

# Hardened partition views, one Liberty file a corner. Placement reads the
# placed views, so that the top can be placed before the partition is
# routed. The clock tree and later stages are given the routed views
# (PORT_VIEWS), because only these carry the partition's own clock tree.
set views_dir [file normalize [file join $build_dir .. rtu_port_compact views]]
if {[info exists ::env(PORT_VIEWS)]} {
    set views_dir [file normalize $::env(PORT_VIEWS)]
}
set block_lefs [list $views_dir/rtu_port.lef]
proc block_libraries {corner} {
    list $::views_dir/rtu_port_$corner.lib
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Four 97.2 um partitions and five gaps of 11.2 um across, two rows, two
# margins of 10.8 um and the central channel up
set die_width       444.8
set die_height      254.88
set core_margin     2.16
set central_channel 40.0

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
# Forwarding-table strip: the partition's core margin and the bank height,
# from the die-edge side of each row
set strip_depth     44.16

# Straps in um. The same current as in release 1.1 comes from 45 bumps a
# net on a smaller die, and the first compact top dropped 2.60% (VDD) at 10.8
# um: M8 and M9 are twice as dense, which also puts two to three straps of
# each net under every bump. At 5.4 um a strap wider than 1.7 um would break
# the 1 um spacing of wide metal, so the strips get 1.6 um on M8 and no wider
# M9.
set m8_width        1.0
set m8_strip_width  1.6
set m8_pitch        5.4
set m8_offset       2.0
set m9_width        1.6
set m9_pitch        5.4
set m9_offset       2.0

# Supply bumps: each net on its own grid, with VSS offset by half a pitch
# in both directions from VDD. The origin is the centre of the first VDD bump.
# The origin gives each net 9 x 5 bumps on the compact die
set bump_pitch      50.0
set bump_pad        16.0
set bump_origin     {10.0 10.0}

# IR estimate: each partition at the power of release 1.1's sign-off run,
# at the typical supply that sign-off analyses
set partition_power_mw 37.1
set supply_volts       0.7

# -----------------------------------------------------------------------------
# Routing and placement
# -----------------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M4-M7
set place_density  0.60

# M7 straps over each partition, down to its M6 supply pins. The partition's
# current is the same on a fifth less area, so they are a fifth closer than
# release 1.0's 5.4 um.
set partition_m7_pitch 4.32

# Eight core_clk chains on scan_in[71:64] and one tick_clk chain on
# scan_in[72]; the partitions' chains pass straight to scan_in[63:0]
set scan_specs {{core_clk 64 8} {tick_clk 72 1}}

# -----------------------------------------------------------------------------
# Hold margin at the status and configuration inputs
# -----------------------------------------------------------------------------
# These inputs go straight into the top's own registers at the die edges,
# timed from a minimum external delay of zero. The first compact top kept
# 3.0 ps of hold at FF there (the last repair's margin), so the flow repairs
# them against 8 ps less. The header and crossbar inputs, which end in the
# partitions, keep their delay: hold cells there cost the unit's tightest
# setup paths.
set port_hold_margin 8
proc flow_margins {} {
    set inputs [get_ports {stat_w_in[*] stat_e_in[*] cfg_valid cfg_sop cfg_data[*] unit_id[*]}]
    set reference [expr {[info exists ::outside] ? $::outside : [at_mean_arrival core_clk]}]
    set_input_delay {*}$reference -min [expr {-$::port_hold_margin}] $inputs
    puts "flow margins: [llength $inputs] inputs at -$::port_hold_margin ps minimum delay"
}

# -----------------------------------------------------------------------------
# Slew after the last hold repair
# -----------------------------------------------------------------------------
# Hold repair puts delay cells (HB*xp67) in front of some status outputs,
# which then drive the port's 10 fF alone: three of them ended at 328 to
# 346 ps against the 320 ps limit, and sign-off read 324 and 339 ps. The last
# repair therefore mends slew again after its hold repair, with a 10% margin
# for the difference between the flow's and sign-off's extraction.
proc eco_after_hold {} {
    repair_design -slew_margin 10 -cap_margin 10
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
