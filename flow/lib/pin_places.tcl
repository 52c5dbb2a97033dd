# =============================================================================
# pin_places.tcl : signal pins placed from a pin list
# =============================================================================
# Sourced by a level's floorplan after its own pin placement. Every signal
# pin takes the shape that pin_file gives (scripts/pin_list.py), so that a
# level laid out anew keeps an earlier release's pins exactly.

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
set tech     [[ord::get_db] getTech]

set channel [open $pin_file]
set listed [dict create]
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer_name x0 y0 x1 y1
    set bterm [$db_block findBTerm $name]
    if {$bterm eq "NULL"} { error "pins: $name of $pin_file is not a port" }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "pins: no layer $layer_name" }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
    dict set listed $name 1
}
close $channel

foreach bterm [$db_block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} {
        error "pins: [$bterm getName] is not in $pin_file"
    }
}
puts "pins: [dict size $listed] signal pins placed from $pin_file"
