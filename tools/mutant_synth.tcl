# =============================================================================
# mutant_synth.tcl : gatesyn script for a mutated module
# =============================================================================
# gatesyn tools/mutant_synth.tcl TOP NETLIST STAGES FILE...

lassign $argv top netlist stages
set rtl_files [lrange $argv 3 end]
source [file join [file dirname [info script]] .. flow lib platform.tcl]

set_thread_count 4

read_liberty -dont_use $dont_use_cells [cell_libraries SS]
read_liberty [macro_libraries]

# Registers stay by name and polarity, so that the proof pairs them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files
synthesize -stages $stages
write_netlist $netlist
