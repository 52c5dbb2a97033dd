..
   ===========================================================================
   rtu_lowpower.rst : gated SRAM clocks, release 4.0
   ===========================================================================

#########################################
Gated SRAM clocks (release 4.0)
#########################################

1. Start
========

Release 4.0 gates each SRAM port's clock with its wrapper's chip enable
(``eco/rtl_lowpower.patch``, Altais-RTU plan, section 18) and lays both
levels out anew in release 3.1's outlines and pins, with spare cells, as
``rtu_port_lowpower`` and ``rtu_top_lowpower``. The partition's clock stage
(``flow/rtu_port_lowpower/clock.tcl``) hangs the seven SRAM gates on the
register tree where release 3.1's SRAM buffers stood; the top places its
spare islands by reach from logic (``spare_logic_margin``).

2. Runs before the review
=========================

The power split of run R7 (``scripts/power_split.py`` on R7's sign-off
reports) and the timing of R7's partition at its SRAM pins gave plan
sections 18.2 and 18.6.

.. code-block:: text

   rtu_port_metal: 41.29 mW at TT over 3796 ns of workload
     fakeram_256x64 clock pins (Liberty)               4    10.76
     fakeram_256x64 for IR analysis                         13.36
     fakeregfile_128x64 clock pins (Liberty)           1     5.38
     registers (dynamic)                            4031     2.11
   u_egress.u_links.u_mem  ren_in  setup 82.8  (arrival 964.7 ps)
   u_lookup.g_lft[0].u_lft.u_mem  ce_in  setup 263.4  (arrival 782.6 ps)

S1, the synthesis of the patched RTL at 1.0 ns, met the clock by the
synthesis estimate at both levels: 12,409 cells with 61 clock gates in the
partition (54 before), 14,596 at the top.

F1 and F2, sign-off's function checks (``--only
lock,design,bench,coverage,mutants``) on the low-power levels' RTL, passed
at both levels with the locked testbench unchanged: 1,000 lookups per
1,000 cycles, a route latency of 6 cycles and a choice loop of 5. The
partition's mutant draw left survivor 17 (the reset of ``e3_valid``, proved
equal from reset, mutant_survivors.rst), the top's survivors 0, 24 and 94.
Survivor 94 (every forwarding-table bank read on a lookup) changes no
output, and with the gates it clocks three SRAMs more: the SRAM gate check
bound into the design catches it (section 3).

3. SRAM gate checks
===================

``make sram-gate`` runs a bench of the three wrappers (7,256 cycles, 1,206
in shift mode, fixed seed) and a check bound into ``rtu_lookup`` and
``rtu_egress`` under the locked testbench's tables and queues runs, both
written from plan section 18 by another author. Both pass on release 4.0's
RTL.

.. code-block:: text

   sram gate: 7256 cycles, 1206 in shift mode, 0 edge misses, 0 data misses, 0 enable misses
   sram gate: rtu_tb.dut.u_port_0.u_lookup.u_sram_gate: bank edges 300/10/10/29 (allowed 300/10/10/29), group edges 201 (allowed 201), 1765 cycles, 5 skipped, 0 misses
   sram gate: rtu_tb.dut.u_port_0.u_egress.u_sram_gate: read edges 1716 (allowed 1716), write edges 2182 (allowed 2182), 8355 cycles, 5 skipped, 0 misses

``make sram-gate-mutants`` catches each of the eight mutants of
``tests/cases/mutant_gate_*.patch``. The table gives the check that caught
each and the locked testbench's own verdict on the tables and queues runs.

.. table:: SRAM gate mutants

   ======================= ============================== ================= ===============
   Mutant                  Change                         Caught by         Locked bench
   ======================= ============================== ================= ===============
   table_enable_high       bank gate enable at 1          bench, bound      pass, pass
   table_enable_low        bank gate enable at 0          bench, bound      fail, pass
   group_enable_low        group gate enable at 0         bench, bound      fail, pass
   links_test_low          link gates' test enable at 0   bench             pass, pass
   links_swapped           read and write gates swapped   bench, bound      pass, fail
   lft_every_bank          every bank on every lookup     bound             pass, pass
   group_every_cycle       group table in every cycle     bound             pass, pass
   group_ce_high           group SRAM enable pin at 1     bench             pass, pass
   ======================= ============================== ================= ===============

The bound check skips each instance's first five cycles, before the reset
has made the enables known, and the testbench holds ``scan_en`` low, so the
shift rule is checked in the wrapper bench alone. A write leaves the
single-port models' read data unknown, so held data is checked after reads
only.

4. Top probes on release 3.1
============================

Probes P1 to P14 ran on scratch copies of run R7's top databases, or laid
release 3.1's top netlist out again, at 4 threads; none is a layout of
release 4.0. Slacks are the flow's at global route, and overflow is the
router's count over the adjusted capacity after the first route and after
the repair on the routes.

P1 ran release 3.1's spare stages of both levels with the changed
``flow/lib/spares.tcl`` and the setting unset: both DEFs are byte-identical
to R7's. P2 ran the spare stage by reach (6 um) on release 3.1's placed
top and carried it to its final database.

.. code-block:: text

   spares: 8488 free bins of 2.0 um
   spares: 7928 free bins within 6.0 um of logic cells and ports
   PASS spares  rtu_top_lowpower 3306 spares in 174 islands (10.2% of 32291 cells), 174 flops; 28811 logic cells,
                worst distance gate 17.4 um (reach 20), flop 16.0 um (reach 40)
   (final database) PASS spares  rtu_top_lowpower 3306 spares in 174 islands (10.7% of 30864 cells), ...
   [INFO DRT-0199]   Number of violations = 0.

P3 to P14 studied the overflow (plan, section 18.9). Release 3.1's
congestion report lists 12 gcells, all within 5 um of a corner of a
partition's pin edge.

.. code-block:: text

   V capacity:19 usage:20 over:2 (216.6000, 107.7300) - (217.1700, 108.3000)
   [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (215.5, 109.4) (217.7, 111.7) um: 117% of what detailed routing can fill

The table gives each probe's overflow and slack (ps).

.. table:: Overflow probes on release 3.1's top

   ====== ================================================ ============ ======== ========
   Probe  Change                                           Overflow     Setup    Hold
                                                                        SS       FF
   ====== ================================================ ============ ======== ========
   P3     none (release 3.1)                               4, 13        +2.1     11.7
   P5     routes without timing weights                    1, 5         -65.3    11.0
   P6     gcell grid origin moved                          4, 13        +2.1     11.7
   P7     no reserve on M6 and M7                          3, 8         -2.1     12.0
   P8     hard corner keep-outs, legalized (4 sizes)       0-5, 2-6     +3.3 to  11.3 to
                                                                        -12.7    12.4
   P9     capacity cut 20% and 30% at the corners          479-1,775    -0.4,    12.2,
                                                                        -13.5    11.7
   P10    full route after the repair                      4, 0         -8.0     10.9
   P11    release 3.1 laid out again, seeds 1 to 4         1-6, 1-13    -5.9 to  11.7 to
                                                                        +12.4    12.5
   P12    soft corner keep-outs in the floorplan (2)       3-5, 5-8     -17.3,   11.3,
                                                                        -26.8    12.4
   P13    port-to-partition nets on M4 to M7               2, 0         -69.7    13.0
   P13b   port-to-partition nets on M6 and M7              stopped      --       --
   P14    islands by reach, seeds 1 to 4                   0-3, 0-10    -8.5 to  10.7 to
                                                                        -0.2     11.9
   ====== ================================================ ============ ======== ========

None cleared the overflow without costing setup, so the top keeps release
3.1's route settings.
