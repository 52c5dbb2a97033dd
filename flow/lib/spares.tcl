# =============================================================================
# spares.tcl : spare-cell islands on the placed level
# =============================================================================
# Names: spare_<island>_<kind>_<r|l> (gates and flops), spare_<island>_tie
# (the tie cell) and spare_<island>_tie_net (its net). The spare gates and
# tie cells are dont_touch; the flops are not, since the tree builder stops
# at a dont_touch sink.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl

load_stage 3_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set db       [ord::get_db]
set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
set core     [$db_block getCoreArea]
set reports  $build_dir/reports
file mkdir $reports

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# -----------------------------------------------------------------------------
# Logic cells and the places that islands may not take
# -----------------------------------------------------------------------------
proc is_physical {master} {
    regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

set logic {}
set blocked {}
set placed_blocks {}
set halo [dbu $spare_macro_halo]
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend placed_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        continue
    }
    if {[is_physical $master]} continue
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach blockage [$db_block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend placed_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spares: [llength $logic] logic cells, [llength $blocked] blocked areas"

# Places where a cell can stand, in bins of spare_bin um: the core less the
# macros, partitions and hard blockages. Islands cover all of them, not only
# today's logic, since the clock tree and repair add cells later, unless
# spare_logic_margin bounds them (below).
set bin_size [dbu $spare_bin]
set free [dict create]
for {set i [expr {[$core xMin] / $bin_size}]} {$i < [$core xMax] / $bin_size} {incr i} {
    for {set j [expr {[$core yMin] / $bin_size}]} {$j < [$core yMax] / $bin_size} {incr j} {
        set x [expr {$i * $bin_size + $bin_size / 2}]
        set y [expr {$j * $bin_size + $bin_size / 2}]
        set inside 0
        foreach box $placed_blocks {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set inside 1; break }
        }
        if {!$inside} { dict set free "$i,$j" 1 }
    }
}
puts "spares: [dict size $free] free bins of $spare_bin um"

proc free_near {x y reach} {
    set span [expr {$reach / $::bin_size}]
    set bx [expr {$x / $::bin_size}]
    set by [expr {$y / $::bin_size}]
    for {set di -$span} {$di <= $span} {incr di} {
        set rest [expr {$span - abs($di)}]
        for {set dj -$rest} {$dj <= $rest} {incr dj} {
            if {[dict exists $::free "[expr {$bx + $di}],[expr {$by + $dj}]"]} { return 1 }
        }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Bins to cover
# -----------------------------------------------------------------------------
# Every free bin, or with spare_logic_margin set, only the free bins within
# that distance (bin centre to bin centre, Manhattan) of a bin holding a
# logic cell or a port. Cells added after this stage land there: the tree's
# buffers among their sinks, repair and hold cells beside the pins they
# serve, and port buffers beside their ports.
set targets $free
if {[info exists spare_logic_margin]} {
    set seeds [dict create]
    foreach point $logic {
        lassign $point x y
        dict set seeds "[expr {$x / $bin_size}],[expr {$y / $bin_size}]" 1
    }
    foreach bterm [$db_block getBTerms] {
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1)}]
        dict set seeds "[expr {$x / $bin_size}],[expr {$y / $bin_size}]" 1
    }
    set span [expr {int(floor($spare_logic_margin / $spare_bin + 1e-6))}]
    set targets [dict create]
    dict for {key -} $seeds {
        lassign [split $key ,] bi bj
        for {set di -$span} {$di <= $span} {incr di} {
            set rest [expr {$span - abs($di)}]
            for {set dj -$rest} {$dj <= $rest} {incr dj} {
                set near "[expr {$bi + $di}],[expr {$bj + $dj}]"
                if {[dict exists $free $near]} { dict set targets $near 1 }
            }
        }
    }
    puts "spares: [dict size $targets] free bins within $spare_logic_margin um of logic cells and ports"

    # The tree's buffers and the repair after it also stand in the die
    # margin, far from the placed logic, on nets that run along it
    if {[info exists spare_edge_band]} {
        set band [dbu $spare_edge_band]
        dict for {key -} $free {
            lassign [split $key ,] bi bj
            set x [expr {$bi * $bin_size + $bin_size / 2}]
            set y [expr {$bj * $bin_size + $bin_size / 2}]
            if {$x < [$core xMin] + $band || $x > [$core xMax] - $band
                || $y < [$core yMin] + $band || $y > [$core yMax] - $band} {
                dict set targets $key 1
            }
        }
        puts "spares: [dict size $targets] free bins with those within $spare_edge_band um of the core's edge"
    }
}

# -----------------------------------------------------------------------------
# Track use by a global route of the placed level
# -----------------------------------------------------------------------------
global_route -allow_congestion -congestion_report_file $reports/3_spares_congestion.rpt
source $flow_dir/lib/spare_tracks.tcl

# -----------------------------------------------------------------------------
# Island places
# -----------------------------------------------------------------------------
set half_w [dbu [expr {$spare_island_width / 2.0}]]
set half_h [dbu [expr {$spare_island_height / 2.0}]]
set edge   [dbu $spare_core_edge]

proc island_box {x y} {
    list [expr {$x - $::half_w}] [expr {$y - $::half_h}] [expr {$x + $::half_w}] [expr {$y + $::half_h}]
}

proc place_free {x y} {
    lassign [island_box $x $y] x0 y0 x1 y1
    if {$x0 < [$::core xMin] + $::edge || $x1 > [$::core xMax] - $::edge} { return 0 }
    if {$y0 < [$::core yMin] + $::edge || $y1 > [$::core yMax] - $::edge} { return 0 }
    foreach box $::blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    foreach island $::islands {
        lassign $island ix iy
        if {abs($ix - $x) < 2 * $::half_w + $::edge && abs($iy - $y) < 2 * $::half_h + $::edge} { return 0 }
    }
    return 1
}

# The free place nearest (x, y), in rings of spare_step, whose track use is
# below spare_track_most; failing that, the free place of least use. Returns
# {x y use} or {}.
proc island_place {x y} {
    set step [dbu $::spare_step]
    set rings [expr {int(ceil($::spare_search / $::spare_step))}]
    set fallback {}
    for {set ring 0} {$ring <= $rings} {incr ring} {
        set best {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring} continue
                set px [expr {$x + $i * $step}]
                set py [expr {$y + $j * $step}]
                if {![place_free $px $py]} continue
                set use [track_use {*}[island_box $px $py]]
                set distance [expr {abs($i) + abs($j)}]
                if {$use < $::spare_track_most} {
                    if {$best eq "" || $distance < [lindex $best 3]} { set best [list $px $py $use $distance] }
                } elseif {$fallback eq "" || $use < [lindex $fallback 2]} {
                    set fallback [list $px $py $use $distance]
                }
            }
        }
        if {$best ne ""} { return [lrange $best 0 2] }
    }
    return [lrange $fallback 0 2]
}

set islands {}
set notes {}

# Staggered lattice: points (i, j) with i + j even, pitch apart on both axes,
# so that every place lies within one pitch (Manhattan) of a point. A point
# with no free place within that distance gets no island. With
# spare_logic_margin set the lattice is left out and the greedy cover
# places every island, as it takes fewer islands over bins strung along
# the channels and margins.
set pitch [dbu $spare_pitch]
set lattice_count 0
if {![info exists spare_logic_margin]} {
    for {set j 0} {[$core yMin] + $j * $pitch <= [$core yMax] + $pitch} {incr j} {
        for {set i 0} {[$core xMin] + $i * $pitch <= [$core xMax] + $pitch} {incr i} {
            if {($i + $j) % 2} continue
            set x [expr {min(max([$core xMin] + $i * $pitch, [$core xMin]), [$core xMax])}]
            set y [expr {min(max([$core yMin] + $j * $pitch, [$core yMin]), [$core yMax])}]
            if {![free_near $x $y $pitch]} continue
            incr lattice_count
            set place [island_place $x $y]
            if {$place eq ""} {
                lappend notes [format "lattice point (%.1f, %.1f) has no free place" [um $x] [um $y]]
                continue
            }
            lappend islands [list {*}[lrange $place 0 1] lattice [lindex $place 2]]
        }
    }
}
puts "spares: $lattice_count lattice points near free places, [llength $islands] islands"

# Places left farther than spare_cover from every island: a greedy cover. A
# free place at a bin's centre, with track use below spare_track_most,
# covers the bins whose centres lie within spare_cover less one bin of it,
# so every place of those bins within spare_cover. The place that covers the
# most bins still left is taken first (each place's count only falls, so a
# count is worked out again only when it comes first), until none is left.
set cover [dbu $spare_cover]
set left [dict create]
foreach key [dict keys $targets] {
    lassign [split $key ,] i j
    set x [expr {$i * $bin_size + $bin_size / 2}]
    set y [expr {$j * $bin_size + $bin_size / 2}]
    set near 0
    foreach island $islands {
        lassign $island ix iy
        if {abs($ix - $x) + abs($iy - $y) <= $cover - $bin_size} { set near 1; break }
    }
    if {!$near} { dict set left $key 1 }
}
set radius [expr {int(floor(($spare_cover - $spare_bin) / $spare_bin))}]
set offsets {}
for {set di -$radius} {$di <= $radius} {incr di} {
    for {set dj -$radius} {$dj <= $radius} {incr dj} {
        if {abs($di) + abs($dj) <= $radius} { lappend offsets [list $di $dj] }
    }
}
proc bin_centre {i j} {
    list [expr {$i * $::bin_size + $::bin_size / 2}] [expr {$j * $::bin_size + $::bin_size / 2}]
}
proc cover_count {i j} {
    set count 0
    foreach offset $::offsets {
        lassign $offset di dj
        set key "[expr {$i + $di}],[expr {$j + $dj}]"
        if {[dict exists $::left $key]} { incr count [dict get $::left $key] }
    }
    return $count
}

set seen [dict create]
set queue {}
dict for {key count} $left {
    lassign [split $key ,] bi bj
    foreach offset $offsets {
        lassign $offset di dj
        set i [expr {$bi + $di}]
        set j [expr {$bj + $dj}]
        if {[dict exists $seen "$i,$j"]} continue
        dict set seen "$i,$j" 1
        lassign [bin_centre $i $j] x y
        if {![place_free $x $y]} continue
        if {[track_use {*}[island_box $x $y]] >= $spare_track_most} continue
        lappend queue [list $i $j [cover_count $i $j]]
    }
}
set queue [lsort -integer -decreasing -index 2 $queue]
puts "spares: [dict size $left] bins beyond the lattice's islands, [llength $queue] free places to cover them"

set added 0
while {[dict size $left] && [llength $queue]} {
    lassign [lindex $queue 0] i j stored
    set queue [lrange $queue 1 end]
    set count [cover_count $i $j]
    if {$count == 0} continue
    if {[llength $queue] && $count < [lindex $queue 0 2]} {
        # Back into the queue at its new count
        set low 0
        set high [llength $queue]
        while {$low < $high} {
            set middle [expr {($low + $high) / 2}]
            if {[lindex $queue $middle 2] > $count} { set low [expr {$middle + 1}] } else { set high $middle }
        }
        set queue [linsert $queue $low [list $i $j $count]]
        continue
    }
    lassign [bin_centre $i $j] x y
    if {![place_free $x $y]} continue
    lappend islands [list $x $y cover [track_use {*}[island_box $x $y]]]
    incr added
    foreach offset $offsets {
        lassign $offset di dj
        dict unset left "[expr {$i + $di}],[expr {$j + $dj}]"
    }
}

# Bins that no free place below the track limit covers: the nearest free
# place of least track use, which the report names
dict for {key count} $left {
    lassign [split $key ,] bi bj
    lassign [bin_centre $bi $bj] x y
    set near 0
    foreach island $islands {
        lassign $island ix iy
        if {abs($ix - $x) + abs($iy - $y) <= $cover - $bin_size} { set near 1; break }
    }
    if {$near} continue
    set place [island_place $x $y]
    if {$place eq ""} {
        lappend notes [format "no free place near (%.1f, %.1f)" [um $x] [um $y]]
        continue
    }
    lassign $place px py use
    lappend notes [format "(%.1f, %.1f) takes an island %.1f um away, track use %.2f" \
        [um $x] [um $y] [um [expr {abs($px - $x) + abs($py - $y)}]] $use]
    lappend islands [list $px $py cover $use]
    incr added
}
puts "spares: $added islands added for cover"

# -----------------------------------------------------------------------------
# Island cells
# -----------------------------------------------------------------------------
set tie_master [$db findMaster $spare_tie]
set clock_net  [[$db_block findBTerm $spare_clock] getNet]
set scan_en    [[$db_block findBTerm scan_en] getNet]
set row_height [dbu 0.27]

proc island_cells {} {
    set cells {}
    foreach item $::spare_mix {
        lassign $item kind cell vts
        foreach vt $vts {
            set suffix [string tolower $vt]
            set name $kind
            set index 2
            while {[lsearch -exact -index 0 $cells "${name}_$suffix"] >= 0} {
                set name "$kind$index"
                incr index
            }
            lappend cells [list "${name}_$suffix" ${cell}_ASAP7_75t_$vt]
        }
    }
    lassign $::spare_flop kind cell vt
    lappend cells [list "${kind}_[string tolower $vt]" ${cell}_ASAP7_75t_$vt]
    return $cells
}
set cell_list [island_cells]

set spare_flops {}
set index 0
set report [open $reports/3_spares.txt w]
puts $report [format "%-6s %9s %9s %-7s %s" island x_um y_um from track_use]
foreach island $islands {
    lassign $island x y origin use
    set tag [format "i%03d" $index]
    puts $report [format "%-6s %9.2f %9.2f %-7s %.2f" $tag [um $x] [um $y] $origin $use]
    set tie [odb::dbInst_create $db_block $tie_master "spare_${tag}_tie"]
    set tie_net [odb::dbNet_create $db_block "spare_${tag}_tie_net"]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    set placed [list $tie]
    foreach item $cell_list {
        lassign $item kind master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        set inst [odb::dbInst_create $db_block $master "spare_${tag}_$kind"]
        if {[$master isSequential]} {
            [$inst findITerm D]   connect $tie_net
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE]  connect $scan_en
            lappend spare_flops $inst
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            $inst setDoNotTouch 1
        }
        lappend placed $inst
    }
    # Rows of spare_island_width centred on the island's place; the
    # legaliser then settles them and their neighbours
    set row_x [expr {$x - $half_w}]
    set row_y [expr {$y - $half_h}]
    foreach inst $placed {
        set width [[$inst getMaster] getWidth]
        if {$row_x + $width > $x + $half_w} {
            set row_x [expr {$x - $half_w}]
            incr row_y $row_height
        }
        $inst setLocation $row_x $row_y
        $inst setPlacementStatus PLACED
        incr row_x $width
    }
    $tie_net setDoNotTouch 1
    incr index
}
close $report
global_connect

# -----------------------------------------------------------------------------
# Spare flops into the scan chains
# -----------------------------------------------------------------------------
# Each spare flop goes into the chain of its clock after the nearest chain
# flop whose output feeds one other flop's scan input directly
proc scan_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return "" }
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm }
    }
    expr {[llength $found] == 1 ? [lindex $found 0] : ""}
}

set chain_flops {}
foreach inst [$db_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $spare_clock} continue
    if {[scan_successor $inst] eq ""} continue
    lappend chain_flops [list {*}[instance_center $inst] $inst]
}
set taken [dict create]
foreach flop $spare_flops {
    lassign [instance_center $flop] x y
    set best {}
    foreach item $chain_flops {
        lassign $item cx cy inst
        if {[dict exists $taken [$inst getName]]} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { error "spares: no chain flop for [$flop getName]" }
    set previous [lindex $best 1]
    dict set taken [$previous getName] 1
    set successor [scan_successor $previous]
    set net [[$previous findITerm QN] getNet]
    $successor disconnect
    [$flop findITerm SI] connect $net
    $successor connect [output_net $flop QN]
    puts [format "spares: %s after %s (%.1f um)" [$flop getName] [$previous getName] [um [lindex $best 0]]]
}

# -----------------------------------------------------------------------------
# Legal places
# -----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

set counts [dict create]
foreach inst [$db_block getInsts] {
    if {[string match spare_* [$inst getName]]} { dict incr counts [[$inst getMaster] getName] }
}
set total 0
dict for {master count} $counts {
    puts [format "spares: %4d %s" $count $master]
    incr total $count
}
puts "spares: [llength $islands] islands, $total cells, [llength $spare_flops] flops"
foreach note $notes { puts "spares: note: $note" }

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/3_spares_wns.txt
report_design_area                > $reports/3_spares_area.txt

save_stage 3_spares
write_verilog -remove_cells {TAPCELL*} $build_dir/3_spares.v
