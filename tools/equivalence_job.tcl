#!/usr/bin/env tclsh
# =============================================================================
# equivalence_job.tcl : eqcheck job file for one level
# =============================================================================
# tclsh tools/equivalence_job.tcl TOP CLOCKS > job.yaml

lassign $argv top clocks
source [file join [file dirname [info script]] .. flow lib platform.tcl]

set libraries [concat [cell_libraries SS] [macro_libraries]]
set quoted [join [lmap file $libraries { format '%s' $file }] ", "]

puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[$quoted\]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \[[join $clocks {, }]\]"
if {[llength $clocks] > 1} {
    # Several clocks: the pulse guard cannot run, so crossings go unchecked here
    puts "control_rule: off"
}
puts "constants: {scan_en: 0}"
puts "hints: \['in/stages'\]"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
puts "threads: 6"
puts "budget_wall_s: 600"
