# =============================================================================
# clock.tcl : compact routing unit top clock trunk and trees
# =============================================================================

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

# Clock wires are estimated on M5, which the trees use, in place of the
# platform's mean of 51 ohm/um
set_wire_rc -clock -layer M5

# Trunk buffer and spacing, unless the level's settings give their own
if {![info exists trunk_cell]} { set trunk_cell BUFx12f_ASAP7_75t_L }
if {![info exists trunk_step]} { set trunk_step 100.0 }
set delay_cell  BUFx4f_ASAP7_75t_L
if {![info exists tree_cells]} {
    set tree_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
}

create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
proc microns {value} {
    expr {double($value) / $::dbu}
}

proc pin_centre {object} {
    set box [$object getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# One trunk buffer at x y (um) on net input; returns the net that it drives
proc trunk_buffer {name input x y} {
    set master [[ord::get_db] findMaster $::trunk_cell]
    set buffer [odb::dbInst_create $::db_block $master $name]
    set output [odb::dbNet_create $::db_block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $buffer setPlacementStatus PLACED
    return $output
}

# Buffers spread evenly along a straight run, the last one at its far end
proc trunk_run {name input x0 y0 x1 y1} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count  [expr {max(1, int(ceil($length / $::trunk_step)))}]
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $step / $count}]
        set net [trunk_buffer ${name}_$step $net $x $y]
    }
    return $net
}

# Nets of a tree below one net, through its buffers, and through its clock
# gates when gates is set
proc tree_nets {net {gates 0}} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {$gates && [$inst findITerm GCLK] ne "NULL"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $found
}

proc register_arrival {nets} {
    set arrivals {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
                lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
            }
        }
    }
    mean $arrivals
}

proc pin_arrival {inst pin} {
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# -----------------------------------------------------------------------------
# Sinks of core_clk
# -----------------------------------------------------------------------------
# Partition clock pins by column from west to east, and every other sink
# (the top's own registers and clock gates)
set root_net [[$db_block findBTerm core_clk] getNet]
set columns [dict create]
set own_sinks {}
foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend columns [format %.3f [lindex [pin_centre $iterm] 0]] $iterm
    } else {
        lappend own_sinks $iterm
    }
}
set column_xs      [lsort -real [dict keys $columns]]
set partition_pins [concat {*}[dict values $columns]]

foreach iterm [concat $partition_pins $own_sinks] {
    $iterm disconnect
}

# The trunk runs along the middle of the central channel, halfway between
# the two rows' pins, and branches at the middle of the pins
set pin_ys    [lmap iterm $partition_pins { lindex [pin_centre $iterm] 1 }]
set channel_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set centre_x  [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2}]

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# From the port in the south-west corner up the west edge to the channel,
# then east along it to the centre. The run back past the western
# partitions is what keeps every partition pin at the same depth.
lassign [pin_centre [$db_block findBTerm core_clk]] port_x port_y
set edge_x [expr {$port_x + 4.0}]

set net [trunk_buffer clock_root $root_net $edge_x $port_y]
set net [trunk_run clock_edge $net $edge_x $port_y $edge_x $channel_y]
set centre_net [trunk_run clock_spine $net $edge_x $channel_y $centre_x $channel_y]

# Each half of the channel branches once more between its two columns, and
# each column buffer drives the pins of the partitions north and south of it
set half [expr {[llength $column_xs] / 2}]
foreach side {west east} side_xs [list [lrange $column_xs 0 $half-1] [lrange $column_xs $half end]] {
    set branch_x   [expr {([lindex $side_xs 0] + [lindex $side_xs end]) / 2}]
    set branch_net [trunk_run clock_$side $centre_net $centre_x $channel_y $branch_x $channel_y]
    foreach x $side_xs {
        set index [lsearch -exact $column_xs $x]
        set column_net [trunk_run clock_column_$index $branch_net $branch_x $channel_y $x $channel_y]
        dict set branch_nets $x $branch_net
        foreach iterm [dict get $columns $x] {
            $iterm connect $column_net
        }
    }
}

set trunk_cells [get_cells {clock_root clock_edge_* clock_spine_* clock_west_* clock_east_* clock_column_*}]
assign_ndr -ndr clock_trunk -net [$root_net getName]
foreach cell $trunk_cells {
    assign_ndr -ndr clock_trunk -net [get_name [get_nets -of_objects [get_pins [get_name $cell]/Y]]]
}

# -----------------------------------------------------------------------------
# Branch of the top's own registers
# -----------------------------------------------------------------------------
# The branch leaves the trunk at the centre, and its tree is built below a
# tap buffer there. Clock gates are sinks of that tree and their gated nets
# get trees of their own. A level may set own_tree_taps to columns: each
# column then gets a tap, fed from its branch net a stage ahead of the
# partitions' pins, and each register goes to the nearest one across, so
# that every tree spans one column in place of the die.
if {[info exists own_tree_taps] && $own_tree_taps eq "columns"} {
    set tap_cells {}
    set tap_nets {}
    set tap_xs {}
    foreach x $column_xs {
        set index [lsearch -exact $column_xs $x]
        lappend tap_nets [trunk_buffer clock_tap_$index [dict get $branch_nets $x] $x $channel_y]
        lappend tap_cells clock_tap_$index
        lappend tap_xs $x
    }
} else {
    set tap_nets [list [trunk_buffer clock_tap $centre_net $centre_x $channel_y]]
    set tap_cells [list clock_tap]
    set tap_xs [list $centre_x]
}
proc nearest_tap {iterm} {
    set x [lindex [pin_centre $iterm] 0]
    set best 0
    for {set index 1} {$index < [llength $::tap_xs]} {incr index} {
        if {abs([lindex $::tap_xs $index] - $x) < abs([lindex $::tap_xs $best] - $x)} { set best $index }
    }
    lindex $::tap_nets $best
}
proc own_tree_nets {{gates 0}} {
    concat {*}[lmap net $::tap_nets { tree_nets $net $gates }]
}
set tree_roots [lmap net $tap_nets { $net getName }]
set gates {}

# A level may set spare_flop_taps: the spare flops then stay out of the
# registers' trees, which they would stretch to every corner of the die,
# and get trees of their own below taps beside the registers' taps
set held_spare_flops {}
if {[info exists spare_flop_taps] && $spare_flop_taps} {
    set kept {}
    foreach iterm $own_sinks {
        if {[string match spare_*_flop* [[$iterm getInst] getName]]} {
            lappend held_spare_flops $iterm
        } else {
            lappend kept $iterm
        }
    }
    set own_sinks $kept
}
foreach iterm $own_sinks {
    $iterm connect [nearest_tap $iterm]
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated ne "NULL"} {
        lappend gates $iterm
        lappend tree_roots [[$gated getNet] getName]
    }
}
set spare_tap_cells {}
if {[llength $held_spare_flops]} {
    set spare_tap_nets {}
    foreach net $tap_nets x $tap_xs cell $tap_cells {
        set driver [$db_block findInst $cell]
        set feed [[$driver findITerm A] getNet]
        lappend spare_tap_nets [trunk_buffer clock_spare_$cell $feed $x $channel_y]
        lappend spare_tap_cells clock_spare_$cell
    }
    foreach iterm $held_spare_flops {
        set x [lindex [pin_centre $iterm] 0]
        set best 0
        for {set index 1} {$index < [llength $tap_xs]} {incr index} {
            if {abs([lindex $tap_xs $index] - $x) < abs([lindex $tap_xs $best] - $x)} { set best $index }
        }
        $iterm connect [lindex $spare_tap_nets $best]
    }
    lappend tree_roots {*}[lmap net $spare_tap_nets { $net getName }]
    puts "clock: [llength $held_spare_flops] spare flops below [llength $spare_tap_nets] taps of their own"
}
detailed_placement

clock_tree_synthesis \
    -clk_nets   $tree_roots \
    -root_buf   BUFx12f_ASAP7_75t_L \
    -buf_list   $tree_cells \
    -max_skew   30
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# Given the gated nets, the tree builder leaves the gated trees unbalanced,
# and their registers came out about 95 ps after the others. Each gate is
# moved up the tree to the net whose arrival, with the wire to the gate,
# best makes up for the delay through the gate and its own tree.
# The configuration decoder's gates stand at the west end of the channel,
# where the nearest nets arrive 30 to 60 ps later than the gates want. At
# 0.5 ps a um of distance the near late net won, and its registers came 80 ps
# after the rest (run C7), so distance weighs 0.1 ps a um here.
set ps_per_um       0.3
set distance_weight 0.1

set feeds {}
foreach net [own_tree_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            lappend feeds [list $net [pin_arrival $driver Y] {*}[$driver getLocation]]
        }
    }
}
set ungated [register_arrival [own_tree_nets]]

foreach clock_pin $gates {
    set gate   [$clock_pin getInst]
    set gated  [register_arrival [tree_nets [[$gate findITerm GCLK] getNet]]]
    set wanted [expr {$ungated - ($gated - [pin_arrival $gate CLK])}]
    lassign [$gate getLocation] gate_x gate_y
    set best Inf
    foreach feed $feeds {
        lassign $feed net arrival feed_x feed_y
        set distance [microns [expr {abs($feed_x - $gate_x) + abs($feed_y - $gate_y)}]]
        set cost [expr {abs($arrival + $ps_per_um * $distance - $wanted) + $distance_weight * $distance}]
        if {$cost < $best} {
            set best $cost
            set chosen $feed
        }
    }
    lassign $chosen net arrival
    $clock_pin disconnect
    $clock_pin connect $net
    puts [format "clock: %s on %s (%.1f ps, wanted %.1f ps)" [$gate getName] [$net getName] $arrival $wanted]
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Branch delay
# -----------------------------------------------------------------------------
# The partition's routed view gives the delay from its clock pin to its
# registers (max_clock_tree_path) as a table over the pin's slew
proc view_latency {slew} {
    set channel [open $::views_dir/rtu_port_SS.lib]
    set library [read $channel]
    close $channel
    set text [string range $library [string first {pin("core_clk")} $library] end]
    set text [string range $text [string first max_clock_tree_path $text] end]
    regexp {cell_rise\((\w+)\)} $text -> template
    regexp {values\("([^"]+)"\)} $text -> values
    set text [string range $library [string first "lu_table_template($template)" $library] end]
    regexp {index_1\("([^"]+)"\)} $text -> slews

    set slews  [split $slews ,]
    set values [split $values ,]
    for {set index 1} {$index < [llength $slews] - 1} {incr index} {
        if {$slew <= [lindex $slews $index]} break
    }
    lassign [lrange $slews  $index-1 $index] s0 s1
    lassign [lrange $values $index-1 $index] v0 v1
    expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

# Registers inside a partition are timed late by 5%, like the top's own
set pins [lmap iterm $partition_pins { get_pins [[$iterm getInst] getName]/core_clk }]
set pin_arrival [mean [lmap pin $pins { get_property $pin arrival_max_rise }]]
set pin_slew    [mean [lmap pin $pins { get_property $pin slew_max_rise }]]
set target      [expr {$pin_arrival + 1.05 * [view_latency $pin_slew]}]

# The view gives the partition's latest register. Its delay buffers on the
# egress gates put that 26 ps after the registers' mean (run C6), where
# release 1.0 had it close, and balanced to the latest the top's registers
# came 20 ps after the partitions' in flat timing (run C8). The partition's
# own report gives the spread, which is taken off.
set channel [open [file join $views_dir .. reports 7_eco_summary.txt]]
set summary [read $channel]
close $channel
if {![regexp {latency ([\d.]+) to ([\d.]+) ps, mean ([\d.]+) ps} $summary -> earliest latest middle]} {
    error "clock: no register latency in the partition's summary"
}
set target [expr {$target - ($latest - $middle)}]
puts [format "clock: partition pins at %.1f ps (slew %.1f ps), their registers at %.1f ps" \
    $pin_arrival $pin_slew $target]

# Delay buffers go in ahead of the tap one at a time, while the top's
# registers stay more than half a buffer early
set arrival [register_arrival [own_tree_nets 1]]
set step 0.0
set delays 0
while {$arrival + $step / 2 < $target} {
    foreach tap $tap_cells x $tap_xs {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $tap/A] \
            -location [list $x $channel_y] -buffer_name clock_delay -net_name clock_delay_net
    }
    incr delays
    estimate_parasitics -placement
    set later [register_arrival [own_tree_nets 1]]
    set step [expr {$later - $arrival}]
    set arrival $later
}
puts [format "clock: %d delay buffers, top registers at %.1f ps" $delays $arrival]

# The spare flops' trees, whose sinks lie farther apart, take the first
# spare_tap_delays of the registers' delay buffers
if {[llength $spare_tap_cells]} {
    foreach spare $spare_tap_cells tap $tap_cells {
        set chain [list [[[$db_block findInst $tap] findITerm A] getNet]]
        for {set index 0} {$index < $delays} {incr index} {
            foreach iterm [[lindex $chain end] getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            lappend chain [[$driver findITerm A] getNet]
        }
        set taken [expr {min($spare_tap_delays, $delays)}]
        set input [[$db_block findInst $spare] findITerm A]
        $input disconnect
        $input connect [lindex $chain [expr {$delays - $taken}]]
    }
    estimate_parasitics -placement
    puts "clock: spare flop trees take [expr {min($spare_tap_delays, $delays)}] of $delays delay buffers"
}

# -----------------------------------------------------------------------------
# tick_clk
# -----------------------------------------------------------------------------
# Three registers, too few for the tree builder to build on: one buffer at
# the port serves as their tree
lassign [pin_centre [$db_block findBTerm tick_clk]] tick_x tick_y
insert_buffer -buffer_cell $delay_cell -net tick_clk -location [list [expr {$tick_x + 4.0}] $tick_y] \
    -buffer_name tick_clock_root -net_name tick_clock_net

detailed_placement
set_dont_touch [concat $trunk_cells [get_cells [concat $tap_cells $spare_tap_cells clock_delay*]]]
