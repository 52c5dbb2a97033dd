#!/usr/bin/env tclsh
# =============================================================================
# make_platform.tcl : run-time ASAP7 platform without SLVT cells
# =============================================================================

set source [file join $env(FLOW_HOME) platforms asap7]
set target [lindex $argv 0]
if {$target eq ""} {
    puts stderr "usage: make_platform.tcl TARGET_DIR"
    exit 2
}

# Kept macros
set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}

# -----------------------------------------------------------------------------
# File selection
# -----------------------------------------------------------------------------
proc is_macro_file {name} {
    regexp {^(fakeram|fakeregfile)} $name
}

proc keep_file {path} {
    global macros
    set name [file tail $path]
    set stem [lindex [split $name .] 0]

    # SLVT and the SRAM-array threshold are left out, clock cells included
    if {[regexp {SLVT|_SL_|_SL\.|SRAM} $name]} { return 0 }

    # The kit's SIMPLE RVT FF library of 211120 is a link to this one
    if {[string match *_250407.lib* $name]} { return 0 }

    if {[is_macro_file $name]} { return [expr {$stem in $macros}] }
    return 1
}

# Drop every MACRO block of an SLVT cell from a LEF that mixes thresholds
proc filter_lef {from to} {
    set in [open $from r]
    set out [open $to w]
    set skip 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> cell]} {
            set skip [string match *_SL $cell]
        }
        if {!$skip} { puts $out $line }
        if {$skip && [regexp {^\s*END\s+(\S+)} $line -> cell] && [string match *_SL $cell]} {
            set skip 0
        }
    }
    close $in
    close $out
}

proc copy_tree {from to} {
    file mkdir $to
    foreach path [lsort [glob -nocomplain -directory $from *]] {
        set name [file tail $path]
        if {[file isdirectory $path]} {
            copy_tree $path [file join $to $name]
        } elseif {[keep_file $path]} {
            # Links in the kit are copied as the files they name
            while {[file type $path] eq "link"} {
                set path [file join [file dirname $path] [file readlink $path]]
            }
            if {[string match *.lef $name]} {
                filter_lef $path [file join $to $name]
            } else {
                file copy -force $path [file join $to $name]
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Copy
# -----------------------------------------------------------------------------
file delete -force $target
copy_tree $source $target

# The stock config.mk would pick SLVT when asked; refuse it instead
set config [file join $target config.mk]
set in [open $config r]
set text [read $in]
close $in
set guard "ifneq (\$(filter SLVT,\$(ASAP7_USE_VT)),)\n  \$(error SLVT is not part of this platform)\nendif\n"
set out [open $config w]
puts -nonewline $out "$guard\n$text"
close $out

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
set found {}
foreach path [exec find $target -type f] {
    set name [file tail $path]
    if {[regexp {SLVT|_SL_|_SL\.} $name]} { lappend found $path }
    if {[regexp {\.(lef|lib)$} $name]} {
        set in [open $path r]
        set text [read $in]
        close $in
        if {[regexp {(MACRO|cell)\s*\(?\s*\w+_ASAP7_75t_SL\M} $text]} { lappend found $path }
    }
}
if {[llength $found]} {
    puts stderr "SLVT left in the platform:\n[join $found \n]"
    exit 1
}

set count [llength [exec find $target -type f]]
puts "platform: $target, $count files, no SLVT"
