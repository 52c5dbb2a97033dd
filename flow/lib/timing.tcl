# =============================================================================
# timing.tcl : repair and report helpers of the back-end stages
# =============================================================================

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The delay cells are barred with the other weak cells, but a hold fix needs
# delay rather than drive: with them, hold repair after the tree takes 1,300
# cells in place of 2,300. They are freed for hold repair alone.
set hold_cells {HB*_ASAP7_75t_R}

proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Slack, clock latency and paths of every loaded corner, with a summary line
# for each in NAME_summary.txt
proc report_stage {name} {
    set reports $::build_dir/reports
    file mkdir $reports
    set summary [open $reports/${name}_summary.txt w]
    foreach corner $::corners {
        set prefix $reports/${name}_$corner
        set setup [worst_slack -corner $corner -max]
        set hold  [worst_slack -corner $corner -min]
        set tns   [total_negative_slack -corner $corner -max]
        set line [format "%-8s %-3s setup %7.1f ps  tns %8.1f ps  hold %6.1f ps" \
            $name $corner $setup $tns $hold]
        puts $line
        puts $summary $line

        report_clock_latency -corner $corner -digits 1 > ${prefix}_latency.txt
        report_clock_skew -corner $corner -digits 1    > ${prefix}_skew.txt
        report_checks -corner $corner -path_delay max -group_path_count 20 \
            -fields {fanout capacitance slew} -digits 1 > ${prefix}_setup.txt
        report_checks -corner $corner -path_delay min -group_path_count 20 \
            -fields {fanout capacitance slew} -digits 1 > ${prefix}_hold.txt
    }
    report_macro_clocks $summary
    close $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/${name}_electrical.txt
    report_design_area > $reports/${name}_area.txt
}

# Clock arrival at each SRAM clock pin against the spread at the registers
proc report_macro_clocks {channel} {
    set registers {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock]} {
            lappend registers [get_property $pin arrival_max_rise]
        }
    }
    set registers [lsort -real $registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set line [format "registers: %d clock pins, latency %.1f to %.1f ps, mean %.1f ps" \
        [llength $registers] [lindex $registers 0] [lindex $registers end] $mean]
    puts $line
    puts $channel $line
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set line [format "macro: %s latency %.1f ps" [get_full_name $pin] \
                [get_property $pin arrival_max_rise]]
            puts $line
            puts $channel $line
        }
    }
}
