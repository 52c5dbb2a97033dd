# =============================================================================
# floorplan_8k_outline.tcl : 8k partition out of its targets
# =============================================================================

# Release 5.0 has 18,600 um2 at most: a die nine 2.16 um steps taller
# (190.08 um) is over it
set case_block [ord::get_db_block]
set case_dbu   [$case_block getDbUnitsPerMicron]
$case_block setDieArea [odb::Rect 0 0 [expr {round(103.68 * $case_dbu)}] [expr {round(190.08 * $case_dbu)}]]

# The second bank from the west moves 5 um into its pair's channel, which
# leaves it 11.1 um
set case_banks {}
foreach inst [$case_block getInsts] {
    if {[[$inst getMaster] getName] eq $table_master} { lappend case_banks [list [lindex [$inst getLocation] 0] $inst] }
}
set case_bank [lindex [lsort -integer -index 0 $case_banks] 1 1]
lassign [$case_bank getLocation] case_x case_y
$case_bank setPlacementStatus PLACED
$case_bank setLocation [expr {$case_x - round(5.0 * $case_dbu)}] $case_y
