# =============================================================================
# power_sources.tcl : bump feed points for the sign-off IR analysis
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_floorplan

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
set m9_layer [[[ord::get_db] getTech] findLayer M9]

# Each M9 strap of a net as {x low high} in um; the wider shapes over the
# strips share their strap's centre line
proc strap_lines {net_name} {
    set spans [dict create]
    foreach swire [[$::db_block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $::m9_layer} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set low  [$box yMin]
            set high [$box yMax]
            if {[dict exists $spans $x]} {
                lassign [dict get $spans $x] old_low old_high
                set low  [expr {min($low, $old_low)}]
                set high [expr {max($high, $old_high)}]
            }
            dict set spans $x [list $low $high]
        }
    }
    set lines {}
    foreach x [lsort -integer [dict keys $spans]] {
        lassign [dict get $spans $x] low high
        lappend lines [list [expr {double($x) / $::dbu}] [expr {double($low) / $::dbu}] \
                            [expr {double($high) / $::dbu}]]
    }
    return $lines
}

# -----------------------------------------------------------------------------
# Feed points under each bump pad
# -----------------------------------------------------------------------------
# Four points a strap, along the pad's height, on every strap of the bump's
# net whose centre line lies under the pad
set die_box [$db_block getDieArea]
set die_x   [expr {double([$die_box xMax]) / $dbu}]
set die_y   [expr {double([$die_box yMax]) / $dbu}]
set half    [expr {$bump_pad / 2}]
lassign $bump_origin origin_x origin_y

set entries {}
foreach net_name {VDD VSS} shift {0.0 0.5} {
    set lines [strap_lines $net_name]
    set points {}
    set bumps 0
    for {set bump_y [expr {$origin_y + $shift * $bump_pitch}]} {$bump_y + $half <= $die_y} \
            {set bump_y [expr {$bump_y + $bump_pitch}]} {
        for {set bump_x [expr {$origin_x + $shift * $bump_pitch}]} {$bump_x + $half <= $die_x} \
                {set bump_x [expr {$bump_x + $bump_pitch}]} {
            set found 0
            foreach line $lines {
                lassign $line x low high
                if {abs($x - $bump_x) > $half} continue
                foreach step {-0.75 -0.25 0.25 0.75} {
                    set y [expr {$bump_y + $step * $half}]
                    if {$y < $low || $y > $high} continue
                    lappend points [format {["M9", %.3f, %.3f]} $x $y]
                    incr found
                }
            }
            if {!$found} { error "power sources: no $net_name strap under the bump at $bump_x $bump_y" }
            incr bumps
        }
    }
    puts "power sources: $net_name, $bumps bumps, [llength $points] points"
    lappend entries "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}

# -----------------------------------------------------------------------------
# Configuration block between its two markers
# -----------------------------------------------------------------------------
set first_marker "# Bump feed points, written by flow/lib/power_sources.tcl (make power-sources)"
set last_marker  "# End of bump feed points"
set block_text "$first_marker\n\[power\]\n[join $entries \n]\n$last_marker"

set file_name $::env(SIGNOFF_CONFIG)
set channel [open $file_name]
set text [read $channel]
close $channel

set start [string first $first_marker $text]
set end   [string first $last_marker $text]
if {$start < 0 || $end < 0} {
    set text "[string trimright $text]\n\n$block_text\n"
} else {
    set text [string replace $text $start [expr {$end + [string length $last_marker] - 1}] $block_text]
}
set channel [open $file_name w]
puts -nonewline $channel $text
close $channel
