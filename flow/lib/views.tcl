# =============================================================================
# views.tcl : abstract and timing view of a placed partition
# =============================================================================
# One corner a session: with several corners loaded, every view would get
# the slow corner's clock-to-output.

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place

# Without port drivers, because a driver cell would be counted into every
# arc of the view
set ::rtu_no_port_drivers 1
read_constraints
estimate_parasitics -placement

set views $build_dir/views
file mkdir $views
write_timing_model -library_name ${block}_$corner $views/${block}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$block.lef
}
