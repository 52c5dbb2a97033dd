# =============================================================================
# setup.tcl : metal-fix routing unit top settings (release 3.2)
# =============================================================================

# Release 3.1's settings, whose routed database the top keeps
source $flow_dir/rtu_top_spare/setup.tcl

# The fixed partition's views
set views_dir [file normalize [file join $build_dir .. rtu_port_metal routed_views]]
if {[info exists ::env(PORT_VIEWS)]} {
    set views_dir [file normalize $::env(PORT_VIEWS)]
}
set block_lefs [list $views_dir/rtu_port.lef]

# -----------------------------------------------------------------------------
# Fix in metal (Altais-RTU plan, section 17)
# -----------------------------------------------------------------------------
# The top's own logic does not change
set metal_stage 8_depth

# The top's routes are release 3.1's, and so is the track use over its
# islands, which the floorplan check reads
set spare_track_report [file normalize [file join $build_dir .. rtu_top_spare reports 5_1_spare_tracks.txt]]
