# =============================================================================
# clock.tcl : clock tree, then timing repair against the built tree
# =============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/timing.tcl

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

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin 10
repair_hold 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_clock
save_stage 4_clock
