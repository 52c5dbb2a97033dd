..
   ===========================================================================
   rtu_spare.rst : spare-cell levels of release 3.1
   ===========================================================================

####################################
Spare-cell levels (release 3.1)
####################################

1. Start
========

Release 3.1 lays release 3.0 out again with spare cells at both levels
(Altais-RTU plan, section 16). Both levels start from a synthesis of the
patched RTL at 1.0 ns in folders of their own (``build/rtu_port_spare``,
``build/rtu_top_spare``), with settings that source release 3.0's, and a
spare stage (``3_spares``) between legal placement and the clock tree. The
runs K1 to K9 were judged at placement, at global route and on the final
reports, with the floorplan check and flat timing; K3, K5 and K6 tried the
pin edges. Trials ran in folders of their own.

2. Runs
=======

Slacks are the flow's figures at SS for setup and at FF for hold after the
last repair, sign-off figures are marked s/o and flat figures flat.
Overflow is the top's global route count against the adjusted capacity
before the repair on the routes, and after it where marked.

.. table:: Spare runs

   ==== ==================================== ============ ========== ========== ========== =========
   Run  Change                               Level        Setup      Hold, FF   Overflow   Islands
   ==== ==================================== ============ ========== ========== ========== =========
   K1   17 spares an island, lattice and     rtu_port     +12.1 s/o  +12.6 s/o  0          22
        an island for each cell left         rtu_top      +23.2      +12.9      9 after    179
   K2   20 spares an island, greedy cover,   rtu_port     +4.7       +13.3      0          22
        track limit 95% of any gcell         rtu_top      +26.1      +12.3      6, 15      173
                                                                                after
   K3   K2 with the partition's pins on M3   rtu_port     +10.7      +12.2      0          22
        and M5, track limit 90%              rtu_top      -0.4       +12.5      5 after    181
   K4   K3 with release 3.0's pins           rtu_port     +9.1       +12.4      0          22
                                             rtu_top      +22.3      +13.0      3, 9       176
                                                          flat -2.4  flat +12.4 after
   K5   K4 with soft 40% bands before the    rtu_top      -25.1 at   --         3, 4       179
        partitions' pin edges                             global                after
                                                          route
   K6   K4 with islands 6 um off the pin     rtu_top      -46.2 at   --         7, 7       180
        edges                                             global                after
                                                          route
   K7   K4 with islands over every free      rtu_port     0.0 (+20   +12.5      0          29
        place, 20 ps on the header inputs    rtu_top      margin)    +13.3      2 after    216
                                                          +15.6
                                                          flat +19.8 flat +12.5
   K8   K7 with AND2 and OR2, the top's      rtu_port     +0.6 (+20  +13.3      0          29
        own mix, its tracks on M2 to M7      rtu_top      margin)    +10.5      5 after    223
                                                          +15.3
   K9   K8 with the track use over the       rtu_port     +15.2 (+20 +13.2      0          29
        island on its busiest layer          rtu_top      margin)    +12.4      4, 13      217
                                                          +19.7                 after
                                                          flat +12.9 flat +12.4
   ==== ==================================== ============ ========== ========== ========== =========

K1. The first spare stage placed islands of 16 gates, a flop and a tie cell
on the 16 um lattice, and an island of its own for each logic cell still
farther than 16 um from one. The partition got 22 islands (396 cells), and
a whole sign-off run of it passed every check but the record, which had no
row yet: setup +12.1 ps, hold +12.6 ps at FF, the registers' skew 44.4 ps,
41.29 mW with 0.78 mW of leakage and 0.34% of drop, against R5's +16.4 ps,
+12.7 ps, 43.5 ps, 41.18 mW and 0.34%. Equivalence (``equiv`` and ``rtl``),
the structure check and the gate-level simulation took the spares without
an entry. The register data inputs' setup slack at SS gave the reach of
plan section 16.2.

K2. Three buffers, XOR gates and delay cells an island, sized on the
flow-hash fix, and a greedy cover in place of an island for each cell,
which took the top from 179 to 173 islands. The top's global route ended 6
tracks over before its repair and 15 after it, in the central channel at
the partitions' pin edges, where some islands stood at 93% of a gcell's
tracks.

K3. With the partition's pins on M3 and M5 and the track limit at 90%, the
top's overflow fell to 5 tracks after repair, but its setup fell to -0.4 ps
on a link input into the north row (``hdr_data[513]`` to ``u_port_4``,
four BUFx12f repeaters in 98 ps against the partition view's 187.7 ps of
setup). K4, the same with release 3.0's pins, ended at +22.3 ps, so the
pins stay.

K4. The whole sign-off run of the top passed every check but ``levels`` (the
partition's run was K1's) and ``record``. Two own checks failed:

.. code-block:: text

   FAIL flat func  SS setup     -2.4 ps  tns      -3.9 ps
   FAIL spares       rtu_top_spare ... 1 cells without a inv spare within 20 um (rebuffer19721)

The flat miss is a header input into the hash registers of ``u_port_4``
(``hdr_data[515]`` to ``e0_hash_bits[17]``), which kept +42.4 ps in the
partition alone. Flat timing counts the budget from the unit's mean clock
arrival (479.0 ps) but takes the capture clock early over the whole tree
(412.8 ps), the top's 300 ps ahead of the partition's pin included, so the
register reads 66 ps ahead of the mean there against 27 ps in the partition.
In R5 the same class read +12.2 to +19.8 ps. The spare flops moved the hash
registers earlier on the partition's tree. The spare miss is a repair buffer
at the die's west edge (3.5, 233.6 um), 27 um from the nearest island,
placed after the spare stage in a margin that had no logic when the islands
were chosen.

K5 and K6. Soft placement bands of 40% density before every pin edge, and
islands kept 6 um off the pin edges, left the overflow at 4 and 7 tracks
and cost setup at global route (-25.1 ps and -46.2 ps against K4's
-8.6 ps). Neither was taken.

K7. Islands now cover every free place of the core (2 um bins), not only
the logic placed so far: 29 islands in the partition and 216 at the top. The
spare partition's flow keeps 20 ps more on its header inputs (570 ps in
place of 550 ps). Flat timing met setup with +19.8 ps and the floorplan check
passed at both levels, the final databases included.

K8 and K9. The review of plan section 16 (design review, T1 to T7) added AND2
and OR2 to the mix, gave the top a mix of one spare a kind (19 spares and a
tie cell) and counted M5 to M7 in the top's track limit. Taken at the worst
gcell, the track use after global routing read 1.00 over an island in both
levels in K8, from one gcell full of cell pins. K9 takes the busiest
layer's share of tracks over the whole island, as the stage does when it
chooses places: 0.79 at most in the partition and 0.98 at the top after
global routing. K9's own checks:

.. code-block:: text

   PASS spares   rtu_port_spare 696 spares in 29 islands (3.9% of 17758 cells), 29 flops;
                 ... worst distance gate 16.4 um (reach 20), flop 15.7 um (reach 40); track use at most 0.79
   PASS spares   rtu_top_spare 4123 spares in 217 islands (12.9% of 31953 cells), 217 flops;
                 ... worst distance gate 16.6 um (reach 20), flop 15.5 um (reach 40); track use at most 0.98
   PASS flat func  SS setup     12.9 ps  tns       0.0 ps
   PASS flat func  FF hold      12.4 ps  tns       0.0 ps
   PASS clock SS insertion  514.6 ps ... (limit 600 ps, 36792 flops)
   PASS clock SS skew        60.8 ps, earliest 453.8 ps at spare_i046_flop_r/CLK (limit 100 ps)

3. Open
=======

The top's global route ends a few tracks over the adjusted capacity at the
partitions' pin edges in every run (2 to 15 tracks, 4 before and 13 after
repair in K9), against 2 in R5, and detailed routing ends with no violation.
Six means have now been tried (three in release 3.0, three here), and none
cleared it without costing setup. The item stays in signoff/pending.

The partition's own skew is 47.2 ps in R6, over the 45 ps of plan section
15.5, with the spare flops on its ungated leaves; the hierarchy's is 60.8 ps.

The spare check of ``scripts/floorplan_check.tcl`` has these known limits:

* It finds spares by name (``spare_iNNN_...``). A spare renamed to a plain
  name would count as logic, and an island that lost all of its cells shows
  only through the distances of its neighbours.
* A spare flop taken out of its chain stops the walk there, so the flops
  further down that chain are reported off the chain too.
* The share counts the tie cells among the level's cells, and placed cells
  only.
* A spare flop's scan enable may come from ``scan_en`` through buffers and
  delay cells, and its clock through buffers and inverters of any kind; the
  clock walk does not check the inverters' parity.
* A spare flop's data input must be driven by a tie cell, not necessarily
  its own island's.

4. Sign-off
===========

Run R6, ``make signoff RECORD=1`` on a clean checkout of ``d2a1036`` with
K9's settings, rebuilt both levels with K9's figures and ended in SIGNOFF
PASS at both (``release.rst``, section 17): setup +13.6 ps and +25.1 ps at
SS, +12.9 ps flat, hold +12.8 ps and +12.3 ps at FF. The pictures of R6's
layouts mark the islands in cyan: ``doc/images/rtu_port_spare.png`` (29
islands, between the SRAMs and across the logic) and
``doc/images/rtu_top_spare.png`` (217 islands, along the die's margin, the
plain channels and the central channel; the partitions' own islands are not
marked there).
