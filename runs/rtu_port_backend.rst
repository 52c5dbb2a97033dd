=====================================
Port partition clock tree and routing
=====================================

1. Runs
=======

The port partition was taken from its placed database through the clock
tree, routing, fill, extraction and an ECO on the extraction to GDS. The
first four runs used the netlist from before the egress fix of the
``tx_ready`` path, the others the netlist after it. Slacks are the flow's
own reports at SS (setup) and FF (hold) unless marked as sign-off figures.

.. table:: Partition runs after placement

   === ============================ ============ ======= ========= ======== ======= ============
   Run Change                       Stage        WNS ps  TNS ps    Hold ps  Router  Design area
                                                                            markers um2 (util)
   === ============================ ============ ======= ========= ======== ======= ============
   1   tree as committed before,    clock        -102.7  -1958.4   +7.2     not run 6171 (57%)
       SS repair only                                              (SS)
   2   SRAMs hung on the register   clock        -109.0  -2030.6   +10.0    not run not kept
       tree, SS and FF, delay cells
   3   route on M2 to M6            global route -111.4  -3140.4   +11.5    317     not kept
   4   M5 barred over the egress    final        -104.8  -2445.6   +4.7     0       not kept
       array's pins
   5   egress fix landed            final        +1.7    0.0       +9.2     0       not kept
   6   buffers at 38 inputs         final        -2.3    -8.3      +2.4     0       not kept
   7   LVT clock gates, ECO stage   ECO          +18.3   0.0       +11.6    0       6187 (58%)
   === ============================ ============ ======= ========= ======== ======= ============

Design area counts cells, taps and macros, without fill. Runs 2 to 6 were
made in a scratch build whose reports were overwritten by the next run.

Global routing ended without overflow in every run (2 tracks short after
the first rerouting round, none at the end), with the tightest gcells at
92% next to the clock pin.

2. Clock tree
=============

The committed tree put the six SRAM clock pins on a macro tree of their own
at 195 ps, against about 180 ps at the flops, which gave 147 ps of skew and
left the SRAM inputs short of hold. In run 2 the SRAM pins were taken off
the clock net before the tree and each was then given a buffer on an
ungated tree net. The data chose the side: on the hung tree the SRAM inputs
kept 62 ps of setup slack and their outputs 161 ps, while hold into the
SRAMs was the tight end (-7 ps at SS before repair), so the SRAMs are
clocked about 30 ps ahead of the registers. With the SRAMs early, no hold
miss into an SRAM was left at either corner before repair.

In a side-by-side trial after the tree, hold repair at both corners took
1,325 cells with the ``HB`` delay cells and 2,336 buffers without them, for
the same slack. Most hold cells sit on
the port inputs, whose minimum budget of 0 from the mean clock arrival
needs about 45 ps at SS once the 5% derates and 8 ps of uncertainty are
counted.

The table gives the final tree (run 7), from sign-off and the flow's SS
report.

.. table:: Final clock tree

   ================================== ===================
   Figure                             Value
   ================================== ===================
   Insertion at the registers (SS)    166 to 197 ps, mean 184 ps
   Insertion, sign-off                167 ps
   Skew, sign-off                     24.4 ps
   Skew at port registers, sign-off   12.6 ps
   Clock slew at registers, sign-off  31.2 ps
   SRAM clock pins (SS)               135 to 171 ps
   ================================== ===================

3. Routing markers at the egress array
======================================

Run 3 left 317 markers, all on the west edge of ``u_egress.u_links.u_mem``
(M4 end-of-line keep-out and spacing, and a few on V5 and M6), with
the router's own diagnosis:

.. code-block:: text

   Violations left: 167 Metal Spacing on M4, 75 Short on M4, 49 Lef58EolKeepOut on M4, ...
     23 at ( 97.20 82.18 ) - ( 97.30 83.65 ): pins or wires hemmed in by obstructions or supply wires

The array's M4 supply bars start 24 nm behind its pin edge and its M4
obstruction starts only at 100 nm, so the bars are bare. Pins reached by a
via from M5 got a minimum-area M4 patch running east into the bars. An M5
obstruction over the pin edge (run 4) makes the router reach these pins
along M4 from the west, and the route closed with no marker. The LFT banks
have the same pins but an obstruction over the whole macro, and never had
markers.

4. Sign-off findings
====================

A sign-off run of the placement, routing, electrical and timing checks on
run 5 failed ``electrical:port_buffers``: 38 inputs met logic with no
buffer. These are the inputs whose paths needed no hold cell (``now``,
``cred_vl_ready``, ``unit_id``, ``tx_ready``, ``dec_ready`` and others).
Run 6 buffers them after hold repair, which cost the ``tx_ready`` path to
the egress clock gates 4 ps and left it at -2.3 ps. These gates sit about
120 ps ahead of their registers and have 67 ps of setup, so their enables
have little time. Run 7 swaps the 17 clock gates whose enable has under
30 ps of slack to LVT (15 ps less setup), and the ECO stage repairs on the
extraction.

Four whole sign-off runs were made on run 7, on the same layout. The first
failed ``structure``, ``gatesim``, ``coverage``, ``mutants`` and ``record``.
The second came after the testbench changes of the same hour and was
recorded in ``runs/signoff.csv``; only ``structure`` failed, on 60 unread
``hdr_data`` inputs that the configuration did not list yet. The third,
with those inputs listed, failed only on a pending row for ``mutants``
that its own score no longer needed. The fourth, with that row removed,
gave ``SIGNOFF PASS`` and these figures.

.. table:: Sign-off of run 7, fourth run

   ============================ ============================================
   Check or figure              Result
   ============================ ============================================
   Verdict                      SIGNOFF PASS, 29 checks passed, 5 N/A
   Setup slack                  +19.5 ps (func, SS)
   Hold slack                   +9.1 ps (func, FF)
   Router markers               0
   IR drop                      0.37% (limit 0.5%)
   Power                        36.9 mW, of which 33.7 mW in the SRAMs
   Clock latency and skew       167 ps and 24.4 ps
   ============================ ============================================

Timing through the SRAMs rests on their typical views, so those paths are
estimates, as is the SRAMs' share of power and IR drop. ASAP7 has no
antenna rules, so the antenna check does not apply.
