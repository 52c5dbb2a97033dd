# =============================================================================
# metal_fix.tcl : functional fix in metal on a routed level's spares
# =============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/timing.tcl
source $flow_dir/lib/spare_tracks.tcl

set start_dir [file normalize $::env(START_DIR)]
set plan_only [expr {[info exists ::env(METAL_PLAN)] && $::env(METAL_PLAN)}]
set reports   $build_dir/reports
file mkdir $reports

read_db $start_dir/final.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Gate-level change
# -----------------------------------------------------------------------------
# Lines of signal NAME INSTANCE/PIN, gate OUTPUT KIND INPUT..., and rewire
# REGISTER BIT PATH NEW
set signals [dict create]
set gates   {}
set rewires {}
set change [open $root_dir/$metal_change]
while {[gets $change line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        signal  { dict set signals [lindex $words 1] [lindex $words 2] }
        gate    { lappend gates [lrange $words 1 end] }
        rewire  { lappend rewires [lrange $words 1 end] }
        default { error "metal fix: unknown line '$line'" }
    }
}
close $change
puts "metal fix: [dict size $signals] signals, [llength $gates] gates, [llength $rewires] rewired registers"

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "metal fix: no instance $name" }
    return $inst
}

proc signal_net {name} {
    if {[info exists ::fix_nets($name)]} { return $::fix_nets($name) }
    if {![dict exists $::signals $name]} { error "metal fix: signal $name is not defined" }
    set reference [dict get $::signals $name]
    set pin  [file tail $reference]
    set inst [find_inst [string range $reference 0 end-[expr {[string length $pin] + 1}]]]
    set net  [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "metal fix: $reference is not connected" }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "metal fix: net [$net getName] has no driver"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# -----------------------------------------------------------------------------
# Base state
# -----------------------------------------------------------------------------
# Every cell of the base keeps its master, place and orientation
set base [dict create]
foreach inst [$block getInsts] {
    dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Register inputs and their reset gates, found before any edit
set fixed_cells {}
foreach name [dict keys $signals] {
    set reference [dict get $signals $name]
    lappend fixed_cells [find_inst [file dirname $reference]]
}
set rewired_pins {}
foreach rewire $rewires {
    lassign $rewire register bit path new
    set register_inst [find_inst $register]
    set gate  [[net_driver [[$register_inst findITerm D] getNet]] getInst]
    set count [signal_net $bit]
    set found {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$path eq "direct" && $net eq $count} {
            set found $iterm
        } elseif {$path eq "inverter" && $net ne "NULL"} {
            set driver [[net_driver $net] getInst]
            if {[string match INV* [[$driver getMaster] getName]] && [[$driver findITerm A] getNet] eq $count} {
                set found $iterm
            }
        }
    }
    if {$found eq ""} { error "metal fix: $register: no input of [$gate getName] carries $bit ($path)" }
    lappend rewired_pins [list $found $new]
    lappend fixed_cells $gate
    puts "metal fix: $register takes $new at [$gate getName]/[[$found getMTerm] getName]"
}

# -----------------------------------------------------------------------------
# Island
# -----------------------------------------------------------------------------
# The unused spares of each island are those still on its tie net. The fix
# takes the island nearest the middle of the cells that it joins among those
# that hold every kind that it needs, and RVT ahead of LVT within a kind.
set needed [dict create]
foreach gate $gates {
    dict incr needed [lindex $gate 1]
}

set islands [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_i\d+)_([a-z]+)\d*_([rl])$} [$inst getName] -> island kind vt]} continue
    set tie [$block findNet ${island}_tie_net]
    set unused 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} { set unused 0 }
    }
    if {$unused} {
        dict lappend islands $island [list $kind $vt $inst]
    }
}

set middle_x 0.0
set middle_y 0.0
foreach cell $fixed_cells {
    lassign [centre $cell] x y
    set middle_x [expr {$middle_x + $x / [llength $fixed_cells]}]
    set middle_y [expr {$middle_y + $y / [llength $fixed_cells]}]
}
set middle [list $middle_x $middle_y]

set chosen {}
set chosen_distance 1e9
dict for {island spares} $islands {
    set complete 1
    dict for {kind count} $needed {
        if {[llength [lsearch -all -index 0 $spares $kind]] < $count} { set complete 0 }
    }
    if {!$complete} continue
    set island_distance [distance $middle [centre [lindex $spares 0 2]]]
    if {$island_distance < $chosen_distance} {
        set chosen $island
        set chosen_distance $island_distance
    }
}
if {$chosen eq ""} { error "metal fix: no island holds every kind of the fix" }
puts [format "metal fix: island %s, %.1f um from the middle of the fix (%.1f, %.1f)" \
    $chosen $chosen_distance $middle_x $middle_y]

set pool [lsort -index 1 -decreasing [dict get $islands $chosen]]
set mapping [open $reports/${metal_stage}_spares.txt w]
puts $mapping [format "%-14s %-6s %-20s %-22s %-4s %16s %8s" gate kind spare cell vt place "to middle"]
foreach gate $gates {
    set kind [lindex $gate 1]
    set index [lsearch -index 0 $pool $kind]
    lassign [lindex $pool $index] - vt inst
    set pool [lreplace $pool $index $index]
    set spare_of([lindex $gate 0]) $inst
    lassign [centre $inst] x y
    puts $mapping [format "%-14s %-6s %-20s %-22s %-4s %16s %8.1f" [lindex $gate 0] $kind [$inst getName] \
        [[$inst getMaster] getName] [string toupper $vt]VT [format "(%.2f, %.2f)" $x $y] [distance $middle [list $x $y]]]
}
close $mapping

# -----------------------------------------------------------------------------
# Paths of the fix before the edit
# -----------------------------------------------------------------------------
# Worst path into each rewired register from the count registers and from
# anywhere, and worst path through each count register's output, by corner
proc worst_path {corner delay args} {
    set paths [find_timing_paths -corner $corner -path_delay $delay {*}$args]
    if {![llength $paths]} { return [list none -] }
    set path [lindex $paths 0]
    return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]]]
}

proc report_fix_paths {name} {
    set sources {}
    foreach signal [dict keys $::signals] { lappend sources [file dirname [dict get $::signals $signal]] }
    set source_pins [get_pins [lmap source $sources {string cat $source /CLK}]]
    set channel [open $::reports/${name}_fix_paths.txt w]
    puts $channel [format "%-3s %-5s %-36s %9s %9s  %s" corner check endpoint "from count" "any" "worst start"]
    foreach corner $::corners {
        foreach {check delay} {setup max hold min} {
            foreach rewire $::rewires {
                set register [lindex $rewire 0]
                lassign [worst_path $corner $delay -from $source_pins -to [get_pins $register/D]] from_count -
                lassign [worst_path $corner $delay -to [get_pins $register/D]] any start
                puts $channel [format "%-3s %-5s %-36s %9s %9s  %s" $corner $check $register/D $from_count $any $start]
            }
            foreach source $sources {
                lassign [worst_path $corner $delay -through [get_pins $source/QN]] any start
                puts $channel [format "%-3s %-5s %-36s %9s %9s  %s" $corner $check "$source/QN" - $any "through the output"]
            }
        }
    }
    close $channel
    set detail $::reports/${name}_fix_paths_detail.txt
    file delete $detail
    foreach rewire $::rewires {
        foreach {corner delay} {SS max FF min} {
            report_checks -corner $corner -path_delay $delay -from $source_pins -to [lindex $rewire 0]/D \
                -digits 1 -fields {capacitance slew} >> $detail
        }
    }
}

foreach corner $corners {
    read_spef -corner $corner $start_dir/$metal_start_spef
}
report_fix_paths ${metal_stage}_base

# Tracks over the gcells that the changed nets span, on each layer that a
# fix may use: capacity, use and the fullest gcell, after the global route
proc report_fix_tracks {name nets} {
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    set grid [$::block getGCellGrid]
    set columns [$grid getGridX]
    set rows    [$grid getGridY]
    set channel [open $::reports/${name}_fix_tracks.txt w]
    puts $channel [format "box (%.2f, %.2f) to (%.2f, %.2f) um" [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] \
        [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
    puts $channel [format "%-5s %7s %9s %6s %9s" layer gcells capacity use fullest]
    foreach layer_name {M2 M3 M4 M5} {
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        set capacity 0; set usage 0; set fullest 0.0; set cells 0
        for {set i 0} {$i < [llength $columns]} {incr i} {
            set left  [lindex $columns $i]
            set right [expr {$i + 1 < [llength $columns] ? [lindex $columns [expr {$i + 1}]] : 1e12}]
            if {$right <= $x0 || $left >= $x1} continue
            for {set j 0} {$j < [llength $rows]} {incr j} {
                set bottom [lindex $rows $j]
                set top    [expr {$j + 1 < [llength $rows] ? [lindex $rows [expr {$j + 1}]] : 1e12}]
                if {$top <= $y0 || $bottom >= $y1} continue
                set cap [$grid getCapacity $layer $i $j]
                set use [$grid getUsage $layer $i $j]
                incr cells
                set capacity [expr {$capacity + $cap}]
                set usage    [expr {$usage + $use}]
                if {$cap > 0} { set fullest [expr {max($fullest, double($use) / $cap)}] }
            }
        }
        puts $channel [format "%-5s %7d %9.0f %5.0f%% %8.0f%%" $layer_name $cells $capacity \
            [expr {$capacity ? 100.0 * $usage / $capacity : 0}] [expr {100 * $fullest}]]
    }
    close $channel
}

# -----------------------------------------------------------------------------
# Edit
# -----------------------------------------------------------------------------
# Each used input leaves its island's tie net, and the rewired inputs leave
# the count bits; those nets are routed anew, the others only gain branches
global_route -start_incremental

set changed [dict create]
set losing  [dict create]
set tie [$block findNet ${chosen}_tie_net]
dict set changed [$tie getName] $tie
dict set losing  [$tie getName] 1

foreach gate $gates {
    set output [lindex $gate 0]
    set fix_nets($output) [odb::dbNet_create $block ${metal_prefix}$output]
    dict set changed [$fix_nets($output) getName] $fix_nets($output)
}

$tie setDoNotTouch 0
foreach gate $gates {
    set inputs [lassign $gate output kind]
    set inst $spare_of($output)
    $inst setDoNotTouch 0
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { lappend pins [$mterm getName] }
    }
    if {[llength $pins] != [llength $inputs]} { error "metal fix: $output: [$inst getName] has pins $pins" }
    foreach pin $pins input $inputs {
        set iterm [$inst findITerm $pin]
        set net [signal_net $input]
        $iterm disconnect
        $iterm connect $net
        dict set changed [$net getName] $net
    }
    [$inst findITerm Y] connect $fix_nets($output)
    $inst setDoNotTouch 1
}
$tie setDoNotTouch 1

foreach pair $rewired_pins {
    lassign $pair iterm new
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [signal_net $new]
    dict set changed [$old getName] $old
    dict set losing  [$old getName] 1
}
puts "metal fix: [dict size $changed] nets changed, [dict size $losing] of them lose pins"

# A planning run estimates the new wires from the placement and stops
if {$plan_only} {
    global_route -end_incremental
    report_fix_tracks ${metal_stage}_plan [dict values $changed]
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $start_dir/$metal_start_spef
    }
    report_fix_paths ${metal_stage}_plan
    write_verilog -remove_cells [concat TAPCELL* $fill_cells] $build_dir/${metal_stage}_plan.v
    exit
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# Only the changed nets are routed, on the fix's layers. Nets that lose pins
# lose their wires; the others keep theirs and gain the branches to the new
# pins. The router then leaves every other net as it was.
set_net_routing -layers $metal_layers [dict keys $changed]
foreach name [dict keys $losing] {
    set wire [[dict get $changed $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
report_fix_tracks $metal_stage [dict values $changed]
report_spare_tracks $spare_track_report

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $reports/${metal_stage}_drc.rpt \
    -verbose 1

# No cell of the base is added, removed, moved, turned or resized
set cells_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $base $name] || [dict get $base $name] ne $state} { incr cells_changed }
}
if {$cells_changed || [llength [$block getInsts]] != [dict size $base]} {
    error "metal fix: $cells_changed cells differ from the base"
}
set changed_file [open $reports/${metal_stage}_nets.txt w]
puts $changed_file [join [lsort [dict keys $changed]] \n]
close $changed_file

save_stage $metal_stage
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat TAPCELL* $fill_cells] $build_dir/final.v

# -----------------------------------------------------------------------------
# Extraction and timing
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$metal_stage.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/$metal_stage.spef
}
check_antennas -report_file $reports/${metal_stage}_antennas.txt
report_fix_paths $metal_stage
report_stage $metal_stage
