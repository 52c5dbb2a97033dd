# =============================================================================
# route.tcl : routing unit top routing settings
# =============================================================================

set_global_routing_layer_adjustment $signal_layers 0.25
