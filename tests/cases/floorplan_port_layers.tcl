# =============================================================================
# floorplan_port_layers.tcl : partition settings routing above M6
# =============================================================================

# Signals on M7, one layer above the partition's limit
set signal_layers M2-M7
