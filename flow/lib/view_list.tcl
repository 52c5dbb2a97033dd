#!/usr/bin/env tclsh
# =============================================================================
# view_list.tcl : LEF or GDS files of the run-time platform
# =============================================================================

source [file join [file dirname [info script]] platform.tcl]
switch -- [lindex $argv 0] {
    lef     { puts [join [concat [technology_lef] [cell_lefs] [macro_lefs]] \n] }
    gds     { puts [join [cell_gds] \n] }
    default { puts stderr "usage: view_list.tcl lef|gds"; exit 2 }
}
