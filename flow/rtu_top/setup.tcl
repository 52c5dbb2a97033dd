# =============================================================================
# setup.tcl : routing unit top settings
# =============================================================================

# Hardened partition views, one Liberty file a corner
set views_dir  [file normalize [file join $build_dir .. rtu_port views]]
set block_lefs [list $views_dir/rtu_port.lef]
proc block_libraries {corner} {
    list $::views_dir/rtu_port_$corner.lib
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
set die_width      488.0
set die_height     276.0
set core_margin    2.16
set central_channel 40.0

# -----------------------------------------------------------------------------
# Routing and placement
# -----------------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M4-M7
set place_density  0.60

# Eight core_clk chains on scan_in[71:64] and one tick_clk chain on
# scan_in[72]; the partitions' chains pass straight to scan_in[63:0]
set scan_specs {{core_clk 64 8} {tick_clk 72 1}}
