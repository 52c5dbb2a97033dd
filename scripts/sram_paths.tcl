# =============================================================================
# sram_paths.tcl : slack and clock latency at each SRAM
# =============================================================================
# Times a level's routed database with its extraction at one corner
# (CORNER), and reports for each SRAM the worst setup and hold slack of the
# paths into its pins and out of its read data, and its clock pins' latency
# against the registers' mean arrival. The worst lines give the path through
# an SRAM that binds.

source [file join [file dirname [info script]] .. flow lib setup.tcl]

set stage $::env(CHECK_STAGE)
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_constraints
read_spef $build_dir/$stage.spef

set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
if {[llength $arrivals] == 0} { error "sram paths: no register clock pin" }
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set report [open $build_dir/reports/sram_paths_$corner.txt w]
proc line {text} {
    puts $text
    puts $::report $text
}
line [format "sram paths %s %s: registers' mean clock arrival %.1f ps" $stage $corner $mean]

set worst_setup Inf
set worst_hold Inf
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set name [$inst getName]
    set setup_in Inf
    set hold_in Inf
    set setup_out Inf
    set clocks {}
    foreach pin [get_pins "$name/*"] {
        set direction [get_property $pin direction]
        set pin_name [get_property $pin lib_pin_name]
        if {$direction eq "input"} {
            if {$pin_name in {clk rclk wclk}} {
                lappend clocks [format "%s %.1f ps" $pin_name [get_property $pin arrival_max_rise]]
                continue
            }
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack < $setup_in} { set setup_in $slack }
            set slack [get_property $pin slack_min]
            if {$slack ne "INF" && $slack < $hold_in} { set hold_in $slack }
        } elseif {$direction eq "output"} {
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack < $setup_out} { set setup_out $slack }
        }
    }
    if {$setup_in == Inf || $hold_in == Inf || $setup_out == Inf || [llength $clocks] == 0} {
        error "sram paths: $name has no timed path on one of its sides"
    }
    line [format "sram %-36s setup in %7.1f ps, out %7.1f ps; hold in %6.1f ps; clock %s" \
        $name $setup_in $setup_out $hold_in [join $clocks ", "]]
    set worst_setup [expr {min($worst_setup, $setup_in, $setup_out)}]
    set worst_hold [expr {min($worst_hold, $hold_in)}]
}
if {$count == 0} { error "sram paths: no SRAM in $stage" }
line [format "sram paths %s %s: %d SRAMs, worst setup %.1f ps, worst hold in %.1f ps" \
    $stage $corner $count $worst_setup $worst_hold]
close $report
