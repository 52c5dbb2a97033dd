# =============================================================================
# route.tcl : detailed routing on the global routes
# =============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]

load_stage 5_1_global_route
set ::clock_tree_built 1
read_constraints

set reports $build_dir/reports
file mkdir $reports

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports/5_route_drc.rpt \
    -verbose 1

check_antennas -report_file $reports/5_route_antennas.txt

save_stage 5_route
