# =============================================================================
# floorplan.tcl : low-power routing unit top floorplan, release 3.2 pins
# =============================================================================

source $flow_dir/rtu_top_spare/floorplan.tcl

# Release 3.2's signal pins, shape for shape
set pin_file $flow_dir/$level/pins.txt
source $flow_dir/lib/pin_places.tcl
