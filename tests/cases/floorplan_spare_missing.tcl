# =============================================================================
# floorplan_spare_missing.tcl : spare cells out of their targets
# =============================================================================

set case_block [ord::get_db_block]

# No spare XNOR gate is left (a spare and its tie net are dont_touch)
foreach case_inst [$case_block getInsts] {
    if {![string match spare_i*_xnor_r [$case_inst getName]]} continue
    [$case_block findNet [regsub {_xnor_r$} [$case_inst getName] _tie_net]] setDoNotTouch 0
    $case_inst setDoNotTouch 0
    odb::dbInst_destroy $case_inst
}

# A spare NAND's input B leaves its tie net, and a tie cell is not dont_touch
set case_nand [$case_block findInst spare_i003_nand_l]
$case_nand setDoNotTouch 0
[$case_nand findITerm B] disconnect
$case_nand setDoNotTouch 1
[$case_block findInst spare_i004_tie] setDoNotTouch 0

# A spare flop is clocked behind the first clock gate
foreach case_inst [$case_block getInsts] {
    if {[string match ICG* [[$case_inst getMaster] getName]]} break
}
set case_clk [[$case_block findInst spare_i005_flop_r] findITerm CLK]
$case_clk disconnect
$case_clk connect [[$case_inst findITerm GCLK] getNet]

# A spare flop leaves its chain: its successor takes the flop's scan input
set case_flop [$case_block findInst spare_i007_flop_r]
foreach case_iterm [[[$case_flop findITerm QN] getNet] getITerms] {
    if {![$case_iterm isInputSignal]} continue
    $case_iterm disconnect
    $case_iterm connect [[$case_flop findITerm SI] getNet]
}
