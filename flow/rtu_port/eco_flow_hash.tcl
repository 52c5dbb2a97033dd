# =============================================================================
# eco_flow_hash.tcl : flow-hash ECO on the routed release 1.0 partition
# =============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] .. lib setup.tcl]
source $flow_dir/lib/timing.tcl
source $flow_dir/lib/eco_round.tcl

# -----------------------------------------------------------------------------
# Settings by stage
# -----------------------------------------------------------------------------
# Edit: each hashed byte of the header folds into two bits ahead of its pair of
# hash registers (lane 0 is e0_hash_bits[1:0])
set byte_lsbs    {96 104 112 36 44 52 16 24 0 8}
set byte_widths  {8  8   4   8  8  8  8  8  8 8}
set port_buffer  BUFx2_ASAP7_75t_L
set fold_gate    XOR2x1_ASAP7_75t_L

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
            set file $::build_dir/reports/${name}_${corner}_hash_$check.txt
            report_checks -corner $corner -path_delay $delay -to $endpoints -group_path_count 20 \
                -endpoint_path_count 1 -format end -digits 1 > $file
            report_checks -corner $corner -path_delay $delay -to $endpoints -digits 1 \
                -fields {fanout capacitance slew} >> $file
        }
    }
}

eco_start [file normalize $::env(START_DIR)] 7_eco.spef
report_hash_paths 7_eco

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

# A buffer at each header input that the release left unread, placed at the
# pin, so that the top's driver sees little more than the pin
proc header_bit {bit} {
    set net [$::db_block findNet eco_hdr_$bit]
    if {$net ne "NULL"} { return $net }
    set bterm [$::db_block findBTerm "hdr_data\[$bit\]"]
    set box   [$bterm getBBox]
    set px    [expr {([$box xMin] + [$box xMax]) / 2}]
    set py    [expr {([$box yMin] + [$box yMax]) / 2}]
    set inst  [add_cell eco_hdr_buffer_$bit $::port_buffer $px $py]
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
            lappend others [header_bit [expr {$lsb + $bit + $offset}]]
        }

        # Two gate levels from each new input: the top delivers these bits
        # later than the old one, whose path was timed in the release
        set prefix eco_fold_$index
        $data_pin disconnect
        if {[llength $others] == 1} {
            set folded [fold_gate ${prefix}_out [lindex $others 0] $old_net $x $y]
        } else {
            set low    [fold_gate ${prefix}_low [lindex $others 0] [lindex $others 1] $x $y]
            set high   [fold_gate ${prefix}_high [lindex $others 2] $old_net $x $y]
            set folded [fold_gate ${prefix}_out $low $high $x $y]
        }
        $data_pin connect $folded
    }
}
puts "eco: [llength $added] cells added by the edit"
report_hash_paths 8_edit

# -----------------------------------------------------------------------------
# Repair, placement and route
# -----------------------------------------------------------------------------
eco_repair $setup_margin $hold_margin
eco_finish 8_flow_hash [lmap register $registers { $register getName }]
report_hash_paths 8_flow_hash
report_stage 8_flow_hash
