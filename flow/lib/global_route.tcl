# =============================================================================
# global_route.tcl : global routing and repair on the routes
# =============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/timing.tcl

load_stage 4_clock
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build_dir/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
source $flow_dir/$level/route.tcl
global_route -congestion_iterations 50 \
    -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Repair on the routes
# -----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_hold 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Free tracks over the spare islands, for the floorplan check
if {[info exists spare_mix]} {
    source $flow_dir/lib/spare_tracks.tcl
    report_spare_tracks $reports/5_1_spare_tracks.txt
}

# The technology LEF has no antenna rules, so this stays a check
check_antennas -report_file $reports/5_1_antennas.txt

report_stage 5_1_global_route
save_stage 5_1_global_route
