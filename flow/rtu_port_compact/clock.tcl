# =============================================================================
# clock.tcl : compact port partition clock tree
# =============================================================================

set db_block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder puts the SRAMs on a macro tree of their own, 195 ps deep
# against 180 ps at the flops. They are taken off it and hung on the register
# tree once that is built.
set clock_root [[$db_block findBTerm core_clk] getNet]
set sram_clocks {}
foreach pin [$clock_root getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
        lappend sram_clocks $pin
    }
}
foreach pin $sram_clocks {
    $pin disconnect
}

# -----------------------------------------------------------------------------
# Register tree
# -----------------------------------------------------------------------------
# Clock wires are estimated on M5, which the tree uses, in place of the
# platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -max_skew 40

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------
# The SRAMs' 50 ps hold and 218 ps read are the tight ends of their paths,
# while their inputs keep over 60 ps of setup slack. Each SRAM therefore gets
# a buffer of its own, fed from the ungated tree net that brings it closest to
# 30 ps ahead of the registers' mean arrival, nearer nets winning a tie. The
# buffer with the SRAM's 25 fF clock pin adds about 55 ps to its feed.
set sram_lead       30.0
set sram_buffer     BUFx6f_ASAP7_75t_L
set buffer_delay    55.0

# The SRAM grid's halo cuts the core's M5 straps beside each macro, so a
# buffer at the clock pin sits on rails fed from one side only: release
# 1.1's worst drop was at such a buffer, and so was the first compact
# layout's (0.49% of 0.5%). Each buffer stands one strap pitch into the core.
set buffer_offset   4.32
set ps_per_um       0.3
set distance_weight 0.5

proc ungated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

estimate_parasitics -placement

set arrivals {}
foreach pin [get_pins */CLK] {
    if {[get_property $pin is_register_clock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_lead}]

set feeds {}
foreach inst [$db_block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated $net]} continue
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend feeds [list $net $arrival {*}[$inst getLocation]]
}

set dbu [$db_block getDbUnitsPerMicron]
foreach pin $sram_clocks {
    set box [$pin getBBox]
    set px  [expr {([$box xMin] + [$box xMax]) / 2}]
    set py  [expr {([$box yMin] + [$box yMax]) / 2}]
    set best Inf
    foreach feed $feeds {
        lassign $feed net arrival fx fy
        set distance [expr {double(abs($fx - $px) + abs($fy - $py)) / $dbu}]
        set cost [expr {abs($arrival + $buffer_delay + $ps_per_um * $distance - $target)
                        + $distance_weight * $distance}]
        if {$cost < $best} {
            set best $cost
            set chosen $feed
        }
    }
    lassign $chosen net arrival
    set name [regsub -all {\W} "[[$pin getInst] getName]_[[$pin getMTerm] getName]" _]
    set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster $sram_buffer] "clock_buffer_$name"]
    set output [odb::dbNet_create $db_block "clock_net_$name"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $pin connect $output
    set macro_box [[$pin getInst] getBBox]
    set side [expr {2 * $px > [$macro_box xMin] + [$macro_box xMax] ? 1 : -1}]
    $buffer setLocation [expr {$px + $side * round($buffer_offset * $dbu)}] $py
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s/%s on %s (%.1f ps, target %.1f ps)" [[$pin getInst] getName] \
        [[$pin getMTerm] getName] [$net getName] $arrival $target]
}
global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Clock gates on the ready inputs
# -----------------------------------------------------------------------------
# The egress gates take their enables from tx_ready, which keeps 300 ps in the
# partition, but the tree puts each gate about 115 ps ahead of the registers'
# mean arrival. A gate still 15 ps short after the LVT swap that follows gets
# up to two buffers of about 20 ps on its clock input, so that the gate and
# its registers come later by that much.
set ::clock_tree_built 1
read_sdc $func_sdc
level_constraints
estimate_parasitics -placement

set gate_buffer BUFx4f_ASAP7_75t_L
set gate_floor  -15.0
set gate_step   20.0
foreach inst [$db_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
    if {$slack >= $gate_floor} continue
    set count [expr {min(2, int(ceil(($gate_floor - $slack) / $gate_step)))}]
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] gate_x gate_y
    set name [regsub -all {\W} [$inst getName] _]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster $gate_buffer] \
            "clock_delay_${name}_$index"]
        set output [odb::dbNet_create $db_block "clock_delay_net_${name}_$index"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        [$buffer findITerm Y] connect $output
        $clock_pin connect $output
        $buffer setLocation $gate_x $gate_y
        $buffer setPlacementStatus PLACED
    }
    puts [format "clock: %s enable slack %.1f ps, %d delay buffers" [$inst getName] $slack $count]
}
global_connect
detailed_placement
