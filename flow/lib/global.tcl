# =============================================================================
# global.tcl : global placement and scan stitching
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl

load_stage 2_floorplan
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -random_seed 1

# Chains by location, then the stitched flops settle again
stitch_scan_chains $scan_specs
global_connect
global_placement -incremental -timing_driven -density $place_density -random_seed 1

save_stage 3_global
write_verilog -remove_cells {TAPCELL*} $build_dir/3_global.v
