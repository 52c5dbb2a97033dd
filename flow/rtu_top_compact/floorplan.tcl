# =============================================================================
# floorplan.tcl : compact routing unit top outline, partitions, pins and grid
# =============================================================================

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# Two rows of four. The south row is R0 and the north row MX, so that every
# partition's pins face the central channel. The spare width is shared out
# evenly between the four plain channels and the two die edges.
set master [[ord::get_db] findMaster rtu_port]
set port_width  [expr {double([$master getWidth]) / $dbu}]
set port_height [expr {double([$master getHeight]) / $dbu}]

set column_gap [expr {($die_width - 4 * $port_width) / 5}]
set edge_gap   [expr {($die_height - 2 * $port_height - $central_channel) / 2}]
if {$column_gap > 12.0 || $edge_gap > 12.0} {
    error "floorplan: plain channels of $column_gap and $edge_gap um exceed 12 um"
}

# Partitions go on a grid of 0.432 um across (sites and M5 tracks) and
# 2.16 um up (rows and M4 tracks), like the partition's own macros
proc snap {value step} {
    expr {round($value / $step) * $step}
}

set south_y [snap $edge_gap 2.16]
set north_y [snap [expr {$die_height - $edge_gap - $port_height}] 2.16]
for {set column 0} {$column < 4} {incr column} {
    set x [snap [expr {$column_gap + $column * ($port_width + $column_gap)}] 0.432]
    place_macro -macro_name u_port_$column       -location [list $x $south_y] -orientation R0 -exact
    place_macro -macro_name u_port_[expr {$column + 4}] -location [list $x $north_y] -orientation MX -exact
}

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

# Rails on M1 and M2, straps on M5 to M7 in the channels and an M8 and M9
# mesh over the whole die. The supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8  -offset 1.0

# M8 in three bands: wider over the forwarding-table strips at the north and
# south edges, which draw about twice the die's mean power density
set strip_straps  [expr {int(ceil(($south_y + $strip_depth - $core_margin) / $m8_pitch))}]
set middle_straps [expr {int(floor(($die_height - 2 * $core_margin) / $m8_pitch)) - 2 * $strip_straps}]
add_pdn_stripe -grid core -layer M8 -width $m8_strip_width -pitch $m8_pitch \
    -offset $m8_offset -number_of_straps $strip_straps
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
    -offset [expr {$m8_offset + $strip_straps * $m8_pitch}] -number_of_straps $middle_straps
add_pdn_stripe -grid core -layer M8 -width $m8_strip_width -pitch $m8_pitch \
    -offset [expr {$m8_offset + ($strip_straps + $middle_straps) * $m8_pitch}] \
    -number_of_straps $strip_straps
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions have their supply pins on M6: M7 straps over them join those
# pins to the M8 mesh. The halo is narrower than the rows' cut, so that the
# channel straps still reach the last rail beside each partition. The straps
# are twice as dense as over the channel, because the vias down to the
# partition's pins were the steepest part of its drop (at 10.8 um, 18 mV at
# sign-off against the 17.5 mV share).
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rtu_port \
    -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.128 -pitch $partition_m7_pitch -offset 1.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partition -layers {M7 M8}

pdngen

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Link layers on the south edge, crossbar on the north edge, status on the
# edge of its neighbour, configuration, unit number and scan on the west
# edge; clocks and resets at the south-west corner.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_name $port] }
    }
    return $names
}

set_io_pin_constraint -region left:2-14 \
    -pin_names [port_names {core_clk tick_clk core_rst_n tick_rst_n}]
set_io_pin_constraint -region bottom:20-* \
    -pin_names [port_names {hdr_* cred_* tx_*}]
set_io_pin_constraint -region top:* \
    -pin_names [port_names {dec_* enq_*}]
if {[info exists status_band]} {
    # The status pins within a band about the central channel, so that
    # their registers stay near the channel's trees
    set band_low  [expr {$die_height / 2 - $status_band / 2}]
    set band_high [expr {$die_height / 2 + $status_band / 2}]
    set_io_pin_constraint -region left:20-* \
        -pin_names [port_names {cfg_* unit_id* scan_*}]
    set_io_pin_constraint -region left:$band_low-$band_high \
        -pin_names [port_names {stat_w_*}]
    set_io_pin_constraint -region right:$band_low-$band_high \
        -pin_names [port_names {stat_e_*}]
} else {
    set_io_pin_constraint -region left:20-* \
        -pin_names [port_names {stat_w_* cfg_* unit_id* scan_*}]
    set_io_pin_constraint -region right:* \
        -pin_names [port_names {stat_e_*}]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
    -corner_avoidance 2
