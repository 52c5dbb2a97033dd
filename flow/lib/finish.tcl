# =============================================================================
# finish.tcl : fill, extraction and timing of the routed layout
# =============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/timing.tcl

load_stage 5_route
set ::clock_tree_built 1
read_constraints

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 6_final

# -----------------------------------------------------------------------------
# Extraction and timing
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}

set reports $build_dir/reports
file mkdir $reports
check_antennas -report_file $reports/6_final_antennas.txt
report_stage 6_final
write_sdc $build_dir/6_final.sdc
