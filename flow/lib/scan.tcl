# =============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# =============================================================================

# -----------------------------------------------------------------------------
# Flop swap
# -----------------------------------------------------------------------------
# Every DFFHQN becomes the SDFH of its size and threshold under the same name,
# with the same D, CLK and QN nets. SE goes to scan_en, and SI stays open
# until the chains are stitched. Any other sequential cell is an error,
# because ASAP7 has no scan flop with an asynchronous reset.
proc swap_scan_flops {} {
    set db       [ord::get_db]
    set db_block [ord::get_db_block]
    set scan_en  [[$db_block findBTerm scan_en] getNet]
    set flops    {}
    set refused  {}
    foreach inst [$db_block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        set name [$master getName]
        if {[regexp {^DFFHQNx[123]_ASAP7_75t_[RL]$} $name]} {
            lappend flops $inst
        } elseif {![string match SDFH* $name] && ![string match ICG* $name]} {
            lappend refused "[$inst getName] ($name)"
        }
    }
    if {[llength $refused]} {
        error "scan: no scan twin for [llength $refused] cells: [lrange $refused 0 9]"
    }

    # swapMaster refuses masters with other pins, so each flop is rebuilt
    foreach inst $flops {
        regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> size vt
        set name [$inst getName]
        set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
        $inst rename "${name}_plain"
        set scan [odb::dbInst_create $db_block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
        foreach pin {D CLK QN} net $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $scan_en
        odb::dbInst_destroy $inst
    }
    puts "scan: [llength $flops] flops swapped to SDFH"
}

# -----------------------------------------------------------------------------
# Chain stitching
# -----------------------------------------------------------------------------
proc instance_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one clock in scan order: columns of equal count from west to east,
# each walked in rows, snaking so that consecutive flops stay close
proc scan_order {flops chains} {
    set db_block [ord::get_db_block]
    set row_height [expr {round(2.16 * [$db_block getDbUnitsPerMicron])}]
    set placed {}
    foreach inst $flops {
        lassign [instance_center $inst] x y
        lappend placed [list $x $y $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set total  [llength $placed]
    set ordered {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set column {}
        foreach item [lrange $placed $first $last] {
            lassign $item x y inst
            set band [expr {$y / $row_height}]
            set key  [expr {$band % 2 ? -$x : $x}]
            lappend column [list $band $key $inst]
        }
        set column [lsort -integer -index 1 $column]
        set column [lsort -integer -index 0 $column]
        lappend ordered [lmap item $column { lindex $item 2 }]
    }
    return $ordered
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# A scan output port is tied low in the RTL: its driver (a tie cell, or a
# port buffer after a shared tie) goes, and the chain's last flop drives the
# port through a buffer
proc drive_scan_output {port net_from} {
    set db_block [ord::get_db_block]
    set net [[$db_block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_unread_tie $input }
    }
    set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
        "scan_out_buffer_[regsub -all {\W} $port _]"]
    [$buffer findITerm A] connect $net_from
    [$buffer findITerm Y] connect $net
}

proc remove_unread_tie {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]]} return
    set inst [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# The clock port behind a clock net, through clock gates and buffers
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$driver findITerm $input]
        if {$iterm eq "NULL"} break
        set net [$iterm getNet]
    }
    return ""
}

# specs: list of {clock first_port_index chains}. The ports are
# scan_in[index] and scan_out[index].
proc stitch_scan_chains {specs} {
    set db_block [ord::get_db_block]
    foreach spec $specs {
        lassign $spec clock first chains
        set flops {}
        foreach inst [$db_block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            if {[clock_port [[$inst findITerm CLK] getNet]] eq $clock} { lappend flops $inst }
        }
        if {[llength $flops] < $chains} { error "scan: $clock has [llength $flops] flops for $chains chains" }

        set index $first
        foreach chain [scan_order $flops $chains] {
            # A chain may not end on a synchronizer's first stage
            if {[string match *stage1* [[lindex $chain end] getName]]} {
                set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
            }
            set previous [[$db_block findBTerm "scan_in\[$index\]"] getNet]
            foreach inst $chain {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $previous
                set previous [output_net $inst QN]
            }
            drive_scan_output "scan_out\[$index\]" $previous
            puts "scan: chain $index on $clock, [llength $chain] flops"
            incr index
        }
    }
}
