# =============================================================================
# setup.tcl : spare-cell routing unit top settings (release 3.1)
# =============================================================================

# Release 3.0's outline, partitions, pins, grid, margins and constraints
source $flow_dir/rtu_top_1ghz/setup.tcl

# The spare partition's views
set views_dir [file normalize [file join $build_dir .. rtu_port_spare views]]
if {[info exists ::env(PORT_VIEWS)]} {
    set views_dir [file normalize $::env(PORT_VIEWS)]
}
set block_lefs [list $views_dir/rtu_port.lef]

# -----------------------------------------------------------------------------
# Spare cells (Altais-RTU plan, section 16)
# -----------------------------------------------------------------------------
set clock_start 3_spares
source $flow_dir/lib/spare_plan.tcl

# Islands keep off the partitions' edges, where their pins are reached
set spare_macro_halo 2.0

# The top's one fix so far took two cells, so its islands hold one spare of
# each kind, with inverters, buffers, NAND, NOR and XOR in both thresholds
set spare_mix {
    {inv   INVx1    {R L}}
    {buf   BUFx2    {R L}}
    {nand  NAND2x1  {R L}}
    {nor   NOR2x1   {R L}}
    {and   AND2x2   {R}}
    {or    OR2x2    {R}}
    {aoi   AOI21x1  {R}}
    {oai   OAI21x1  {R}}
    {xor   XOR2x1   {R L}}
    {xnor  XNOR2x1  {R}}
    {mux   AO22x1   {R}}
    {delay HB2xp67  {R R}}
}

# The channel's long wires run on M5 to M7, which a fix at the top also uses
set spare_fix_layers {M2 M3 M4 M5 M6 M7}
