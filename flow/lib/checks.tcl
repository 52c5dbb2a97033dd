# =============================================================================
# checks.tcl : constraint, macro and supply checks on a placed stage
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_global"}]
load_stage $stage
read_constraints

set reports $build_dir/reports
file mkdir $reports
set failures {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
check_setup -no_clock -unconstrained_endpoints -multiple_clock -loops > $reports/${stage}_setup.txt
if {[file size $reports/${stage}_setup.txt] > 0} {
    lappend failures "timing setup: see ${stage}_setup.txt"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set db_block [ord::get_db_block]
set grid     [[[ord::get_db] getTech] getManufacturingGrid]
set core     [$db_block getCoreArea]
set macros   {}
foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$inst isFixed] || [$inst getPlacementStatus] eq "NONE"} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first  name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        if {[string compare $name_a $name_b] >= 0} continue
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend failures "macros $name_a and $name_b overlap"
        }
    }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$db_block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { incr open_supplies }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[llength [[$db_block findNet $net] getBTerms]] == 0} {
        lappend failures "supply $net has no pin"
    }
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply $net: $message"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set summary [open $reports/${stage}_checks.txt w]
puts $summary "[llength $macros] macros checked"
foreach failure $failures { puts $summary "FAIL $failure" }
close $summary

if {[llength $failures]} {
    puts "checks: [llength $failures] failures on $stage"
    foreach failure $failures { puts "  $failure" }
    exit 1
}
puts "checks: $stage passes"
