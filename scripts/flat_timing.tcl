# =============================================================================
# flat_timing.tcl : flat timing of the top with its partitions
# =============================================================================

set root_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir [file normalize $::env(BUILD_DIR)]

# The released levels by default; the ECO levels with TOP_DIR, TOP_SPEF,
# PORT_DIR and PORT_SPEF
set top_dir   [file normalize [expr {[info exists ::env(TOP_DIR)] ? $::env(TOP_DIR) : $build_dir}]]
set port_dir  [file normalize [expr {[info exists ::env(PORT_DIR)] ? $::env(PORT_DIR) : [file join $build_dir .. rtu_port]}]]
set port_spef [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : "7_eco.spef"}]
set top_spef  [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "7_eco.spef"}]
set mode      $::env(MODE)
set corner    $::env(CORNER)

# The functional constraints of the release (FUNC_SDC), the shift ones of all
set sdc $root_dir/constraints/rtu_top_$mode.sdc
if {$mode eq "func" && [info exists ::env(FUNC_SDC)]} {
    set sdc [file normalize $::env(FUNC_SDC)]
}

source $root_dir/flow/lib/platform.tcl
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Netlists and parasitics of both levels
# -----------------------------------------------------------------------------
# One corner a session, as sign-off times them
foreach lib [concat [cell_libraries $corner] [macro_libraries]] {
    read_liberty $lib
}

read_verilog $port_dir/final.v
read_verilog $top_dir/final.v
link_design rtu_top

set partitions {}
foreach cell [get_cells u_port_*] {
    if {[get_property $cell ref_name] eq "rtu_port"} { lappend partitions [get_name $cell] }
}
if {[llength $partitions] != 8} { error "flat timing: [llength $partitions] partitions linked" }

proc read_parasitics {} {
    read_spef $::top_dir/$::top_spef
    foreach partition $::partitions {
        read_spef -path $partition $::port_dir/$::port_spef
    }
}

# Port budgets count from the registers' mean clock arrival, which the
# constraints work out as they are read, so the parasitics go in first. The
# loads that they set are then timed right only once the parasitics are
# read again.
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
read_parasitics

# The SRAMs have typical views only and are derated by 10%, as in the
# partition's own constraints
foreach macro $macro_names {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# -----------------------------------------------------------------------------
# Setup and hold
# -----------------------------------------------------------------------------
set reports $build_dir/reports
file mkdir $reports
set summary [open $reports/flat_${mode}_$corner.txt w]

proc verdict {text value limit} {
    set line [format "%-4s %s" [expr {$value < $limit ? "FAIL" : "PASS"}] $text]
    puts $line
    puts $::summary $line
}

# Setup at SS, hold at both corners
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
foreach check $checks {
    set kind  [expr {$check eq "max" ? "setup" : "hold"}]
    set slack [worst_slack -$check]
    set total [total_negative_slack -$check]
    verdict [format "flat %-5s %-2s %-5s %8.1f ps  tns %9.1f ps" $mode $corner $kind $slack $total] \
        $slack 0.0
    report_checks -path_delay $check -group_path_count 20 -digits 1 \
        -fields {fanout capacitance slew} > $reports/flat_${mode}_${corner}_$kind.txt
}

# -----------------------------------------------------------------------------
# Clock insertion and skew
# -----------------------------------------------------------------------------
# Every core_clk flop of both levels, SRAMs and clock gates left out. Skew is
# the spread of the late arrivals at one corner, so the derates are not
# counted as skew.
set insertion_limit 600.0
set skew_limit      100.0
set pin_budget      330.0
set pin_skew_budget 30.0

if {$mode eq "func"} {
    set flops {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {![string match SDF* [get_property $cell ref_name]]} continue
        lappend flops $pin
    }
    set arrivals {}
    foreach pin $flops {
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0]   early early_pin
    lassign [lindex $arrivals end] late  late_pin
    verdict [format "clock %-2s insertion %6.1f ps at %s (limit %.0f ps, %d flops)" \
        $corner $late $late_pin $insertion_limit [llength $flops]] \
        [expr {$insertion_limit - $late}] 0.0
    verdict [format "clock %-2s skew      %6.1f ps, earliest %.1f ps at %s (limit %.0f ps)" \
        $corner [expr {$late - $early}] $early $early_pin $skew_limit] \
        [expr {$skew_limit - ($late - $early)}] 0.0

    # Partition clock pins against the trunk's budget
    set pins [lsort -real [lmap partition $partitions {
        get_property [get_pins $partition/core_clk] arrival_max_rise
    }]]
    verdict [format "clock %-2s pins      %6.1f ps, latest partition clock pin (budget %.0f ps)" \
        $corner [lindex $pins end] $pin_budget] [expr {$pin_budget - [lindex $pins end]}] 0.0
    verdict [format "clock %-2s pin skew  %6.1f ps between partition clock pins (budget %.0f ps)" \
        $corner [expr {[lindex $pins end] - [lindex $pins 0]}] $pin_skew_budget] \
        [expr {$pin_skew_budget - ([lindex $pins end] - [lindex $pins 0])}] 0.0

    # Spread of the top's own flops, for the record
    set own [lsort -real [lmap pin $flops {
        if {[string match u_port_* [get_full_name $pin]]} continue
        get_property $pin arrival_max_rise
    }]]
    puts [format "clock %s: top's own flops %.1f to %.1f ps" $corner [lindex $own 0] [lindex $own end]]
}
close $summary
