# =============================================================================
# spare_tracks.tcl : track use over spare islands after a global route
# =============================================================================

proc grid_index {lines value} {
    set low 0
    set high [expr {[llength $lines] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high + 1) / 2}]
        if {[lindex $lines $middle] <= $value} { set low $middle } else { set high [expr {$middle - 1}] }
    }
    return $low
}

# Share of the tracks in use over a box's gcells, on the busiest layer that
# a fix routes on (spare_fix_layers). The grid is read once a session, after
# the global route.
proc track_use {x0 y0 x1 y1} {
    if {![info exists ::track_grid]} {
        set ::track_grid   [[ord::get_db_block] getGCellGrid]
        set ::track_grid_x [$::track_grid getGridX]
        set ::track_grid_y [$::track_grid getGridY]
        set tech [[ord::get_db] getTech]
        set ::track_layers [lmap name $::spare_fix_layers { $tech findLayer $name }]
    }
    set grid $::track_grid
    set worst 0.0
    foreach layer $::track_layers {
        set capacity 0
        set usage 0
        for {set i [grid_index $::track_grid_x $x0]} {$i <= [grid_index $::track_grid_x $x1]} {incr i} {
            for {set j [grid_index $::track_grid_y $y0]} {$j <= [grid_index $::track_grid_y $y1]} {incr j} {
                set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
                set usage    [expr {$usage + [$grid getUsage $layer $i $j]}]
            }
        }
        if {$capacity > 0} { set worst [expr {max($worst, double($usage) / $capacity)}] }
    }
    return $worst
}

# Each island's box and its track use, into a report: island, box in um, use
proc report_spare_tracks {file} {
    set db_block [ord::get_db_block]
    set dbu [$db_block getDbUnitsPerMicron]
    set boxes [dict create]
    foreach inst [$db_block getInsts] {
        if {![regexp {^spare_(i\d{3})_} [$inst getName] -> island]} continue
        set box [$inst getBBox]
        if {[dict exists $boxes $island]} {
            lassign [dict get $boxes $island] x0 y0 x1 y1
            dict set boxes $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set report [open $file w]
    puts $report [format "%-6s %9s %9s %9s %9s %s" island x0_um y0_um x1_um y1_um track_use]
    set worst 0.0
    dict for {island box} $boxes {
        set use [track_use {*}$box]
        set worst [expr {max($worst, $use)}]
        puts $report [format "%-6s %9.2f %9.2f %9.2f %9.2f %.2f" $island \
            {*}[lmap value $box { expr {double($value) / $dbu} }] $use]
    }
    close $report
    puts [format "spares: %d islands, highest track use %.2f on %s" [dict size $boxes] $worst $::spare_fix_layers]
}
