# =============================================================================
# metal_keep.tcl : a level kept as routed, timed with fixed views
# =============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/timing.tcl

# The level's own cells and wires stay the base's. Only the views of the
# blocks inside it change, so it is written out and timed with them.
set start_dir [file normalize $::env(START_DIR)]
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_constraints

save_stage $metal_stage
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat TAPCELL* $fill_cells] $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$metal_stage.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/$metal_stage.spef
}

set reports $build_dir/reports
file mkdir $reports
check_antennas -report_file $reports/${metal_stage}_antennas.txt
report_stage $metal_stage
