#!/usr/bin/env tclsh
# =============================================================================
# library_list.tcl : slow-corner Liberty files, one a line
# =============================================================================

source [file join [file dirname [info script]] platform.tcl]
puts [join [concat [cell_libraries SS] [macro_libraries]] \n]
