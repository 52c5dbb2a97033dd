# =============================================================================
# clock.tcl : low-power port partition clock tree
# =============================================================================

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# SRAM clock gates off the tree
# -----------------------------------------------------------------------------
# Each SRAM clock pin is driven by the clock gate of its wrapper. The gates
# are taken off the root and hung on the register tree once that is built,
# as the SRAMs' own buffers were in release 3.1 (Altais-RTU plan, section 18.5).
set clock_root [[$db_block findBTerm core_clk] getNet]
set sram_gates {}
foreach inst [$db_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set macro_pins {}
    foreach iterm [$output getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
    }
    if {[llength $macro_pins] == 0} continue
    if {[llength $macro_pins] != [llength [$output getITerms]] - 1} {
        error "clock: [$inst getName] drives more than SRAM clock pins"
    }
    $output setSigType CLOCK
    lappend sram_gates [list $inst [lindex $macro_pins 0]]
}
foreach pin [$clock_root getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
        error "clock: [[$pin getInst] getName] is clocked without its gate"
    }
}
if {[llength $sram_gates] != 7} {
    error "clock: [llength $sram_gates] SRAM clock gates, not 7"
}
foreach gate $sram_gates {
    [[lindex $gate 0] findITerm CLK] disconnect
}

# -----------------------------------------------------------------------------
# Register tree
# -----------------------------------------------------------------------------
# Clock wires are estimated on M5, which the tree uses, in place of the
# platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5

# Release 3.1's tree at a maximum skew of 40 ps left the partition 47.2 ps
# apart against a budget of 45 ps, with the spare flops on ungated leaves
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -max_skew 30

# -----------------------------------------------------------------------------
# SRAM clock gates on the register tree
# -----------------------------------------------------------------------------
# Each gate stands next to its SRAM's clock pin, one strap pitch into the
# core, where release 3.1 put the SRAM's buffer. It is fed from the ungated
# tree net that brings the SRAM's clock pin closest to 30 ps ahead of the
# registers' mean arrival, nearer nets winning a tie, and the link array's
# two gates share the feed of the first. The gates are LVT: the link array's
# read enable comes from its own read data, and an RVT gate's delay and setup
# would leave it short at SS. The clock stage's later LVT swap takes RVT
# gates only, so no SRAM clock moves after its feed is chosen. The gate,
# sized to drive the 25 fF pin as the buffer did, adds about 70 ps at SS
# with its wire and the tree's slew (68 to 84 ps in run L1).
set sram_lead       30.0
set gate_cell       ICGx4_ASAP7_75t_L
set gate_delay      70.0
set gate_offset     4.32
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

set macro_feeds [dict create]
foreach gate $sram_gates {
    lassign $gate inst pin
    set box [$pin getBBox]
    set px  [expr {([$box xMin] + [$box xMax]) / 2}]
    set py  [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro_box [[$pin getInst] getBBox]
    set side [expr {2 * $px > [$macro_box xMin] + [$macro_box xMax] ? 1 : -1}]
    set gx [expr {$px + $side * round($gate_offset * $dbu)}]

    set macro [[$pin getInst] getName]
    if {[dict exists $macro_feeds $macro]} {
        set chosen [dict get $macro_feeds $macro]
    } else {
        set best Inf
        foreach feed $feeds {
            lassign $feed net arrival fx fy
            set distance [expr {double(abs($fx - $gx) + abs($fy - $py)) / $dbu}]
            set cost [expr {abs($arrival + $gate_delay + $ps_per_um * $distance - $target)
                            + $distance_weight * $distance}]
            if {$cost < $best} {
                set best $cost
                set chosen $feed
            }
        }
        dict set macro_feeds $macro $chosen
    }
    lassign $chosen net arrival
    $inst swapMaster [[ord::get_db] findMaster $gate_cell]
    [$inst findITerm CLK] connect $net
    $inst setLocation $gx $py
    $inst setPlacementStatus PLACED
    puts [format "clock: %s/%s gated by %s on %s (%.1f ps, target %.1f ps)" [[$pin getInst] getName] \
        [[$pin getMTerm] getName] [$inst getName] [$net getName] $arrival $target]
}
global_connect
detailed_placement

# Places of the gates, which the layout picture marks
set gate_report [open $build_dir/reports/4_clock_sram_gates.txt w]
puts $gate_report [format "%-48s %-36s %s" gate "clock pin" place]
foreach gate $sram_gates {
    lassign $gate inst pin
    set box [$inst getBBox]
    puts $gate_report [format "%-48s %-36s (%.2f, %.2f)" [$inst getName] \
        "[[$pin getInst] getName]/[[$pin getMTerm] getName]" \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $gate_report

# -----------------------------------------------------------------------------
# Clock gates on the ready inputs
# -----------------------------------------------------------------------------
# The egress gates take their enables from tx_ready, which keeps 300 ps in the
# partition, but the tree puts each gate about 115 ps ahead of the registers'
# mean arrival. A register gate still 15 ps short (gate_floor) after the LVT
# swap that follows gets up to two buffers (gate_buffers_most) of about 20
# ps on its clock input, so that the gate and its registers come later by
# that much. The SRAM gates are left out: a later gate would move its SRAM's
# clock off its plan.
set ::clock_tree_built 1
read_sdc $func_sdc
level_constraints
estimate_parasitics -placement

set sram_gate_names [lmap gate $sram_gates { [lindex $gate 0] getName }]
set gate_buffer BUFx4f_ASAP7_75t_L
set gate_step   20.0
if {![info exists gate_floor]} { set gate_floor -15.0 }
if {![info exists gate_buffers_most]} { set gate_buffers_most 2 }
foreach inst [$db_block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
    if {[$inst getName] in $sram_gate_names} {
        puts [format "clock: SRAM gate %s enable slack %.1f ps" [$inst getName] $slack]
        continue
    }
    if {$slack >= $gate_floor} continue
    set count [expr {min($gate_buffers_most, int(ceil(($gate_floor - $slack) / $gate_step)))}]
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
