# =============================================================================
# floorplan_metal_spares.tcl : spares of a fix in metal out of the rules
# =============================================================================

set case_block [ord::get_db_block]

# A used spare of the fix is no longer dont_touch
[$case_block findInst spare_i025_xor_r] setDoNotTouch 0

# An unused spare of the same island leaves its tie net for a fix net
set case_nand [$case_block findInst spare_i025_nand_r]
$case_nand setDoNotTouch 0
[$case_block findNet spare_i025_tie_net] setDoNotTouch 0
set case_pin [$case_nand findITerm A]
$case_pin disconnect
$case_pin connect [$case_block findNet fix_rest_zero]
$case_nand setDoNotTouch 1
