===============================
Top clock tree and routing
===============================

1. Runs
=======

The top was taken from its placed database through its own clock trunk,
routing, fill, extraction and an ECO on the extraction to GDS, on the routed
partition's views. Slacks are the flow's own reports at SS (setup) and at SS
and FF (hold). Runs 2 and 4 were made in a scratch build and stopped at
global route. Run 6 is the committed layout.

.. table:: Top runs after placement

   === ============================== ============ ======= ======= =============== =========== ======= ============
   Run Change                         Stage        WNS ps  TNS ps  Hold ps         Overflow    Router  Design area
                                                                   (SS / FF)       (tracks)    markers um2 (util)
   === ============================== ============ ======= ======= =============== =========== ======= ============
   1   own trunk, layer adjustment    clock        +11.0   0.0     +35.5 / +9.9                not run 96934 (74%)
       0.25, crosstalk repair on      global route -7.0    -7.0    +34.1 / +12.2   3183
   2   layer adjustment 0.10          global route +21.7   0.0     +39.1 / +12.8   26          not run not kept
   3   crosstalk repair off           global route +11.3   0.0     +38.9 / +12.5   4           180     not kept
                                      finish       +40.3   0.0     +35.8 / +9.1
   4   trunk on ``BUFx16f``, 150 um   global route +14.9   0.0     +40.7 / +10.6   3           not run not kept
       apart (not taken)
   5   M9 strip shapes end at their   ECO          +40.3   0.0     +35.8 / +11.8   4           0       97029 (74%)
       straps
   6   M7 over the partitions at      ECO          +66.3   0.0     +44.4 / +12.5   13          0       97075 (74%)
       5.4 um
   === ============================== ============ ======= ======= =============== =========== ======= ============

Design area counts cells, taps and the eight partitions, without fill.
Overflow is counted against the adjusted capacity, in tracks, at the end of
the stage; in runs 2 to 5 every edge over it still had free tracks.

2. Clock tree
=============

The trunk is built by script (``flow/rtu_top/clock.tcl``) and the top's own
registers hang on a tree below a tap at the channel's centre. With the gated
nets given to the tree builder, the 164 registers behind the five clock
gates came out about 95 ps after the rest (597 ps against 501 ps at SS on
the placement). Each gate was moved up the tree to the net that makes up
for its own delay and tree, and all five took the same net:

.. code-block:: text

   clock: u_cfg_decoder.u_word_0_gate.u_icg on clknet_2_0_0_clock_tap_net (326.1 ps, wanted 325.3 ps)
   clock: partition pins at 295.2 ps (slew 24.0 ps), their registers at 482.9 ps
   clock: 4 delay buffers, top registers at 484.8 ps

The global routes priced the trunk about 70 ps slower than the placement
(partition pins at 361 to 363 ps), which run 4 answered with stronger
buffers further apart (335 to 343 ps, but 7.4 ps between pins). The
extraction of run 3 put the pins of the committed trunk at 318.9 to 321.6 ps,
within the budget of 330 ps, so run 4 was not taken. The flat run of run 6
gives these figures at SS.

.. table:: Clock tree of run 6 at SS, flat (ps)

   ========================================== =============== =====
   Figure                                     Value           Limit
   ========================================== =============== =====
   Latest partition clock pin                 315.8           330
   Skew between partition clock pins          5.4             30
   Top's own flops                            489.8 to 536.2
   Insertion, latest of 36,343 flops          536.2           600
   Skew over all flops                        70.0            100
   ========================================== =============== =====

The latest flop is a configuration register behind a clock gate, and the
earliest (466.2 ps) is in ``u_port_7``. Run 5 had 51.9 ps of skew, with the
same tree placed a little differently.

3. Routing and grid
===================

Run 1 overflowed in the channel's middle, between x = 200 and 280 um, on
the horizontal layers (M4 and M6 most), which are the only ones that cross
the channel lengthwise:

.. code-block:: text

   GRT-9038 Overflow: 2154 tracks on 2094 gcell edges, 867 edges short of tracks.
   RSZ-9972 Found 14912 net(s) into or over blocks that need sharper edges.
   RSZ-0038 Inserted 16266 buffers in 14899 nets.
   GRT-0752 Incremental routing of 0 nets left an overflow of 3183.

The top's cells fill about a tenth of the core outside the partitions, so
its routes can use the layers more fully than the partition's. At an
adjustment of 0.10 the routes before repair were 5 tracks over. The repair's
crosstalk buffering, on every net into or over a partition, is asked for by
no limit and was turned off (run 3). The repair then added 23 buffers.

Detailed routing of run 3 left 180 markers, every one a min step on M9 at
y = 2.15 um. The wide M9 shapes over the south strip started at the core's
edge (2.160 um) while their straps start at 2.151 um, a 9 nm step at both
sides of each strap. In run 5 each wide shape ends at its strap's own end,
and the route closed with no marker.

The whole sign-off run of run 5 failed ``ir`` alone among the layout
checks, with each partition drawing the 36.9 mW of its own sign-off run in
place of the 25 mW that the floorplan's estimate had assumed:

.. code-block:: text

   fail drop/VDD: 2.5743 % (at most 2.5), 18 mV at u_port_1 (184.464, 65.157)
   fail drop/VSS: 2.5327 % (at most 2.5), 17.7 mV at u_port_0 (65.232, 64.773)

The top's own cells dropped at most 6 mV, and the rest lay between the M8
mesh and the partitions' M6 pins: the 180 via stacks from M7 into each
partition's VDD pins carried up to 2.1 mA each against a mean of 0.3 mA. Run
6 puts the M7 straps over the partitions at 5.4 um, which doubles those
stacks. The flow's estimate fell from 1.27% to 0.85% with the same power,
and sign-off's drop to 2.28% (VDD) and 2.34% (VSS).

4. Flat timing
==============

``make flat-timing`` on run 6 gives these slacks over the top and its eight
partitions together.

.. table:: Flat timing of run 6 (ps)

   ====== ============ =========== ===========
   Mode   Setup (SS)   Hold (SS)   Hold (FF)
   ====== ============ =========== ===========
   func   +52.8        +35.9       +11.6
   shift  +480.4       +35.9       +11.6
   ====== ============ =========== ===========

5. Sign-off
===========

The whole sign-off run of run 5 passed every check but ``ir``. Run 6 was
then checked by groups of checks with the same configuration, since a whole
run takes about 70 minutes, most of it in ``drc``. Every group passed, so
run 6 is not yet signed off by one whole run. The table gives the figures of
both.

.. table:: Sign-off of runs 5 and 6

   ============================ ============================ ============================
   Check or figure              Run 5, whole run             Run 6, by groups
   ============================ ============================ ============================
   Setup slack                  +62.0 ps (func, SS)          +72.2 ps (func, SS)
   Hold slack                   +5.2 ps (func, FF)           +12.0 ps (func, FF)
   Clock latency, skew          472 ps, 36.1 ps              473 ps, 41.3 ps
   Port skew, clock slew        14.8 ps, 27.1 ps             16.1 ps, 29.6 ps
   IR drop                      2.57% VDD, 2.53% VSS (fail)  2.28% VDD, 2.34% VSS
   Power                        305 mW, 295.5 mW in the      305 mW
                                partitions
   Router markers               0                            0
   drc                          pass (275 of 1,372 windows)  pass (275 of 1,372 windows)
   lvs, routing, grid, macros   pass                         pass
   Logic (equiv, rtl,           pass                         pass
   structure), gatesim, levels
   Function (design, bench,     pass                         not run again (same RTL
   coverage, mutants), goals                                 and bench)
   ============================ ============================ ============================

The latency and skew that sign-off gives count the top's own registers
alone, not the partitions' registers, which ``make clock-report`` covers.
Sign-off times the partitions by their routed views, which its
configuration names (``port_views``); at the time of run 6 a make target
copied them over the placed views, which a run started without that step
would not have read.
Power and drop rest on the partitions' own sign-off power, whose SRAM part
comes from typical-only models, so both are estimates.

The ``drc`` windows of run 6 held two ``M3.A.1`` markers that run 5 did not
have. Each is a router patch on M3 (18 x 18 nm) that lies in a window's
margin, where the window's cut took the patch but not the wire and via that
it joins, so sign-off does not count it.

6. Not checked
==============

No whole sign-off run was made of run 6, the committed layout. Its ``drc``
covered a fifth of the die's windows, as every run does. The partitions are
timed in sign-off by their routed views, and flat only by
``make flat-timing``. Power and IR rest on the SRAMs' typical views and are
estimates.

A whole run of run 6 was started after these group runs. When this record
was committed it had passed 25 checks (lock, size, structure, design,
placement, equiv, crossings, grid, parasitics, electrical, corners, slack,
rtl, lvs, coverage, routing, macros, power, bench, ir, clocks, exceptions,
constrained, sdc and gatesim), with ``mutants``, ``drc``, ``levels``,
``goals`` and ``record`` still running. Its verdict was not reached, so the
top is not signed off yet.


That whole run was stopped later, when the build folder's layouts were
rebuilt under it, so run 6 never reached a verdict. The top was then signed
off by run R1, ``make signoff`` from a clean checkout, whose layout is a
rebuild of the same flow (``release.rst``).
