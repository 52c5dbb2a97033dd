# =============================================================================
# route.tcl : compact port partition routing settings
# =============================================================================

set_global_routing_layer_adjustment $signal_layers 0.25

# -----------------------------------------------------------------------------
# Egress array pin edge
# -----------------------------------------------------------------------------
# The array's M4 supply bars start 24 nm behind its pin edge and are not
# covered by its obstruction. A pin reached by a via from M5 gets a
# minimum-area patch that runs into them, so M5 is barred over the pin edge
# and the pins are reached along M4.
set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
set margin   [expr {round(0.07 * $dbu)}]
set m5       [[[ord::get_db] getTech] findLayer M5]
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    odb::dbObstruction_create $db_block $m5 \
        [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] $y1
    puts [format "route: M5 barred over the pins of %s" [$inst getName]]
}
