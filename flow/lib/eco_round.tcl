# =============================================================================
# eco_round.tcl : incremental repair, placement and route of an ECO
# =============================================================================
# A level's ECO script sources setup.tcl, timing.tcl and this file, then calls
# eco_start, makes its edits, and calls eco_repair and eco_finish.

# -----------------------------------------------------------------------------
# Start: the released database and its extraction
# -----------------------------------------------------------------------------
# New nets are estimated on their global routes, the rest keep the release's
# extraction. Fill is taken out so that new cells find room.
proc eco_start {start_dir spef} {
    read_db $start_dir/final.odb
    set ::clock_tree_built 1
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    estimate_parasitics -global_routing
    foreach corner $::corners {
        read_spef -corner $corner $start_dir/$spef
    }
    file mkdir $::build_dir/reports

    set ::db_block [ord::get_db_block]
    set ::before [dict create]
    foreach inst [$::db_block getInsts] {
        dict set ::before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    remove_fillers
    global_route -start_incremental
}

# -----------------------------------------------------------------------------
# Repair and placement of the new cells
# -----------------------------------------------------------------------------
# The release's cells are untouchable, so that repair only adds buffers and
# sizes new cells, and leaves the clock tree alone. Hold needs the delay
# cells, freed for this repair alone. Every cell of the release is then
# locked, so that only new cells move in legalization.
proc eco_repair {setup_margin hold_margin} {
    set release_cells {}
    set untouchable [dict create]
    foreach inst [$::db_block getInsts] {
        if {[dict exists $::before [$inst getName]]} {
            lappend release_cells $inst
            dict set untouchable [$inst getName] [$inst isDoNotTouch]
            $inst setDoNotTouch 1
        }
    }

    if {[worst_slack -max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -sequence {size buffer} -skip_last_gasp
    }
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
    set_dont_use $::hold_cells

    set status [dict create]
    foreach inst $release_cells {
        $inst setDoNotTouch [dict get $untouchable [$inst getName]]
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $release_cells {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}

# -----------------------------------------------------------------------------
# Route, fill and final views
# -----------------------------------------------------------------------------
# Wires of every net at a new or changed cell, and at the cells in
# rewired, are routed again. The databases are written ahead of extraction,
# which drops the router's patches.
proc eco_finish {stage rewired} {
    set touched [dict create]
    set changed 0
    set added 0
    foreach inst [$::db_block getInsts] {
        set name  [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {![dict exists $::before $name]} {
            incr added
        } elseif {[dict get $::before $name] ne $state} {
            incr changed
        } elseif {$name ni $rewired} {
            continue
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
    puts "eco: $added cells added, $changed cells of the release changed, [dict size $touched] nets routed again"
    global_route -end_incremental

    set reports $::build_dir/reports
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -output_drc           $reports/${stage}_drc.rpt \
        -verbose 1

    filler_placement $::fill_cells
    global_connect
    check_placement -verbose

    save_stage $stage
    write_db  $::build_dir/final.odb
    write_def $::build_dir/final.def
    write_verilog -remove_cells [concat TAPCELL* $::fill_cells] $::build_dir/final.v

    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$stage.spef
    foreach corner $::corners {
        read_spef -corner $corner $::build_dir/$stage.spef
    }
    check_antennas -report_file $reports/${stage}_antennas.txt
}
