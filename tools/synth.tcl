# =============================================================================
# synth.tcl : gatesyn script for both levels
# =============================================================================
# gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS FILE...

lassign $argv top out_dir sdc threads
set rtl_files [lrange $argv 4 end]
source [file join [file dirname [info script]] .. flow lib platform.tcl]

set_thread_count $threads

# Libraries, slow corner
read_liberty -dont_use $dont_use_cells [cell_libraries SS]
if {$top eq "rtu_port"} {
    read_liberty [macro_libraries]
}
read_lef [technology_lef] {*}[cell_lefs]
if {$top eq "rtu_port"} {
    read_lef {*}[macro_lefs]
}

# Registers stay by name and polarity for the equivalence check and sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources; the top sees the hardened partition as a black box
if {$top eq "rtu_top"} {
    read_rtl -top $top -blackbox rtu_port {*}$rtl_files
} else {
    read_rtl -top $top {*}$rtl_files
}

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/synth_cells.txt
report_results > $out_dir/synth_results.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
