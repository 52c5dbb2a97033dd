# =============================================================================
# eco.tcl : timing repair on the routed and extracted layout
# =============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/timing.tcl

load_stage 6_final
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# New and changed nets are estimated on their global routes, the rest keep
# the extraction
estimate_parasitics -global_routing
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set db_block [ord::get_db_block]
set before [dict create]
foreach inst [$db_block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# A level may keep wider margins in this last repair (eco_setup_margin,
# eco_hold_margin)
if {![info exists eco_setup_margin]} {
    set eco_setup_margin 3
}
if {![info exists eco_hold_margin]} {
    set eco_hold_margin 3
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
# A level may repair more after the hold repair (eco_after_hold)
if {[llength [info procs eco_after_hold]]} {
    eco_after_hold
}
detailed_placement

# Wires of every net at a new, resized or moved cell are routed again
set touched {}
foreach inst [$db_block getInsts] {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $state} continue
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
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
set reports $build_dir/reports
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports/7_eco_drc.rpt \
    -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final views
# -----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches
save_stage 7_eco
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat TAPCELL* $fill_cells] $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/7_eco.spef
}
check_antennas -report_file $reports/7_eco_antennas.txt
report_stage 7_eco
