# =============================================================================
# route.tcl : compact routing unit top routing settings
# =============================================================================

# Cells in the channel are sparse, so the global routes may fill the layers
# closer than in the partition. At 0.25 the channel's middle was 1,342
# tracks over; at 0.10 it is 5.
set_global_routing_layer_adjustment $signal_layers 0.10

# Settings of the router in use
if {[info exists ::env(LAYOUT_HOOKS)]} {
    set hook [file join $::env(LAYOUT_HOOKS) rtu_top_route.tcl]
    if {[file exists $hook]} { source $hook }
}
