# =============================================================================
# eco_flow_hash.tcl : flow-hash ECO on the routed release 1.0 partition
# =============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/timing.tcl

set start_dir [file normalize $::env(START_DIR)]
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# New nets are estimated on their global routes, the rest keep the release's
# extraction
estimate_parasitics -global_routing
foreach corner $corners {
    read_spef -corner $corner $start_dir/7_eco.spef
}

set reports $build_dir/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Settings by stage
# -----------------------------------------------------------------------------
# Edit: each hashed byte of the header folds into two bits ahead of its pair of
# hash registers (lane 0 is e0_hash_bits[1:0])
set byte_lsbs    {96 104 112 36 44 52 16 24 0 8}
set byte_widths  {8  8   4   8  8  8  8  8  8 8}
set port_buffer  BUFx2_ASAP7_75t_R
set fold_gate    XOR2x1_ASAP7_75t_R

# Repair: the margins of the release's own repair round
set setup_margin 3
set hold_margin  3

# -----------------------------------------------------------------------------
# Paths into the hash registers
# -----------------------------------------------------------------------------
# Worst paths of each register, and the worst in full, at both corners
proc report_hash_paths {name} {
    set endpoints [get_pins -hierarchical u_lookup.e0_hash_bits*/D]
    foreach corner $::corners {
        foreach {check delay} {setup max hold min} {
            set file $::reports/${name}_${corner}_hash_$check.txt
            report_checks -corner $corner -path_delay $delay -to $endpoints -group_path_count 20 \
                -endpoint_path_count 1 -format end -digits 1 > $file
            report_checks -corner $corner -path_delay $delay -to $endpoints -digits 1 \
                -fields {fanout capacitance slew} >> $file
        }
    }
}

report_hash_paths 7_eco

set db_block [ord::get_db_block]
set before [dict create]
foreach inst [$db_block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Edit
# -----------------------------------------------------------------------------
# The old data net of each hash register carries bit b of its byte, or its
# complement as synthesis chose, so an XOR with bits b + 2, b + 4 and b + 6
# gives the fold in the register's own polarity.
set db [ord::get_db]
set added {}

proc add_cell {name master x y} {
    set inst [odb::dbInst_create $::db_block [$::db findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::added $name
    return $inst
}

proc add_net {name} {
    odb::dbNet_create $::db_block $name
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# A buffer at each header input that the release left unread, halfway to
# the register that reads it
proc header_bit {bit x y} {
    set net [$::db_block findNet eco_hdr_$bit]
    if {$net ne "NULL"} { return $net }
    set bterm [$::db_block findBTerm "hdr_data\[$bit\]"]
    set box   [$bterm getBBox]
    set px    [expr {([$box xMin] + [$box xMax]) / 2}]
    set py    [expr {([$box yMin] + [$box yMax]) / 2}]
    set inst  [add_cell eco_hdr_buffer_$bit $::port_buffer [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]]
    set net   [add_net eco_hdr_$bit]
    connect $inst A [$bterm getNet]
    connect $inst Y $net
    return $net
}

proc fold_gate {name a b x y} {
    set inst [add_cell $name $::fold_gate $x $y]
    set net  [add_net ${name}_y]
    connect $inst A $a
    connect $inst B $b
    connect $inst Y $net
    return $net
}

set registers {}
for {set lane 0} {$lane < 10} {incr lane} {
    set lsb   [lindex $byte_lsbs $lane]
    set width [lindex $byte_widths $lane]
    for {set bit 0} {$bit < 2} {incr bit} {
        set index    [expr {2 * $lane + $bit}]
        set register [$db_block findInst "u_lookup.e0_hash_bits\[$index\]\$_DFF_P_"]
        if {$register eq "NULL"} { error "eco: hash register $index not found" }
        lappend registers $register
        set data_pin [$register findITerm D]
        set old_net  [$data_pin getNet]
        lassign [$register getLocation] x y

        # Header bits b + 2, b + 4 and b + 6 of the byte
        set others {}
        for {set offset 2} {$offset < $width} {incr offset 2} {
            lappend others [header_bit [expr {$lsb + $bit + $offset}] $x $y]
        }

        set prefix eco_fold_$index
        if {[llength $others] == 1} {
            set folded [lindex $others 0]
        } else {
            set low    [fold_gate ${prefix}_low [lindex $others 0] [lindex $others 1] $x $y]
            set folded [fold_gate ${prefix}_high $low [lindex $others 2] $x $y]
        }
        $data_pin disconnect
        $data_pin connect [fold_gate ${prefix}_out $folded $old_net $x $y]
    }
}
puts "eco: [llength $added] cells added by the edit"
report_hash_paths 8_edit

# -----------------------------------------------------------------------------
# Repair and placement of the new cells
# -----------------------------------------------------------------------------
# The release's cells are untouchable, so that repair only adds buffers and
# sizes the new cells, and leaves the clock tree alone. Hold into the new
# inputs needs the delay cells, freed for this repair alone.
set release_cells {}
foreach inst [$db_block getInsts] {
    if {[dict exists $before [$inst getName]]} { lappend release_cells $inst }
}
set untouchable [dict create]
foreach inst $release_cells {
    dict set untouchable [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 1
}
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap \
        -skip_gate_cloning -skip_buffer_removal
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
set_dont_use $hold_cells
foreach inst $release_cells {
    $inst setDoNotTouch [dict get $untouchable [$inst getName]]
}

# Every cell of the release is locked, so that only new cells move

set status [dict create]
foreach inst [$db_block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$db_block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Wires of every net at a new, resized or moved cell, and at the registers,
# are routed again
set touched {}
set changed 0
foreach inst [$db_block getInsts] {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set name  [$inst getName]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq $state && $inst ni $registers} continue
        incr changed
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set new_cells 0
foreach inst [$db_block getInsts] {
    if {![dict exists $before [$inst getName]]} { incr new_cells }
}
puts "eco: $new_cells cells added, $changed cells of the release changed, [dict size $touched] nets routed again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports/8_flow_hash_drc.rpt \
    -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches
save_stage 8_flow_hash
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat TAPCELL* $fill_cells] $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_flow_hash.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/8_flow_hash.spef
}
check_antennas -report_file $reports/8_flow_hash_antennas.txt
report_hash_paths 8_flow_hash
report_stage 8_flow_hash
