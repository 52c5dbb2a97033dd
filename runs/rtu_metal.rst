..
   ===========================================================================
   rtu_metal.rst : queue-depth fix in metal, release 3.2
   ===========================================================================

#######################################
Queue-depth fix in metal (release 3.2)
#######################################

1. Start
========

Release 3.2 rounds the status byte's queue depth up (Altais-RTU interface,
section 7.6) with a fix in metal on release 3.1's routed partition
(Altais-RTU plan, section 17). The fix stage (``flow/lib/metal_fix.tcl``)
reads the gate-level change ``eco/queue_depth_gates.txt``, takes ten spares
of the island nearest the fix, cuts their inputs from the island's tie net,
connects them, routes the 21 changed nets alone and writes the level into
``build/rtu_port_metal``. The top keeps release 3.1's routed database
(``flow/lib/metal_keep.tcl``) and is timed with the fixed partition's views
in ``build/rtu_top_metal``. Both start from release 3.1's final databases,
rebuilt from the same checkout byte-identical to run R6's.

2. Runs before the review
=========================

A synthesis of the patched RTL at 1.0 ns and a logic comparison of release
3.1's synthesized netlist with the patched RTL sized the fix: the
comparison found four points that differ, the data inputs of
``u_egress.stat_local[3:0]``, and the fix's gates were chosen from the
synthesized cones (plan, section 17.3).

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (4):
              _4373_[0]:data, _4373_[1]:data, _4373_[2]:data, _4373_[3]:data
   diagnosis: suspect: _15621_ (AND2x2_ASAP7_75t_R) net _06902_ ...
   Verdict: NOT-EQUIVALENT (exit 1)

The router probes X1 to X6 made the edit on a scratch copy of release 3.1's
routed partition, routed it in memory with the router, and wrote DEF text
only, which was compared net by net with the base. None wrote a database of
a level.

.. table:: Router probes on release 3.1's partition

   =====  ====================================================  =========  ==============================
   Probe  Changed nets: wires removed, layers                   Time       Other nets' wiring
   =====  ====================================================  =========  ==============================
   X1     every changed net's wires removed, any layer          0.65 s     unchanged; fix on M1 to M6
   X2     wires removed where pins are lost, all on M2 to M3    0.81 s     ``enq_ready[7]`` moved (7 of
                                                                           56 segments)
   X3     wires removed where pins are lost, any layer          0.66 s     unchanged; fix on M1 to M6
   X4     as X3, new and losing nets on M2 to M3                --         a clock leaf wire
                                                                           (``clknet_leaf_60_core_clk``,
                                                                           4 of 114 segments) moved
   X5     as X3, new and losing nets on M2 to M4                --         unchanged; count outputs
                                                                           reached M5
   X6     as X3, all changed nets on M2 to M4                   --         unchanged; fix on M1 to M4
   =====  ====================================================  =========  ==============================

In X2 and X4 the first detailed-routing pass left 2 violations, and their
repair moved a neighbour. With M4 open to the changed nets the router
left none, and in X6 only the 21 changed nets differed from the base. The
planning run D0 (``make metal-plan``) made X6's edit in memory, routed it
globally, estimated the new wires from the placement, and wrote reports and
a netlist. The netlist was proved equal to the patched RTL:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0

D0's mapping, tracks and estimated slack are tables of plan sections 17.4
to 17.6. The review of the section (design review, U1 and U2) came after
D0.

3. Runs after the review
========================

.. table:: Fix runs

   ====  ================================  =============  ==============  ==============  ==========================
   Run   Change                            Level          Setup, SS       Hold, FF        Cells added, removed,
                                                                                          resized, moved; nets
   ====  ================================  =============  ==============  ==============  ==========================
   D1    the fix stage as reviewed, on     rtu_port       +13.6 s/o       +12.8 s/o       0, 0, 0, 0; 21 rerouted
         release 3.1 rebuilt in the        rtu_top        +25.1 s/o       +12.3 s/o       0, 0, 0, 0; 0 rerouted
         working build folder                             flat +11.4      flat +12.4
   ====  ================================  =============  ==============  ==============  ==========================

D1. Release 3.1's two final DEFs rebuilt byte-identical to R6's, and the fix
stage took island 25's spares as planned. Detailed routing ended with no
violation after its first pass, in under a second. The stage's own
comparison and sign-off's ``frozen`` check agree:

.. code-block:: text

   metal fix: island spare_i025, 8.3 um from the middle of the fix (54.6, 65.4)
   metal fix: 21 nets changed, 5 of them lose pins
   PASS cells: 0 added, 0 removed, 0 resized, 0 moved of 35696
   PASS nets: 21 changed, all of the fix; 18660 unchanged
   layers of the changed nets: before M1 M2 M3 M4 VIA12 VIA23 VIA34; after M1 M2 M3 M4 VIA12 VIA23 VIA34
   wire of the changed nets: 72.8 um before, 170.8 um after
   PASS  frozen       11 of 11 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21

The partition's whole sign-off run passed every check but ``record``, which
had no row yet, with release 3.1's slack (+13.6 ps setup at SS, +12.8 ps
hold at FF) and 41.29 mW. The changed paths kept at least 516.1 ps of setup
at SS and 64.1 ps of hold at FF (``reports/8_depth_fix_paths.txt``). The
count outputs' other paths lost up to 37.5 ps of setup at SS (``held_q[5]``,
350.3 to 312.8 ps), more than the 21 ps that D0 estimated from the
placement, since the routed branches to island 25 are longer than the
estimate's; all keep over 312 ps. The partition's LEF view is byte-identical to release 3.1's, and
its Liberty views differ by at most 1.6 ps, from the re-extraction of the
nets beside the fix. The top's whole run passed every check but four. ``record`` had no row
yet, and ``levels`` read the partition's run, which had failed on its
record. ``frozen`` stopped before it compared anything, and ``goals`` then
missed the four cell figures that the frozen check gives:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 6 s
           error run: frozen.start is the final layout itself
   ERROR goals        4 of 8 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...

The top keeps release 3.1's layout, so its final DEF is release 3.1's byte
for byte, and the check refuses a start equal to its final layout: a byte
copy of release 3.1's DEF in another folder was refused too, and with
release 3.1's netlist as the start the check passed but gave no
``cells_moved``. Both items stand in ``signoff/pending`` under a reason that
starts with ``tool:``, and ``make metal-diff`` (the cell, pin, supply-net
and net comparison of ``scripts/metal_diff.py`` and a byte comparison of
the two DEFs) stands in for them.

Flat timing read +11.4 ps of setup, 1.5 ps below R6, on
the same header path into ``u_port_1``'s hash registers: the register nearest
the unit's mean clock arrival, from which the input budgets count, arrives
1.4 ps later with the partition's new extraction.

4. Open
=======

* Sign-off's mutant draw of 30 and 20 did not fall on the new RTL line; the
  five own mutants of ``make depth-mutants`` cover it.
* The top's ``frozen`` check and the four cell goals that read it cannot
  judge a level whose layout does not change (``signoff/pending``), so the
  top ends in SIGNOFF OPEN, not SIGNOFF PASS.
* The floorplan check holds used spares to ``dont_touch`` and unused ones to
  every spare rule; ``tests/cases/floorplan_metal_spares.tcl`` (a used spare
  without ``dont_touch``, an unused one of island 25 off its tie net) is
  refused on both. Its reach over the unused spares alone is reported, not
  judged; the floors and the reach are judged on the base, as plan section
  16.5 states.
