# =============================================================================
# floorplan.tcl : 8k port partition outline, macros, pins and grid
# =============================================================================

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Both core sides are multiples of 2.16 um, the common step of rows
# (0.27 um) and M4 tracks (0.048 um), so that macros placed on that step have
# their pins on track
set step       2.16
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Signal pins face north (the unit's central channel). Every macro has its
# pins on its left edge, so MY turns them to the right.
proc macros_of {master_name} {
    set found {}
    foreach inst [$::db_block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}

# Macros go on a grid of 0.432 um across (sites and M5 tracks) and 2.16 um
# up (rows and M4 tracks)
proc snap_x {value {rounding round}} {
    expr "${rounding}(\$value / 0.432) * 0.432"
}
proc snap_y {value} {
    expr {round($value / $::step) * $::step}
}

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]

# Forwarding-table banks along the south edge as two back-to-back pairs,
# each pair's pins facing a logic channel of its own. Read data is the
# lower part of each bank's pin edge, address, enables and clock its top.
set banks [macros_of $table_master]
if {[llength $banks] != 4} { error "floorplan: expected 4 $table_master banks, found [llength $banks]" }

set bank_x [list [snap_x $x0]]
lappend bank_x [snap_x [expr {$x0 + $table_width + ($core_width - 4 * $table_width) / 2}]]
lappend bank_x [snap_x [expr {[lindex $bank_x 1] + $table_width}] ceil]
lappend bank_x [snap_x [expr {$x1 - $table_width}] floor]
foreach {west east} {0 1 2 3} {
    set channel [expr {[lindex $bank_x $east] - [lindex $bank_x $west] - $table_width}]
    if {$channel < $channel_min} { error "floorplan: LFT channel of $channel um is under $channel_min um" }
}

set bank_orient {MY R0 MY R0}
foreach bank $banks x $bank_x orient $bank_orient {
    place_macro -macro_name $bank -location [list $x $y0] -orientation $orient -exact
}

# Group table on the west edge and link array on the east edge, in the
# middle of the band above the banks, with pins facing the core
set band_low [expr {$y0 + $table_height}]

set group [macros_of fakeram7_256x32]
set group_y [expr {($band_low + $y1 - 42.0) / 2}]
place_macro -macro_name [lindex $group 0] -location [list [snap_x $x0] [snap_y $group_y]] \
    -orientation MY -exact

set egress [macros_of fakeregfile_128x64]
set egress_y [expr {($band_low + $y1 - 33.6) / 2}]
place_macro -macro_name [lindex $egress 0] \
    -location [list [snap_x [expr {$x1 - 8.36}] floor] [snap_y $egress_y]] -orientation R0 -exact

foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 1.08

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6; supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supplies are M4 bars across each macro: denser M5 straps over them
set sram_masters {}
foreach inst [$db_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $sram_masters} { lappend sram_masters $master }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every signal pin is on the north edge. The clock sits at the middle, with
# the 512-bit status copy centred on it and the rest on either side.
set middle [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary

set status_half 26.0
set status_pins [lmap port [get_ports stat_copy*] { get_name $port }]
set other_pins {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {$name eq "core_clk" || [string match stat_copy* $name]} continue
    lappend other_pins $name
}
set_io_pin_constraint -pin_names $status_pins \
    -region top:[expr {$middle - $status_half}]-[expr {$middle + $status_half}]
set_io_pin_constraint -pin_names $other_pins -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -corner_avoidance $pin_corner_clearance
