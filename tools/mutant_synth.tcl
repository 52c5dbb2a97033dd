# =============================================================================
# mutant_synth.tcl : gatesyn script for a mutated module
# =============================================================================
# gatesyn tools/mutant_synth.tcl TOP NETLIST STAGES FILE...

lassign $argv top netlist stages
set rtl_files [lrange $argv 3 end]
source [file join [file dirname [info script]] .. flow lib platform.tcl]

set_thread_count 4

read_liberty -dont_use $dont_use_cells [cell_libraries SS]

# Macros with a model among the RTL files lose their Liberty view
set modelled [expr {[info exists ::env(MODEL_MACROS)] ? $::env(MODEL_MACROS) : {}}]
set macro_views [lmap file [macro_libraries] {
    if {[file rootname [file tail $file]] in $modelled} continue
    set file
}]
read_liberty $macro_views

# The link array's model holds 8,192 bits
if {[llength $modelled] > 0} {
    set_memory_limit 8192
}

# Registers stay by name and polarity, so that the proof pairs them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files
synthesize -stages $stages
write_netlist $netlist
