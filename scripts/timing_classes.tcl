# =============================================================================
# timing_classes.tcl : setup endpoints by path class
# =============================================================================

set root_dir [file normalize [file join [file dirname [info script]] ..]]
source $root_dir/flow/lib/platform.tcl
set_thread_count $::env(THREADS)

# LOAD is netlist (a synthesized netlist, ideal clock, no wires), routed (a
# level's database with its extraction) or flat (the top with its eight
# partitions, as in flat timing)
set load   $::env(LOAD)
set sdc    [file normalize $::env(SDC)]
set output [file normalize $::env(OUT)]
set corner SS

# Endpoints under SLACK ps are listed, the failing ones by default
set slack_most [expr {[info exists ::env(SLACK)] ? $::env(SLACK) : 0.0}]

foreach lib [concat [cell_libraries $corner] [macro_libraries]] {
    read_liberty $lib
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
switch $load {
    netlist {
        if {[info exists ::env(PORT_LIB)]} { read_liberty $::env(PORT_LIB) }
        read_verilog $::env(NETLIST)
        link_design $::env(TOP)
        read_sdc $sdc
    }
    routed {
        if {[info exists ::env(PORT_LIB)]} { read_liberty $::env(PORT_LIB) }
        foreach lef [concat [technology_lef] [cell_lefs] [macro_lefs]] { read_lef $lef }
        if {[info exists ::env(PORT_LEF)]} { read_lef $::env(PORT_LEF) }
        read_db $::env(DB)
        read_spef $::env(SPEF)
        set ::clock_tree_built 1
        read_sdc $sdc
        read_spef $::env(SPEF)
    }
    flat {
        read_verilog $::env(PORT_NETLIST)
        read_verilog $::env(NETLIST)
        link_design rtu_top
        set partitions [lmap cell [get_cells u_port_*] { get_name $cell }]
        proc read_parasitics {} {
            read_spef $::env(SPEF)
            foreach partition $::partitions {
                read_spef -path $partition $::env(PORT_SPEF)
            }
        }
        read_parasitics
        set ::clock_tree_built 1
        read_sdc $sdc
        read_parasitics
        foreach macro $macro_names {
            set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
            set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
        }
    }
    default { error "timing classes: LOAD is netlist, routed or flat" }
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
# Port groups by interface, for the partition's pins and the top's ports
proc port_group {name} {
    set base [regsub {\[.*} [regsub {^.*/} $name {}] {}]
    switch -glob -- $base {
        tx_ready - dec_ready                    { return ready }
        hdr_* - cred_* - tx_*                   { return link }
        dec_* - enq_*                           { return crossbar }
        stat_copy - stat_local - unit_id - now  { return status }
        stat_w_* - stat_e_*                     { return status }
        choice_*                                { return limiter }
        cfg_*                                   { return configuration }
        scan_*                                  { return scan }
        rst_n - core_rst_n - tick_rst_n         { return reset }
        default                                 { return other }
    }
}

# First level of the hierarchy of an instance pin, with the partition's own
# unit below u_port_N in flat timing
proc unit_of {name} {
    set inst [regsub {/[^/]*$} [string map {\\ {}} $name] {}]
    set parts [split $inst ./]
    if {[string match u_port_* [lindex $parts 0]] && [llength $parts] > 2} {
        return "[lindex $parts 0].[lindex $parts 1]"
    }
    if {[llength $parts] > 1} { return [lindex $parts 0] }
    return top
}

proc is_port {name} { expr {[string first / $name] < 0} }

proc is_sram {name} {
    expr {[regexp {u_mem/} $name] || [regexp {u_mem\\?/} $name]}
}

proc is_partition_pin {name} {
    expr {$::load eq "routed" && [regexp {^u_port_[0-9]/} $name]}
}

proc partition_of {name} {
    if {[regexp {^(u_port_[0-9])[./]} $name -> partition]} { return $partition }
    return top
}

proc classify {start end} {
    set start [string map {\\ {}} $start]
    set end   [string map {\\ {}} $end]
    if {$::load eq "flat" && [partition_of $start] ne [partition_of $end]} {
        return "boundary [expr {[partition_of $start] eq "top" ? "top" : "partition"}] to [expr {[partition_of $end] eq "top" ? "top" : "partition"}]"
    }
    if {[is_port $start]}           { return "input [port_group $start]" }
    if {[is_port $end]}             { return "output [port_group $end]" }
    if {[is_partition_pin $start]}  { return "partition output [port_group $start]" }
    if {[is_partition_pin $end]}    { return "partition input [port_group $end]" }
    if {[is_sram $start]}           { return "sram read" }
    if {[is_sram $end]}             { return "sram write" }
    if {[regexp {/ENA$} $end]}      { return "clock-gate enable [unit_of $end]" }
    return "register [unit_of $end]"
}

# -----------------------------------------------------------------------------
# Endpoints by class
# -----------------------------------------------------------------------------
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_most -sort_by_slack]
set worst [dict create]
set count [dict create]
set sample [dict create]
foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set class [classify $start $end]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set sample $class "$start -> $end"
    }
}

set channel [open $output w]
set line [format "%-40s %9s %9s  %s" class endpoints "worst ps" "worst path"]
puts $line
puts $channel $line
foreach class [lsort [dict keys $count]] {
    set line [format "%-40s %9d %9.1f  %s" $class [dict get $count $class] \
        [dict get $worst $class] [dict get $sample $class]]
    puts $line
    puts $channel $line
}
set line [format "%-40s %9d %9.1f" total [llength $ends] [worst_slack -max]]
puts $line
puts $channel $line
close $channel
