..
   ===========================================================================
   rtu_1ghz.rst : 1 GHz levels of release 3.0
   ===========================================================================

############################
1 GHz levels (release 3.0)
############################

1. Start
========

Release 3.0 runs release 2.0's function, outlines and cycle behaviour with
``core_clk`` at 1.0 ns (Altais-RTU plan, section 15). Both levels start from
a synthesis of the patched RTL at 1.0 ns, in folders of their own
(``build/rtu_port_1ghz``, ``build/rtu_top_1ghz``), with settings that source
release 2.0's. Run G1 timed release 2.0 at 1.0 ns before any new layout. The
runs G2 to G8 were judged at placement, at global route and on the final
reports; sign-off trials ran with ``--only`` in folders of their own.

2. Runs
=======

Slacks are the flow's figures at SS for setup and at FF for hold, with the
partition's inputs at its extra hold margin. Sign-off figures are marked
s/o, flat figures flat. Overflow is the global route's final count against
the adjusted capacity, before repair on the routes.

.. table:: 1 GHz runs

   ==== ==================================== ============ ========== ========== ========= =========
   Run  Change                               Level        Setup      Hold, FF   Overflow  Area
   ==== ==================================== ============ ========== ========== ========= =========
   G1   release 2.0 timed at 1.0 ns (R3's    rtu_port     -94.4      --         --        --
        routed databases, no new layout)     rtu_top      -48.3
                                                          flat -94.4
   G2   synthesis at 1.0 ns, release 2.0's   rtu_port     +11.6      +12.2      0         6,250
        settings                                          +16.4 s/o  +12.7 s/o            (72%)
   G3   top on G2, release 2.0's settings    rtu_top      +16.3      +11.3      6         --
                                                          flat +18.8
   G4   G3 with global placement that        rtu_top      -15.4 at   --         6         --
        makes room for wires                              global
                                                          route
   G5   top placement density 0.45           rtu_top      +9.0       +10.2      2         --
                                                          flat +3.0  flat +12.7
   G6   top placement density 0.40           rtu_top      -25.8 at   --         1         --
                                                          global
                                                          route
   G7   G5 with 15 ps setup margin in the    rtu_top      +15.8      +10.2      2         --
        last repair                                       flat +9.7  flat +12.7
   G8   G7 without rows in the plain         rtu_top      -9.2 at    --         5         --
        channels                                          global
                                                          route
   ==== ==================================== ============ ========== ========== ========= =========

G1. ``scripts/timing_classes.tcl`` timed R3's routed partition and top and
the flat unit at 1.0 ns against the budgets of the 1 GHz constraints, and
release 2.0's synthesized netlists with ideal clocks. The failing classes
(plan, section 15.1) were three in the partition and four at the top:

.. code-block:: text

   class                          endpoints  worst ps  worst path
   register u_egress                     24     -94.4  u_egress.enq_vl_q[2] -> u_egress.enq_ready[3]
   register u_select                      8     -49.0  u_lookup.candidate_port[14] -> u_select.e5_greater[3]
   sram write                             1     -35.6  u_egress.pending_q -> u_egress.u_links.u_mem/ren_in
   output scan                           11     -48.3  u_port_2/scan_out[1] -> scan_out[17]
   output crossbar                        7     -20.3  u_port_6/enq_ready[4] -> enq_ready[52]
   input link                             7     -12.7  hdr_data[899] -> u_port_7/hdr_data[3]
   output link                            2     -10.0  u_port_5/tx_desc[12] -> tx_desc[172]

The worst path, into ``enq_ready``, held 22 cells, 9 of them RVT with
422 ps, and a row of three full adders, one of which took 151 ps in RVT at
a slew of 162 ps. Every other class of both levels met 1.0 ns already.

G2. The partition was synthesized at 1.0 ns (12,412 cells, 4,031 registers,
5,497.6 um2, against 12,367 cells and 5,493.6 um2 at 1,111 ps) and laid out
with release 2.0's settings. It closed at every stage after placement:
+3.4 ps at placement, -0.3 ps after the tree, +0.3 ps at global route with no
overflow, and +11.6 ps after the last repair. The path into ``enq_ready``
now holds 17 cells, 2 of them RVT, with +39.3 ps, and the candidate compare
+80.9 ps. A sign-off trial of ``slack``, ``electrical``, ``clocks`` and
``sdc`` passed all four, with +16.4 ps of setup and +12.7 ps of hold at FF;
the registers' skew was 43.5 ps. The partition holds 13.0% LVT (2,177 of
16,784 cells), against 8.9% in R3, and 3,085 hold cells against 2,718.

G3. The top on G2's views, with release 2.0's settings, closed at the end
with +16.3 ps and flat timing with +18.8 ps (timing by class), but global
routing ended 6 tracks over on 6 gcell edges, the tightest area at
(214.3, 111.7) um, 118% of what detailed routing can fill. The cells near
it fill about half of the rows, while the channel as a whole holds 18%.

G4. Global placement that makes room for wires changed nothing: the placer
found no congestion on its own routes, and each stage's figures equalled
G3's (and G5's at 0.45).

G5. At a placement density of 0.45 the overflow fell to 2 tracks on 2 gcell
edges, with the tightest area at (322.6, 109.4) um, and setup at global
route improved from -15.4 ps to -9.9 ps. The router reported that both
edges have free tracks (GRT-9010). Flat timing met setup by only +3.0 ps,
on a status input into the top's west edge register (``stat_w_in[140]`` to
``u_status.west_q[140]``), where the top's own timing gave 14.7 ps: flat
timing counts the budget from the mean arrival over every flop of the unit.

G6. At 0.40 the overflow fell to 1 track, but setup at global route fell to
-25.8 ps, so 0.45 was kept.

G7. The last repair of the top keeps 15 ps of setup margin in place of 3 ps
(``eco_setup_margin``). The top ended at +15.8 ps and flat timing at
+9.7 ps (``stat_w_in[0]`` to ``u_status.west_q[0]``), with hold unchanged.

.. code-block:: text

   PASS flat func  SS setup      9.7 ps  tns       0.0 ps
   PASS flat func  SS hold      33.4 ps  tns       0.0 ps
   PASS flat func  FF hold      12.7 ps  tns       0.0 ps
   PASS clock SS insertion  503.7 ps ... (limit 600 ps, 36343 flops)
   PASS clock SS skew        63.8 ps ... (limit 100 ps)

G8. In G7, about 740 wires ran up each plain channel between two partitions
of a row: repair had put the repeaters of the link and crossbar wires in the
channels, the only rows halfway across a row, and only 21.7 mm of the
66.0 mm of long vertical M7 wires crossed the partitions. Without rows in
the plain channels the repeaters moved to the die's edge and the central
channel, but the overflow rose to 5 tracks, now along the partitions' pin
edges next to their corners, where the wires come down to the pins. G8 was
not taken.

3. Open
=======

The top's global route ends 2 tracks over the adjusted capacity on 2 gcell
edges in every run that kept its timing (G5, G7), with free tracks on both
edges. Detailed routing ends with no violation. The overflow sits in the
central channel next to the partitions' pin edges, near their corners and
the mouths of the plain channels, where the wires of the link layers and the
crossbar reach pins along an edge whose length is 94% used. A lower density
and plain channels without cells moved or raised the overflow, but did not
clear it without costing setup.

4. Sign-off
===========

Run R5, ``make signoff RECORD=1`` on a clean checkout of ``38749a0`` with
G7's settings, rebuilt both levels with the same figures as G2 and G7 and
ended in SIGNOFF PASS at both (``release.rst``, section 13): setup +16.4 ps
and +20.0 ps at SS, +9.7 ps flat, hold +12.7 ps and +12.3 ps at FF. Its top
has one cell of another Vt than the development build of G7 (9,170 LVT
cells against 9,169), with the same slacks.
