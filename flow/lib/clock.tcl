# =============================================================================
# clock.tcl : clock tree, then timing repair against the built tree
# =============================================================================

set corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/timing.tcl

# A level with spare cells starts from its spare stage (clock_start)
load_stage [expr {[info exists clock_start] ? $clock_start : "3_place"}]
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

source $flow_dir/$level/clock.tcl

# Port budgets follow the tree: the constraints are read again with the tree
# built, so that each budget counts from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $func_sdc
level_constraints
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock gates on short enables
# -----------------------------------------------------------------------------
# A clock gate sits high in the tree, about 120 ps ahead of its registers,
# which leaves an enable from a ready input little time. Repair may not choose
# clock gates, so a gate whose enable is short of time takes its LVT twin
# here, with a setup time 15 ps shorter.
set db_block [ord::get_db_block]
foreach inst [$db_block getInsts] {
    if {![regexp {^(ICG\w+_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} continue
    set slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
    if {$slack < 30} {
        $inst swapMaster [[ord::get_db] findMaster ${stem}L]
        puts [format "clock: %s to LVT, enable slack %.1f ps" [$inst getName] $slack]
    }
}

# -----------------------------------------------------------------------------
# Repair at both corners
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin 10
repair_hold 10

# -----------------------------------------------------------------------------
# Input port buffers
# -----------------------------------------------------------------------------
# Sign-off wants a buffer at every input that meets logic. Most inputs have
# hold cells by now, and each of the others gets a buffer next to its pin,
# strong where its paths are short of time. The buffers are kept out of
# later repair, which would otherwise remove them again.
set port_buffers {}
foreach bterm [$db_block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    set logic 0
    foreach load $loads {
        if {![regexp {^(BUF|HB)} [[[$load getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic} continue

    set slack [get_property [get_ports [$bterm getName]] slack_max]
    set cell [expr {$slack < 100 ? "BUFx6f_ASAP7_75t_L" : "BUFx2_ASAP7_75t_R"}]
    set name [regsub -all {\W} [$bterm getName] _]
    set buffer [odb::dbInst_create $db_block [[ord::get_db] findMaster $cell] input_buffer_$name]
    set output [odb::dbNet_create $db_block input_net_$name]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
}
global_connect
foreach buffer $port_buffers {
    set_dont_touch [get_cells [$buffer getName]]
}
puts "clock: [llength $port_buffers] input ports buffered"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_clock
save_stage 4_clock
