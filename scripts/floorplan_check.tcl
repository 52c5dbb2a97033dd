# =============================================================================
# floorplan_check.tcl : floorplan and scan targets of a placed level
# =============================================================================

source [file join [file dirname [info script]] .. flow lib setup.tcl]
source $flow_dir/lib/scan.tcl

# The placed database, or CHECK_STAGE (a routed one, whose fill is not counted)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
load_stage $stage

# A case file can change the settings or the database after they are read
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    source $::env(CHECK_SETTINGS)
}

set db       [ord::get_db]
set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
set die      [$db_block getDieArea]
set core     [$db_block getCoreArea]

# Plan rules. The partition's outline was sized from its synthesized area
# (release 1.0) or from release 1.1's area at the end of the flow (the
# compact outline of releases 2.0 and 3.0).
set plain_channel_most  12.0
set clock_corner_reach  20.0
if {$level eq "rtu_port_8k"} {
    # Start at 52% within one grid step of the core (Altais-RTU plan,
    # section 19.3)
    set lft_channel_least 12.0
    set start_target      0.52
    set start_most        1.0
    set placed_most       0.72
    set final_most        0.75
} elseif {$level in {rtu_port_compact rtu_port_1ghz rtu_port_spare rtu_port_metal rtu_port_lowpower}} {
    set lft_channel_least 12.0
    set start_most        0.66
    set placed_most       0.72
    set final_most        0.75
} elseif {$block eq "rtu_port"} {
    set lft_channel_least 14.0
    set start_most        [expr {$core_utilization + 0.005}]
    set placed_most       $place_density
    set final_most        $place_density
} else {
    set placed_most       $place_density
    set final_most        $place_density
}
set used_most [expr {$stage in {3_place 3_spares} ? $placed_most : $final_most}]

# Forwarding-table bank of the level
set table_bank [expr {[info exists table_master] ? $table_master : "fakeram_256x64"}]

set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build_dir/reports/floorplan_check.txt"}]
file mkdir [file dirname $report_file]
set report [open $report_file w]
set failures 0

proc verdict {name misses text} {
    set line [format "%-4s %-12s %s %s" [expr {[llength $misses] ? "FAIL" : "PASS"}] $name $::level $text]
    if {[llength $misses]} {
        append line ": " [join [lrange $misses 0 4] "; "]
        if {[llength $misses] > 5} { append line " and [expr {[llength $misses] - 5}] more" }
        incr ::failures
    }
    puts $line
    puts $::report $line
}

# Runs one check; an error in the check counts as its failure
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict $name [list "check stopped: $message"] ""
    }
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc area_of {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc is_tap {inst} {
    string match TAPCELL* [[$inst getMaster] getName]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::db_block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

proc by_x {first second} {
    expr {[[$first getBBox] xMin] - [[$second getBBox] xMin]}
}

# Side of an instance on which its signal pins lie, from the pin shapes
proc pin_side {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    set dx [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) >= abs($dy)} {
        return [expr {$dx > 0 ? "east" : "west"}]
    }
    return [expr {$dy > 0 ? "north" : "south"}]
}

# Die edge that a port's pins touch, or several
proc port_sides {bterm} {
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == [$::die yMax]} { lappend sides north }
            if {[$box yMin] == [$::die yMin]} { lappend sides south }
            if {[$box xMin] == [$::die xMin]} { lappend sides west }
            if {[$box xMax] == [$::die xMax]} { lappend sides east }
        }
    }
    lsort -unique $sides
}

proc routing_level {layer_name} {
    [[$::db getTech] findLayer $layer_name] getRoutingLevel
}

proc highest_layer {range} {
    lindex [split $range -] end
}

# Top routing layer of the level, from the specification's limits
proc limit_layer {key} {
    set channel [open $::root_dir/signoff/$::level.limits.toml]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$key\\s*=\\s*\"(\\w+)\"" $text -> layer]} { return "" }
    return $layer
}

# Most die area of the level, from the goal in the specification's limits
proc limit_die_area {} {
    set channel [open $::root_dir/signoff/$::level.limits.toml]
    set text [read $channel]
    close $channel
    if {![regexp {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([0-9.]+)} $text -> area]} {
        error "no die_area_um2 goal in signoff/$::level.limits.toml"
    }
    return $area
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
check utilization {
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    set block_area 0.0
    foreach inst [$db_block getInsts] {
        if {[is_tap $inst]} continue
        set master [$inst getMaster]
        if {[$master getName] in $fill_cells} continue
        if {[$master isBlock]} {
            set block_area [expr {$block_area + [area_of $master]}]
        } else {
            set cell_area [expr {$cell_area + [area_of $master]}]
        }
    }
    set misses {}
    if {$block eq "rtu_port"} {
        # Start: the synthesized cells and the macros, as the outline was sized
        set synth_area 0.0
        set channel [open $build_dir/synth.v]
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*([A-Za-z_]\w*)\s+\S+\s*\($} $line -> master_name]} {
                set master [$db findMaster $master_name]
                if {$master ne "NULL"} { set synth_area [expr {$synth_area + [area_of $master]}] }
            }
        }
        close $channel
        set start  [expr {$synth_area / $core_area}]
        set placed [expr {($cell_area + $block_area) / $core_area}]
        if {$start > $start_most} {
            lappend misses [format "started at %.1f%%, over %.1f%%" [expr {100 * $start}] [expr {100 * $start_most}]]
        }
        if {[info exists start_target]} {
            # The start with the core one 2.16 um step shorter or taller
            set width [microns [$core dx]]
            set height [microns [$core dy]]
            set start_high [expr {$synth_area / ($width * ($height - 2.16))}]
            set start_low  [expr {$synth_area / ($width * ($height + 2.16))}]
            set start_most $start_high
            if {$start_target < $start_low || $start_target > $start_high} {
                lappend misses [format "started at %.2f%%, %.0f%% not within one step (%.2f%% to %.2f%%)" \
                    [expr {100 * $start}] [expr {100 * $start_target}] [expr {100 * $start_low}] [expr {100 * $start_high}]]
            }
        }
        if {$placed > $used_most} {
            lappend misses [format "%s at %.1f%%, over %.1f%%" $stage [expr {100 * $placed}] [expr {100 * $used_most}]]
        }
        set text [format "started at %.1f%% (limit %.1f%%), %s at %.1f%% (limit %.1f%%) of %.0f um2" \
            [expr {100 * $start}] [expr {100 * $start_most}] $stage [expr {100 * $placed}] \
            [expr {100 * $used_most}] $core_area]
    } else {
        # The top's own cells fill the core less the partitions
        set free_area [expr {$core_area - $block_area}]
        set own [expr {$cell_area / $free_area}]
        if {$own > $place_density} {
            lappend misses [format "own cells at %.1f%%, over %.0f%%" [expr {100 * $own}] [expr {100 * $place_density}]]
        }
        set text [format "own cells %.0f um2 in %.0f um2 outside the partitions, %.1f%% (limit %.0f%%), %.1f%% of the core with the partitions" \
            $cell_area $free_area [expr {100 * $own}] [expr {100 * $place_density}] \
            [expr {100 * ($cell_area + $block_area) / $core_area}]]
    }
    verdict utilization $misses $text
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
check outline {
    set misses {}
    set width  [microns [$die dx]]
    set height [microns [$die dy]]
    set area   [expr {$width * $height}]
    set most   [limit_die_area]
    if {$area > $most + 0.005} {
        lappend misses [format "die of %.1f um2 over %.0f um2" $area $most]
    }
    verdict outline $misses [format "die %.2f x %.2f um, %.1f um2 (most %.0f)" $width $height $area $most]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
check keep-outs {
    set misses {}
    set widths {}
    if {$block eq "rtu_port"} {
        # Pairs of banks west to east, each pair around its logic channel
        set banks [lsort -command by_x [instances_of $table_bank]]
        if {[llength $banks] != 4} { error "[llength $banks] forwarding-table banks, not 4" }
        foreach {west east} $banks {
            set width [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            lappend widths [format %.2f $width]
            if {$width < $lft_channel_least} {
                lappend misses [format "channel between %s and %s is %.2f um" [$west getName] [$east getName] $width]
            }
        }
        set text "forwarding-table pair channels [join $widths {, }] um (least $lft_channel_least)"
    } else {
        # Plain channels: between columns and at the die edges
        set gaps {}
        set south {}
        set north {}
        foreach inst [$db_block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            if {[$box yMin] + [$box yMax] < [$die yMax]} { lappend south $inst } else { lappend north $inst }
        }
        foreach row [list $south $north] row_name {south north} {
            set previous [$die xMin]
            foreach inst [lsort -command by_x $row] {
                lappend gaps [list "$row_name row before [$inst getName]" [expr {[[$inst getBBox] xMin] - $previous}]]
                set previous [[$inst getBBox] xMax]
            }
            lappend gaps [list "$row_name row at the east edge" [expr {[$die xMax] - $previous}]]
            foreach inst $row {
                set box [$inst getBBox]
                if {$row_name eq "south"} {
                    lappend gaps [list "south edge below [$inst getName]" [expr {[$box yMin] - [$die yMin]}]]
                } else {
                    lappend gaps [list "north edge above [$inst getName]" [expr {[$die yMax] - [$box yMax]}]]
                }
            }
        }
        set widest 0.0
        foreach gap $gaps {
            lassign $gap where width
            set width [microns $width]
            set widest [expr {max($widest, $width)}]
            if {$width > $plain_channel_most} { lappend misses [format "%s: %.2f um" $where $width] }
        }
        set central [microns [expr {[[[lindex $north 0] getBBox] yMin] - [[[lindex $south 0] getBBox] yMax]}]]
        set text [format "widest plain channel %.2f um (most %.0f), central channel %.2f um" \
            $widest $plain_channel_most $central]
    }
    verdict keep-outs $misses $text
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
check pin-sides {
    set misses {}
    set count 0
    if {$block eq "rtu_port"} {
        # Every signal pin on the channel-side edge, north as placed in R0
        foreach bterm [$db_block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            incr count
            if {[port_sides $bterm] ne "north"} {
                lappend misses "[$bterm getName] on [join [port_sides $bterm] /]"
            }
        }
        set text "$count signal pins on the north edge"
    } else {
        set groups {
            {south      {hdr_* cred_* tx_*}}
            {north      {dec_* enq_*}}
            {west       {stat_w_* cfg_* unit_id* scan_*}}
            {east       {stat_e_*}}
            {south-west {core_clk tick_clk core_rst_n tick_rst_n}}
        }
        foreach bterm [$db_block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set name [$bterm getName]
            set wanted ""
            foreach group $groups {
                lassign $group side patterns
                foreach pattern $patterns {
                    if {[string match $pattern $name] && $wanted eq ""} { set wanted $side }
                }
            }
            incr count
            set sides [port_sides $bterm]
            if {$wanted eq ""} {
                lappend misses "$name belongs to no interface"
            } elseif {$wanted eq "south-west"} {
                set box [$bterm getBBox]
                set reach [microns [expr {max([$box xMin] - [$die xMin], [$box yMin] - [$die yMin])}]]
                if {[llength $sides] != 1 || [lindex $sides 0] ni {south west} || $reach > $clock_corner_reach} {
                    lappend misses [format "%s %.1f um from the south-west corner" $name $reach]
                }
            } elseif {$sides ne $wanted} {
                lappend misses "$name on [join $sides /], not $wanted"
            }
        }
        set text "$count ports on the edges of their interfaces"
    }
    verdict pin-sides $misses $text
}

# -----------------------------------------------------------------------------
# Macro orientation
# -----------------------------------------------------------------------------
check orientation {
    set misses {}
    set seen {}
    if {$block eq "rtu_port"} {
        # Banks face their pair channel, the side tables face the core
        set banks [lsort -command by_x [instances_of $table_bank]]
        set wanted {}
        foreach bank $banks orient {MY R0 MY R0} side {east west east west} {
            lappend wanted [list $bank $orient $side]
        }
        set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
        foreach inst [concat [instances_of fakeram7_256x32] [instances_of fakeregfile_128x64]] {
            set box [$inst getBBox]
            if {[$box xMin] + [$box xMax] < 2 * $core_x} {
                lappend wanted [list $inst MY east]
            } else {
                lappend wanted [list $inst R0 west]
            }
        }
        foreach item $wanted {
            lassign $item inst orient side
            set actual [$inst getOrient]
            lappend seen "[[$inst getMaster] getName] $actual"
            if {$actual ne $orient || [pin_side $inst] ne $side} {
                lappend misses "[$inst getName] is $actual with pins [pin_side $inst], not $orient with pins $side"
            }
        }
        set text "[llength $wanted] macros, pins facing their channels and the core"
    } else {
        # South row R0 and north row MX, pins towards the central channel
        foreach inst [$db_block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            if {[$box yMin] + [$box yMax] < [$die yMax]} {
                set orient R0
                set side north
            } else {
                set orient MX
                set side south
            }
            lappend seen [$inst getName]
            if {[$inst getOrient] ne $orient || [pin_side $inst] ne $side} {
                lappend misses "[$inst getName] is [$inst getOrient] with pins [pin_side $inst], not $orient with pins $side"
            }
        }
        set text "[llength $seen] partitions, south row R0 and north row MX"
    }
    verdict orientation $misses $text
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Combinational cells with one input and one output, which a chain may pass
proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# Scan ends reached from a net through buffers: SI pins of flops, scan
# inputs of partitions and scan output ports
proc scan_ends {net} {
    set ends {}
    set nets [list $net]
    set visited {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend ends [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[string match scan_in* $pin]} { lappend ends [list block $inst $pin] }
            } elseif {$pin eq "SI"} {
                lappend ends [list flop $inst]
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $ends
}

check scan {
    set misses {}
    set chained [dict create]
    set summary {}
    foreach spec $scan_specs {
        lassign $spec clock first chains
        for {set index $first} {$index < $first + $chains} {incr index} {
            set net [[$db_block findBTerm "scan_in\[$index\]"] getNet]
            set flops {}
            set last_end ""
            while 1 {
                set ends [scan_ends $net]
                if {[llength $ends] != 1} {
                    lappend misses "chain $index forks or stops after [llength $flops] flops ([llength $ends] ends)"
                    break
                }
                lassign [lindex $ends 0] kind item
                if {$kind ne "flop"} {
                    set last_end $item
                    break
                }
                if {[dict exists $chained [$item getName]]} {
                    lappend misses "chain $index passes [$item getName] twice"
                    break
                }
                dict set chained [$item getName] $index
                lappend flops $item
                set net [[$item findITerm QN] getNet]
            }
            if {$last_end ne "scan_out\[$index\]"} {
                lappend misses "chain $index ends at '$last_end', not scan_out\[$index\]"
            }
            set clocks [lsort -unique [lmap flop $flops { clock_port [[$flop findITerm CLK] getNet] }]]
            if {$clocks ne $clock} {
                lappend misses "chain $index is on [join $clocks {, }], not $clock alone"
            }
            if {[llength $flops] && [string match *stage1* [[lindex $flops end] getName]]} {
                lappend misses "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
            }
            lappend summary "$index:[llength $flops]"
        }
    }

    # Partition chains pass the top from scan_in[8p+c] to scan_out[8p+c]
    set passed 0
    foreach inst [$db_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![regexp {_(\d+)$} [$inst getName] -> partition]} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} continue
            set index [expr {8 * $partition + $chain}]
            set ends [scan_ends [[$db_block findBTerm "scan_in\[$index\]"] getNet]]
            set output [$inst findITerm "scan_out\[$chain\]"]
            set out_ends [expr {[$output getNet] eq "NULL" ? {} : [scan_ends [$output getNet]]}]
            if {[llength $ends] != 1 || [lindex $ends 0 1] ne $inst || [lindex $ends 0 2] ne "scan_in\[$chain\]"} {
                lappend misses "scan_in\[$index\] does not reach [$inst getName]/scan_in\[$chain\] alone"
            } elseif {$out_ends ne [list [list port "scan_out\[$index\]"]]} {
                lappend misses "[$inst getName]/scan_out\[$chain\] does not reach scan_out\[$index\] alone"
            } else {
                incr passed
            }
        }
    }

    # Every flop on exactly one chain
    set flop_count 0
    foreach inst [$db_block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        incr flop_count
        if {![dict exists $chained [$inst getName]]} {
            lappend misses "[$inst getName] is on no chain"
        }
    }
    set text "[dict size $chained] of $flop_count flops on [llength $summary] chains ([join $summary { }])"
    if {$passed} { append text ", $passed partition chains passed through" }
    verdict scan $misses $text
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
check layers {
    set misses {}
    set top_layer [limit_layer top_layer]
    set top_level [routing_level $top_layer]
    foreach {name range} [list signal $signal_layers clock $clock_layers] {
        if {[routing_level [highest_layer $range]] > $top_level} {
            lappend misses "$name layers $range go above $top_layer"
        }
    }
    foreach bterm [$db_block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend misses "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }

    # Supply pins on the supply layer of the limits, or on the mesh above
    set supply_layer [limit_layer top_supply_layer]
    if {$supply_layer eq ""} { set supply_layer M9 }
    set supply_level [routing_level $supply_layer]
    foreach net_name {VDD VSS} {
        set layers {}
        foreach bpin [[$db_block findBTerm $net_name] getBPins] {
            foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
        set layers [lsort -unique $layers]
        if {$layers ne $supply_layer} {
            lappend misses "$net_name pins on [join $layers {, }], not $supply_layer"
        }
        foreach swire [[$db_block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getRoutingLevel] > $supply_level} {
                    lappend misses "$net_name has wires on [[$box getTechLayer] getName]"
                    break
                }
            }
        }
    }
    verdict layers [lsort -unique $misses] \
        "signals $signal_layers, clock $clock_layers, supply pins on $supply_layer (top layer $top_layer)"
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# The one driver of a net, or "" (none or several)
proc net_driver {net} {
    set drivers {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
        }
    }
    expr {[llength $drivers] == 1 ? [lindex $drivers 0] : ""}
}

# The port that drives a net through cells whose masters match pattern, or
# the cell or net where the walk stops (clock_port also passes clock gates)
proc port_through {net pattern} {
    for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq ""} { return "net [$net getName] without one driver" }
        set master [[$driver getMaster] getName]
        if {![regexp $pattern $master]} { return "[$driver getName] ($master)" }
        set net [[$driver findITerm A] getNet]
    }
    return "no net"
}

# A spare gate that drives loads has been taken by a fix
proc spare_used {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 1
        }
    }
    return 0
}

# Distance from each cell to the nearest spare of each kind. Places are the
# spares' centres in bins of their kind's reach, so a spare within reach lies
# in the cell's bin or one around it. Returns {worst far}: dicts of kind to
# the worst distance (reach + 1 where a cell has no spare within reach), and
# to the cells without a spare within reach.
proc spare_distances {cells places reaches} {
    set worst [dict map {kind reach} $reaches { expr 0 }]
    set far [dict create]
    foreach inst $cells {
        lassign [instance_center $inst] x y
        dict for {kind reach} $reaches {
            set best [expr {$reach + 1}]
            foreach i [list [expr {$x / $reach - 1}] [expr {$x / $reach}] [expr {$x / $reach + 1}]] {
                foreach j [list [expr {$y / $reach - 1}] [expr {$y / $reach}] [expr {$y / $reach + 1}]] {
                    if {![dict exists $places "$kind $i $j"]} continue
                    foreach {px py} [dict get $places "$kind $i $j"] {
                        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
                    }
                }
            }
            if {$best > $reach} { dict lappend far $kind [$inst getName] }
            dict set worst $kind [expr {max($best, [dict get $worst $kind])}]
        }
    }
    list $worst $far
}

proc reach_text {distance reach} {
    expr {$distance > $reach ? [format "over %.0f" [microns $reach]] : [format %.1f [microns $distance]]}
}

if {[info exists spare_mix]} {
check spares {
    # The plan's figures: spares of 1.5% of the cells, spare flops per level
    set share_least 0.015
    set flops_least [expr {$block eq "rtu_port" ? 16 : 32}]
    set found [dict create count {} mix {} distance {} tie-offs {} flops {} chains {}]
    set used {}

    # An island of the plan: {name cell}, named as spares.tcl names them
    set plan {}
    set reaches [dict create]
    foreach item $spare_mix {
        lassign $item kind cell vts
        set taken [dict create]
        foreach vt $vts {
            dict incr taken $vt
            set number [dict get $taken $vt]
            lappend plan [list "$kind[expr {$number > 1 ? $number : ""}]_[string tolower $vt]" ${cell}_ASAP7_75t_$vt]
        }
        dict set reaches $kind [expr {round($spare_reach * $dbu)}]
    }
    lassign $spare_flop flop_kind flop_cell flop_vt
    lappend plan [list "${flop_kind}_[string tolower $flop_vt]" ${flop_cell}_ASAP7_75t_$flop_vt] [list tie $spare_tie]
    dict set reaches $flop_kind [expr {round($spare_flop_reach * $dbu)}]

    # Placed standard cells: logic cells, and spares by island and kind
    set cells 0
    set spares 0
    set logic {}
    set islands [dict create]
    set places [dict create]
    set flops {}
    set thresholds {}
    foreach inst [$db_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || ![$inst isPlaced]} continue
        incr cells
        if {![string match spare_* [$inst getName]]} {
            lappend logic $inst
        } elseif {![regexp {^spare_i(\d{3})_(([a-z]+)\d*(_[rl])?)$} [$inst getName] -> island name kind]} {
            dict lappend found mix "[$inst getName] is named out of the plan"
        } else {
            dict lappend islands $island [list $name [$master getName] $inst]
            if {$kind eq "tie"} continue
            incr spares
            if {$kind eq $flop_kind} { lappend flops $inst }
            if {[regexp {_([RL])$} [$master getName] -> vt]} { dict set thresholds $vt 1 }
            if {![dict exists $reaches $kind]} continue
            lassign [instance_center $inst] x y
            set reach [dict get $reaches $kind]
            dict lappend places [list $kind [expr {$x / $reach}] [expr {$y / $reach}]] $x $y
        }
    }
    set share [expr {double($spares) / $cells}]
    if {$share < $share_least} {
        dict lappend found count [format "%d spares are %.2f%% of %d cells, under %.1f%%" \
            $spares [expr {100 * $share}] $cells [expr {100 * $share_least}]]
    }
    if {[llength $flops] < $flops_least} { dict lappend found count "[llength $flops] spare flops, under $flops_least" }
    foreach vt {L R} {
        if {![dict exists $thresholds $vt]} { dict lappend found mix "no spare of threshold _$vt" }
    }

    # Mix, tie-offs and dont_touch, island by island
    set off_plan [dict create]
    dict for {island members} $islands {
        set held [lmap member $members { lrange $member 0 1 }]
        foreach item $plan {
            if {$item ni $held} { dict lappend off_plan "[join $item] missing" i$island }
        }
        foreach item $held {
            if {$item ni $plan} { dict lappend off_plan "[join $item] beyond the plan" i$island }
        }
        set tie_net [$db_block findNet "spare_i${island}_tie_net"]
        set driver [net_driver $tie_net]
        if {$driver eq "" || [$driver getName] ne "spare_i${island}_tie" || [llength [$tie_net getBTerms]]} {
            dict lappend found tie-offs "spare_i${island}_tie_net is not driven by spare_i${island}_tie alone"
            continue
        }
        foreach iterm [$tie_net getITerms] {
            if {![string match spare_* [[$iterm getInst] getName]]} {
                dict lappend found tie-offs "[$tie_net getName] reaches [[$iterm getInst] getName]"
            }
        }
        foreach member $members {
            lassign $member name master inst
            if {[string match ${flop_kind}* $name]} continue
            if {![$inst isDoNotTouch]} { dict lappend found tie-offs "[$inst getName] is not dont_touch" }
            if {$name eq "tie"} continue
            # After a fix in metal, a spare whose output has loads is used
            # and leaves its tie net; the rules hold the unused ones
            if {[info exists metal_stage] && [spare_used $inst]} {
                lappend used $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                set pin "[$inst getName]/[[$iterm getMTerm] getName]"
                if {[$iterm isInputSignal] && $net ne $tie_net} {
                    dict lappend found tie-offs "$pin is off its tie net"
                } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    dict lappend found tie-offs "$pin drives a net with loads"
                }
            }
        }
    }
    dict for {what where} $off_plan {
        dict lappend found mix "$what in [llength $where] of [dict size $islands] islands\
            ([join [lrange $where 0 2]][expr {[llength $where] > 3 ? " ..." : ""}])"
    }

    # Flops: tied data unless a fix uses them, scan enable, an ungated clock,
    # and on a chain
    foreach flop $flops {
        set name [$flop getName]
        set driver [net_driver [[$flop findITerm D] getNet]]
        if {[info exists metal_stage] && $driver ne "" && ![string match TIE* [[$driver getMaster] getName]]} {
            lappend used $flop
        } elseif {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]]} {
            dict lappend found flops "$name/D is not tied"
        }
        set source [port_through [[$flop findITerm SE] getNet] {^(BUF|HB)}]
        if {$source ne "scan_en"} { dict lappend found flops "$name/SE from $source, not scan_en" }
        set source [port_through [[$flop findITerm CLK] getNet] {^(BUF|INV)}]
        if {$source ne $spare_clock} { dict lappend found flops "$name/CLK from $source, not $spare_clock through the tree" }
        set qn [[$flop findITerm QN] getNet]
        if {![dict exists $chained $name]} {
            dict lappend found chains "$name is on no scan chain"
        } elseif {$qn eq "NULL" || [llength [scan_ends $qn]] != 1} {
            dict lappend found chains "$name/QN does not lead on in its chain"
        }
    }

    # Free tracks over every island after the flow's global route, for a
    # routed level, or after a fix's own global route
    set track_text ""
    if {$stage ni {3_place 3_spares}} {
        set tracks [expr {[info exists spare_track_report] ? $spare_track_report : "$build_dir/reports/5_1_spare_tracks.txt"}]
        if {![file exists $tracks]} {
            dict lappend found tie-offs "no track report $tracks"
        } else {
            set channel [open $tracks]
            set rows [lrange [split [string trim [read $channel]] \n] 1 end]
            close $channel
            set worst_use 0.0
            foreach row $rows {
                lassign $row island x0 y0 x1 y1 use
                set worst_use [expr {max($worst_use, $use)}]
                if {$use >= 1.0} { dict lappend found tie-offs "island $island has no free track ($use)" }
            }
            if {[llength $rows] != [dict size $islands]} {
                dict lappend found tie-offs "track report lists [llength $rows] of [dict size $islands] islands"
            }
            set track_text [format "; track use at most %.2f" $worst_use]
        }
    }

    # Distance from every logic cell to the spares of each kind
    lassign [spare_distances $logic $places $reaches] worst far
    dict for {kind names} $far {
        dict lappend found distance [format "%d cells without a %s spare within %.0f um (%s)" \
            [llength $names] $kind [microns [dict get $reaches $kind]] [lindex $names 0]]
    }
    set by_kind [lmap {kind reach} $reaches { concat $kind [reach_text [dict get $worst $kind] $reach] }]
    set gate_reach [expr {round($spare_reach * $dbu)}]
    set gate_worst [tcl::mathfunc::max {*}[dict values [dict remove $worst $flop_kind]]]

    # The floors and reach are the base's. After a fix, the reach of the
    # unused spares alone is reported too.
    set used_text ""
    if {[info exists metal_stage]} {
        set unused_places [dict create]
        dict for {key coordinates} $places {
            foreach {x y} $coordinates {
                set taken 0
                foreach inst $used {
                    if {[instance_center $inst] eq [list $x $y]} { set taken 1 }
                }
                if {!$taken} { dict lappend unused_places $key $x $y }
            }
        }
        lassign [spare_distances $logic $unused_places $reaches] unused_worst -
        set used_text [format "; %d spares used (%s), unused spares: gate %s um, flop %s um" [llength $used] \
            [join [lsort [lmap inst $used { $inst getName }]] " "] \
            [reach_text [tcl::mathfunc::max {*}[dict values [dict remove $unused_worst $flop_kind]]] $gate_reach] \
            [reach_text [dict get $unused_worst $flop_kind] [dict get $reaches $flop_kind]]]
    }

    # Misses of every target first, then the rest
    set misses {}
    for {set n 0} {[llength $misses] < [llength [concat {*}[dict values $found]]]} {incr n} {
        dict for {target list} $found {
            if {$n < [llength $list]} { lappend misses "$target: [lindex $list $n]" }
        }
    }
    verdict spares $misses [format "%d spares in %d islands (%.1f%% of %d cells), %d flops; %d logic cells,\
        worst distance gate %s um (reach %.0f), flop %s um (reach %.0f); by kind %s" \
        $spares [dict size $islands] [expr {100 * $share}] $cells [llength $flops] [llength $logic] \
        [reach_text $gate_worst $gate_reach] $spare_reach [reach_text [dict get $worst $flop_kind] \
        [dict get $reaches $flop_kind]] $spare_flop_reach [join $by_kind {, }]]$track_text$used_text
}
}

close $report
if {$failures} {
    puts "floorplan check: $failures of [expr {[info exists spare_mix] ? 8 : 7}] checks failed on $level"
    exit 1
}
puts "floorplan check: $level passes"
