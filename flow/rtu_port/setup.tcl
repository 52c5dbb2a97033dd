# =============================================================================
# setup.tcl : port partition settings
# =============================================================================

# No hardened blocks below the partition
set block_lefs {}
proc block_libraries {corner} { return {} }

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The outline was set from the first synthesized area (5,554 um2) at 52% and
# is frozen with the RTL; an empty core side would size it again.
set core_utilization 0.52
set core_side        103.68
set core_margin      2.16

# -----------------------------------------------------------------------------
# Routing and placement
# -----------------------------------------------------------------------------
set signal_layers    M2-M6
set clock_layers     M4-M6
set place_density    0.62
set scan_chains      8

# One clock, eight chains on scan_in[7:0] and scan_out[7:0]
set scan_specs {{core_clk 0 8}}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Each threshold needs fillers of its own implant
set fill_cells {}
foreach vt {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
