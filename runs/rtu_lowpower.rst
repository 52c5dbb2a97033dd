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

5. Layout runs
==============

L1 laid both levels out from synthesis S1 after the review, with the SRAM
gates fed for an LVT delay of 55 ps. Every SRAM gate's enable kept at least
+56.5 ps at the clock stage (the link array's read gate; the forwarding
table's +214.8 to +243.3 ps). The gates' own delay with their wire and the
tree's slew was 68 to 84 ps, so the SRAM clock pins landed 158.0 to 190.2 ps
against the registers' mean of 194.0 ps, two banks only 4 ps ahead of it
in place of 30. Sign-off's ``power`` check on the partition (``--only``)
gave 25.61 mW, the split adding up as planned:

.. code-block:: text

   fakeram_256x64 clock pins (Liberty)               4     1.66
   fakeram7_256x32 clock pins (Liberty)              1     0.91
   fakeregfile_128x64 clock pins (Liberty)           1     0.71
   u_egress.u_links.u_mem.rclk                         0        0
   u_lookup.g_lft[0].u_lft.u_mem.clk                 617      617
   figures: power_mw=25.606 period_ns=1 setup_slack_ns=0.011833 hold_slack_ns=0.011544

L2 fed the gates for 70 ps. The SRAM clock pins then landed 153.0 to 163.4
ps against a mean of 193.5 ps, within 11 ps of the plan's 30 ps lead. The
registers spread over 174.3 to 223.9 ps (49.6 ps, L1 45.0 ps). The 3,581
registers on the plain tree spread over 28.3 ps (174.3 to 202.6 ps); the
other 479 sit behind release 2.0's delay buffers on the ready-input gates'
clocks (194.7 to 223.9 ps), a skew that is made on purpose. The top's
islands by reach took 165 islands (3,300 cells with the ties), and its
global route ended 3 tracks over before the repair and 8 after it.

.. table:: Layout runs of release 4.0 (flow reports; setup at SS, hold at FF)

   ====== ==================== ========= ========= =========== ============
   Run    Level                Setup     Hold      Overflow    Router
                                                                violations
   ====== ==================== ========= ========= =========== ============
   L1     rtu_port_lowpower    +15.3     +12.3     0           0
   L1     rtu_top_lowpower     +21.8     +8.9      5, 6        0
   L2     rtu_port_lowpower    +12.8     +12.5     0           0
   L2     rtu_top_lowpower     +12.3     +8.7      3, 8        0
   ====== ==================== ========= ========= =========== ============

Flat timing and the clock report on L2 passed:

.. code-block:: text

   PASS flat func  SS setup      9.9 ps  tns       0.0 ps
   PASS flat func  FF hold      11.4 ps  tns       0.0 ps
   PASS clock SS insertion  517.0 ps at u_port_0/u_egress.g_vl[3].u_vl.next_arrival_q[2]$_DFF_P_/CLK (limit 600 ps, 36740 flops)
   PASS clock SS skew        55.0 ps, earliest 461.9 ps at u_port_7/u_egress.g_vl[2].u_vl.head_addr_q[4]$_DFF_P_/CLK (limit 100 ps)

6. Release 3.2 rebuilt (run R7a)
================================

``make signoff-3.2`` on a clean checkout of ``bcc1894`` with an empty build
folder (``/work/s32``) passed 18 of 18 steps in 25 min 23 s, with release
3.2's verdicts:

.. code-block:: text

   SIGNOFF PASS rtu_port_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN rtu_top_metal (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults
   frozen open: run error frozen.start is the final layout itself

The final DEFs of ``rtu_port_spare``, ``rtu_top_spare``, ``rtu_port_metal``
and ``rtu_top_metal`` are byte-identical to run R7's. The partition's GDS
has the same 2,885,480 records as R7's, which differ only in the dates of
the library and structure headers. The frozen check, tried again with
signoff 1.6d, stops as before, so its two tool rows stay open.

7. The top's islands on release 4.0's netlist (runs L3 and L4)
==============================================================

L3 was ``make signoff`` in the working checkout on L2's settings. Both
levels passed every sign-off check but ``record`` (no row yet for the new
levels) and, at the top, ``levels`` (which reads the partition's verdict).
The partition drew 25.60 mW and the unit 216.07 mW. Every own check passed
but the floorplan check of the final top:

.. code-block:: text

   FAIL spares       rtu_top_lowpower 3135 spares in 165 islands (10.3% of 30371 cells), 165 flops; 27071 logic cells,
                     worst distance gate over 20 um (reach 20), flop 20.5 um (reach 40); ...
                     distance: 2 cells without a and spare within 20 um (rebuffer879) and 6 more

``rebuffer879`` was placed by the clock stage's repair at (438.2, 248.4) um,
in the die's north-east corner, 20 um from any logic cell or port of the
placed level. Measured against the placed level, L3's final cells in the
plain and central channels stood at most 10 um from a placed logic cell or
port. Of the 16 cells farther than that (clock leaves and repeaters, 12 to
30 um), 15 stood within 10 um of the die's edge and one 16 um from it, 14
um from the placed logic. Release 3.1's basis (4.8 um)
does not hold for release 4.0's netlist.

L4 took a margin of 10 um and covered every free bin within 14 um of the
core's edge (``spare_edge_band``). The spare stage then covered 8,477 of
8,488 free bins with 189 islands, and the final check passed:

.. code-block:: text

   spares: 7672 free bins within 10.0 um of logic cells and ports
   spares: 8477 free bins with those within 14.0 um of the core's edge
   PASS spares       rtu_top_lowpower 3591 spares in 189 islands (11.5% of 31119 cells), 189 flops; 27339 logic cells,
                     worst distance gate 17.6 um (reach 20), flop 16.1 um (reach 40); ... track use at most 0.97

The top's flow ended at +16.0 ps of setup at SS and +9.1 ps of hold at FF,
with global routing 2 tracks over before the repair and 4 after it. With
the two settings unset, release 3.1's spare stages, run again with the
changed script on copies of run R7a's placed databases, gave DEFs
byte-identical to R7a's at both levels.

8. Release 3.2's pins (run L5)
==============================

After run R8 and its release runs, a comparison of the partition's routed
LEF with release 3.2's found that the signal pins had moved, and so had the
top's: the same 912 and 3,229 pins, in other places. The floorplan's pin
placer works from the netlist, which the SRAM gates and the new synthesis
changed, so release 3.1's pin settings no longer gave release 3.1's pins.

.. code-block:: text

   cfg_wr_addr[0]  release 3.2: M5 22.560 97.116 22.584 97.200
                   run R8:      M5 39.552 97.116 39.576 97.200

Both low-power floorplans now take every signal pin from a list written
from release 3.2's final DEFs (``scripts/pin_list.py``, ``make
lowpower-pins``), after the level's own pin placement
(``flow/lib/pin_places.tcl``). ``make pins-check`` compares the final
levels' pins with those lists and refuses a partition with one pin moved
(``make pins-check-case``); CI runs it on the placed levels. In L5 both
levels' LEFs had release 3.2's signal and supply pins in the same order and
shapes, and the same sizes.

.. table:: Run L5 against run R8 (flow reports; setup at SS, hold at FF)

   ================================== ============ ============
   Figure                             R8           L5
   ================================== ============ ============
   Partition setup, hold              +12.8, +12.5 +14.6, +11.9
   Top setup, hold                    +16.0, +9.1  +8.4, +12.1
   Flat setup at SS, hold at FF       +10.3, +11.2 +9.3, +12.0
   Top overflow before, after repair  2, 4         1, 5
   Top islands, spares                189, 3,591   193, 3,667
   ================================== ============ ============

Run R8 therefore did not meet the release's pin rule, and run R9 repeats it
with release 3.2's pins.

9. The top's link and status inputs (runs L6 to L8)
===================================================

Run R9 (``release.rst``, section 26) took release 3.2's pins and missed
setup at the top's sign-off by 5.0 ps on two header inputs, ``hdr_data[781]``
to ``u_port_6`` and ``hdr_data[909]`` to ``u_port_7``. Sign-off counts their
budget from the register nearest the mean clock arrival on the extracted
top (a spare flop at 513.2 ps), and read them 13 ps worse than the flow's
last repair did.

L6 gave the last repair a setup margin of 25 ps in place of 15; the two
inputs stayed at -5.0 ps, since the flow still read them above that margin
less the difference. L7 kept 15 ps more on every link input (``hdr_*``,
``cred_*``, ``tx_ready``) from placement on, in the top's flow margins: the
top's sign-off slack passed at +16.1 ps, but flat timing then read the
status inputs into the top's west and east registers 2.4 ps short, since
it counts their budgets from the unit's mean arrival (488.7 ps), later than
the top's own registers' mean.

.. code-block:: text

   FAIL flat func  SS setup     -2.4 ps  tns      -7.6 ps
   Startpoint: stat_w_in[72] (input port clocked by core_clk)
   Endpoint: u_status.west_q[72]$_SDFF_PP0_
                      540.0 1028.7 v input external delay
                            1369.8   data arrival time
                            1367.4   data required time

L8 kept both: the link margin and a last repair at 25 ps. The top's
sign-off slack, electrical and clock checks passed (``--only``), and every
own check of the top with them.

.. table:: Runs L6 to L8 of the top (setup at SS, hold at FF)

   ====== =========================== ============ ============ ============
   Run    Change                      Flow         Sign-off     Flat
   ====== =========================== ============ ============ ============
   R9     release 3.2's pins          +8.4, +12.1  -5.0, +12.3  +9.3, +12.0
   L6     last repair at 25 ps        +8.2, +12.2  -5.0         --
   L7     link inputs 15 ps more      +15.6, +12.6 +16.1, +12.1 -2.4, +12.0
   L8     both                        +20.2, +12.6 +24.6, +12.1 +6.8, +12.0
   ====== =========================== ============ ============ ============
