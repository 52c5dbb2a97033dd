#!/usr/bin/env tclsh
# =============================================================================
# mutant_job.tcl : eqcheck job file for one mutant proof
# =============================================================================
# tclsh tools/mutant_job.tcl TOP CLOCK RESET GATES [CONSTANT...] > job.yaml
# GATES is cells, or enables where the mutant moves a clock gate's enable

lassign $argv top clock reset gates
set constants [lrange $argv 4 end]
source [file join [file dirname [info script]] .. flow lib platform.tcl]

set modelled [expr {[info exists ::env(MODEL_MACROS)] ? $::env(MODEL_MACROS) : {}}]
set macro_views [lmap file [macro_libraries] {
    if {[file rootname [file tail $file]] in $modelled} continue
    set file
}]
set libraries [concat [cell_libraries SS] $macro_views]
set quoted [join [lmap file $libraries { format '%s' $file }] ", "]

puts "input_paths:"
puts "  - \['in/released.v', 'in/released.v.boxes'\]"
puts "  - \['in/mutant.v', 'in/released.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[$quoted\]"

# Both sides start from a reset held for the 8 cycles that a reset must last
puts "mode: reset"
puts "reset: {$reset: 0}"
puts "reset_cycles: 8"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \['$clock'\]"
if {$gates eq "enables"} {
    puts "clock_gates: as_enables"
}
if {[llength $constants] > 0} {
    puts "constants: {[join [lmap name $constants { format {%s: 0} $name }] {, }]}"
}
# A modelled macro's array has no reset: both designs power it up alike,
# as one macro would
if {[llength $modelled] > 0} {
    puts "unset_registers: coupled"
}
puts "hints: \['in/stages'\]"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
puts "trace_vcd: 'difference.vcd'"
puts "threads: [expr {[info exists ::env(PROOF_THREADS)] ? $::env(PROOF_THREADS) : 4}]"
puts "budget_wall_s: [expr {[info exists ::env(PROOF_WALL_S)] ? $::env(PROOF_WALL_S) : 1200}]"
