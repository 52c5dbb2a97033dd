# =============================================================================
# floorplan.tcl : floorplan stage, from netlist to grid and scan flops
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/scan.tcl

read_verilog $build_dir/synth.v
link_design $block
read_constraints

source $flow_dir/$level/floorplan.tcl

# Scan flops
swap_scan_flops
global_connect

# Each supply grid in one piece
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_floorplan
