# =============================================================================
# place.tcl : legal placement and repair
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_global
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# scan_en is under case analysis in the functional mode, so it is buffered
# only when asked to
repair_design -case_ports
detailed_placement

source $flow_dir/$level/eco.tcl

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max -digits 1                     > $reports/3_place_wns.txt
report_tns -digits 1                                  > $reports/3_place_tns.txt
report_checks -path_delay max -group_path_count 20 \
    -fields {fanout capacitance slew} -digits 1       > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -violators > $reports/3_place_electrical.txt
report_design_area                                    > $reports/3_place_area.txt

save_stage 3_place
write_verilog -remove_cells {TAPCELL*} $build_dir/3_place.v
