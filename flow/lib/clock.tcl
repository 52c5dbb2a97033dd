# =============================================================================
# clock.tcl : clock tree, then timing repair against the built tree
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

source $flow_dir/$block/clock.tcl

# Port budgets follow the tree: the constraints are read again with the tree
# built, so that each budget counts from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $root_dir/constraints/${block}_func.sdc
estimate_parasitics -placement

repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $build_dir/reports
report_worst_slack -max -digits 1                     > $reports/4_clock_wns.txt
report_worst_slack -min -digits 1                     > $reports/4_clock_hold.txt
report_tns -digits 1                                  > $reports/4_clock_tns.txt
report_clock_skew -digits 1                           > $reports/4_clock_skew.txt
report_checks -path_delay max -group_path_count 20 \
    -fields {fanout capacitance slew} -digits 1       > $reports/4_clock_paths.txt

save_stage 4_clock
