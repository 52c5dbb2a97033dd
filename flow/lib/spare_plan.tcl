# =============================================================================
# spare_plan.tcl : the spare-cell plan shared by both levels (release 3.1)
# =============================================================================
# Figures from the Altais-RTU plan, section 16. Sourced by a level's settings.

# Every logic cell has a spare gate of each kind within spare_reach um and a
# spare flop within spare_flop_reach um (Manhattan, centre to centre)
set spare_reach      20.0
set spare_flop_reach 40.0

# Islands on a staggered lattice of this pitch: every place of the core lies
# within one pitch (Manhattan) of a lattice point, and the island's cells
# lie within 3 um of it, so a pitch of 16 um leaves 1 um for legalisation
set spare_pitch      16.0
set spare_cover      16.0

# Bins of the free places that the islands cover
set spare_bin        2.0

# Island footprint, its search for a free place, and the core's edge kept
set spare_island_width  3.0
set spare_island_height 1.62
set spare_step          0.54
set spare_search        6.0
set spare_core_edge     0.54

# Track use above an island: the highest share of a gcell's tracks in use on
# the layers that a fix routes on, by a global route of the placed level
set spare_fix_layers {M2 M3 M4}
set spare_track_most 0.90

# Mix of one island: kind, cell and the thresholds, one spare each.
# Inverters, buffers, NAND, NOR, AND, OR and XOR in both thresholds; three
# buffers, XOR gates and delay cells, as the flow-hash fix took a port
# buffer, a fold gate and a hold buffer a bit. AND and OR save a second gate
# in series, a reset term among them. AO22 with a spare inverter is the multiplexer.
set spare_mix {
    {inv   INVx1    {R L}}
    {buf   BUFx2    {R R L}}
    {nand  NAND2x1  {R L}}
    {nor   NOR2x1   {R L}}
    {and   AND2x2   {R L}}
    {or    OR2x2    {R L}}
    {aoi   AOI21x1  {R}}
    {oai   OAI21x1  {R}}
    {xor   XOR2x1   {R L L}}
    {xnor  XNOR2x1  {R}}
    {mux   AO22x1   {R}}
    {delay HB2xp67  {R R R}}
}
set spare_flop  {flop SDFHx1 R}
set spare_tie   TIELOx1_ASAP7_75t_R
set spare_clock core_clk
