# =============================================================================
# floorplan_compact_outline.tcl : compact partition out of its targets
# =============================================================================

# Release 2.0 has 9,450 um2 at most: the die of 44 x 2.16 um of core
# (99.36 um) is one step too large
set case_block [ord::get_db_block]
set case_dbu   [$case_block getDbUnitsPerMicron]
$case_block setDieArea [odb::Rect [expr {0}] 0 [expr {round(99.36 * $case_dbu)}] [expr {round(99.36 * $case_dbu)}]]

# The second bank from the west moves 2 um into its pair's channel
set case_banks {}
foreach inst [$case_block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend case_banks [list [lindex [$inst getLocation] 0] $inst] }
}
set case_bank [lindex [lsort -integer -index 0 $case_banks] 1 1]
lassign [$case_bank getLocation] case_x case_y
$case_bank setPlacementStatus PLACED
$case_bank setLocation [expr {$case_x - round(2.0 * $case_dbu)}] $case_y
