# =============================================================================
# platform.tcl : library and view lists of the run-time platform
# =============================================================================

set platform_dir [file normalize $::env(PLATFORM_DIR)]

# SRAM macros of the partition: the table banks of releases 1.0 to 4.0 and
# of release 5.0, the group table and the link array
set macro_names {fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
# Corner is SS, TT or FF. RVT comes first, so that it wins where both name a cell.
proc cell_libraries {corner} {
    set found {}
    foreach vt {RVT LVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            lappend found {*}[glob -directory $::platform_dir/lib/NLDM \
                asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        }
    }
    return $found
}

# The kit gives the SRAMs a typical view only, used at every corner
proc macro_libraries {} {
    lmap name $::macro_names { file join $::platform_dir lib NLDM $name.lib }
}

# -----------------------------------------------------------------------------
# LEF and GDS
# -----------------------------------------------------------------------------
proc technology_lef {} {
    file join $::platform_dir lef asap7_tech_1x_201209.lef
}

proc cell_lefs {} {
    list [file join $::platform_dir lef asap7sc7p5t_28_R_1x_220121a.lef] \
         [file join $::platform_dir lef asap7sc7p5t_28_L_1x_220121a.lef]
}

proc macro_lefs {} {
    lmap name $::macro_names { file join $::platform_dir lef $name.lef }
}

proc cell_gds {} {
    list [file join $::platform_dir gds asap7sc7p5t_28_R_220121a.gds] \
         [file join $::platform_dir gds asap7sc7p5t_28_L_220121a.gds]
}

# -----------------------------------------------------------------------------
# Cells kept out of synthesis and repair
# -----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the
# swap and the RTL. The *xp* cells are too weak for this clock.
set dont_use_cells {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}
