# =============================================================================
# setup.tcl : session setup shared by every layout stage
# =============================================================================

set flow_dir  [file normalize [file join [file dirname [info script]] ..]]
set root_dir  [file dirname $flow_dir]
set block     $::env(BLOCK)
# The level names the settings folder (flow/LEVEL) and the sign-off
# configuration; the compact levels lay out the same design as their block
set level     [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $block}]
set build_dir [file normalize $::env(BUILD_DIR)]
set threads   $::env(THREADS)
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# A level may time its block against constraints of its own (func_sdc)
set func_sdc  $root_dir/constraints/${block}_func.sdc

source $flow_dir/lib/platform.tcl
source $flow_dir/$level/setup.tcl

set_thread_count $threads

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
read_lef [technology_lef]
foreach lef [concat [cell_lefs] [macro_lefs] $block_lefs] {
    read_lef $lef
}

# Stages that set corners first (SS FF) time them all in one session. Views
# are written with one corner loaded.
if {![info exists corners]} {
    set corners [list $corner]
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach view $corners {
        foreach lib [concat [cell_libraries $view] [macro_libraries] [block_libraries $view]] {
            read_liberty -corner $view $lib
        }
    }
} else {
    foreach lib [concat [cell_libraries $corner] [macro_libraries] [block_libraries $corner]] {
        read_liberty $lib
    }
}

# -----------------------------------------------------------------------------
# Stage helpers
# -----------------------------------------------------------------------------
proc load_stage {name} {
    read_db $::build_dir/$name.odb
}

proc save_stage {name} {
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# Functional constraints, wires and barred cells
proc read_constraints {} {
    read_sdc $::func_sdc
    source $::platform_dir/setRC.tcl
    # The platform leaves M8 and M9 without resistance, which stops the grid
    # analysis: the extraction rules' values at minimum width
    set_layer_rc -layer M8 -resistance 8.45e-3
    set_layer_rc -layer M9 -resistance 8.89e-3
    set_dont_use $::dont_use_cells
    level_constraints
}

# A level may tighten the flow's constraints over sign-off's (the compact
# partition's hold margin at its inputs). View-writing sessions, which set
# ::rtu_no_port_drivers, keep the constraints as they are.
proc level_constraints {} {
    if {[info exists ::rtu_no_port_drivers]} return
    if {[info procs ::flow_margins] ne ""} { ::flow_margins }
}
