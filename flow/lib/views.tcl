# =============================================================================
# views.tcl : abstract and timing views of a partition
# =============================================================================
# One corner a session: with several corners loaded, every view would get
# the slow corner's clock-to-output.

source [file join [file dirname [info script]] setup.tcl]

# STAGE names a routed database (7_eco) for the hand-off views. Its own
# extraction and the built tree then time them, and they go to routed_views.
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set spef   $build_dir/$stage.spef
set routed [file exists $spef]
load_stage $stage

# Without port drivers, because a driver cell would be counted into every
# arc of the view
set ::rtu_no_port_drivers 1
set ::clock_tree_built $routed
read_constraints
if {$routed} {
    read_spef $spef
    set views $build_dir/routed_views
} else {
    estimate_parasitics -placement
    set views $build_dir/views
}
file mkdir $views
write_timing_model -library_name ${block}_$corner $views/${block}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$block.lef
}
