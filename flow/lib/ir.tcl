# =============================================================================
# ir.tcl : static IR drop of the top at its bump feed points
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place
read_constraints

set reports $build_dir/reports
file mkdir $reports

# Each partition at its estimated power, drawn over its M6 supply pins. The
# top's own cells take the power of the slow corner's tables.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rtu_port"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$partition_power_mw / 1000.0}]
    }
}

# Feed points of the sign-off configuration, one source file a net
set channel [open $root_dir/signoff/$level.toml]
set config [read $channel]
close $channel
set channel [open $root_dir/signoff/$level.limits.toml]
regexp -line {^ir_drop_pct\s*=\s*([\d.]+)} [read $channel] -> drop_limit
close $channel

set failures 0
foreach net_name {VDD VSS} volts [list $supply_volts 0.0] {
    regexp "sources\\.$net_name = \\\[(\[^=\]*)\\n\\\]" $config -> points
    set source_file $reports/ir_$net_name.vsrc
    set channel [open $source_file w]
    foreach {all x y} [regexp -all -inline {\["M9", ([\d.]+), ([\d.]+)\]} $points] {
        puts $channel "$x, $y, 1.6, $volts"
    }
    close $channel

    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $reports/ir_$net_name.csv

    # Worst drop over every instance's supply pin
    set worst 0.0
    set channel [open $reports/ir_$net_name.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set drop [expr {abs([lindex [split $line ,] end] - $volts)}]
        set worst [expr {max($worst, $drop)}]
    }
    close $channel
    set percent [expr {100.0 * $worst / $supply_volts}]
    puts [format "ir: %s worst drop %.2f mV, %.2f%% (limit %s%%)" $net_name [expr {1000 * $worst}] $percent $drop_limit]
    if {$percent > $drop_limit} { incr failures }
}
if {$failures} { exit 1 }
