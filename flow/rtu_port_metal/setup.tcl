# =============================================================================
# setup.tcl : metal-fix port partition settings (release 3.2)
# =============================================================================

# Release 3.1's settings, whose routed database the fix starts from
source $flow_dir/rtu_port_spare/setup.tcl

# -----------------------------------------------------------------------------
# Fix in metal (Altais-RTU plan, section 17)
# -----------------------------------------------------------------------------
set metal_change     eco/queue_depth_gates.txt
set metal_stage      8_depth
set metal_prefix     fix_
set metal_start_spef 7_eco.spef

# M1 holds the pins. With the changed nets held to M2 and M3 the router moved
# a clock wire beside the island; M4 leaves every other net as it was.
set metal_layers     M2-M4

# Track use over the islands after the fix's own global route, which the
# floorplan check reads
set spare_track_report $build_dir/reports/8_depth_spare_tracks.txt
