..
   ===========================================================================
   release.rst : clean-checkout sign-off, releases 1.0, 1.1 and 2.0
   ===========================================================================

##################################
Sign-off from a clean checkout
##################################

1. Run R1
=========

Run R1 is ``make signoff RECORD=1`` on a fresh clone of commit ``0b7caff``
with an empty build folder. It rebuilt both levels from the RTL to GDS, ran
the sign-off command at each level with ``--record``, and then every own
check. It took 3,391 s of wall time on this machine (15 cores), and every step
passed.

.. table:: Steps of run R1

   ================ ======= ======= ===============================================
   Step             Time s  Result  Figures
   ================ ======= ======= ===============================================
   port-layout      92      pass    synthesis to GDS and routed views, 0 markers
   top-layout       189     pass    synthesis to merged GDS, 0 markers
   port-signoff     1,012   pass    SIGNOFF PASS rtu_port: 28 passed, 6 n/a
   top-signoff      1,899   pass    SIGNOFF PASS rtu_top: 29 passed, 5 n/a
   flat-timing      50      pass    func setup +52.8 ps (SS), hold +35.9 ps (SS),
                                    +11.6 ps (FF); shift setup +564.6 ps
   clock-report     0       pass    insertion 519.4 ps, skew 48.7 ps (SS)
   floorplan        2       pass    six targets at each level
   vt-report        0       pass    no SLVT; RVT 90.4% and 68.4%
   scan-sim         9       pass    8 and 73 chains shifted
   reset-sim        4       pass    no control output unknown after reset
   bench-sim        112     pass    36 of 36 four-state runs
   model-sim        1       pass    macro models pessimistic
   pictures         20      pass    ``doc/images``
   ================ ======= ======= ===============================================

The not-applicable checks are ``frozen`` (nothing is frozen), ``antenna``
(the kit has no antenna rules), ``rebuilt`` (no committed view is compared),
``faults`` (no project fault is listed) and ``record`` (written, not compared,
under ``--record``), and at the partition ``levels`` (it holds no hardened
block). ``runs/signoff.csv`` holds the figures that R1 recorded at both levels.

2. Figures of run R1
====================

The sign-off figures of each level are listed below, with the limit each is
held to.

.. table:: Sign-off figures of run R1

   ================================== ============= =========== ===========
   Figure                             Limit         rtu_port    rtu_top
   ================================== ============= =========== ===========
   Setup slack, func, SS              >= 0          +19.5 ps    +84.4 ps
   Hold slack, func, SS               >= 0          +24.1 ps    +43.3 ps
   Hold slack, func, FF               >= 0          +9.1 ps     +11.3 ps
   Setup slack, shift, SS             >= 0          +5,189.5 ps +573.6 ps
   Static IR drop, worse rail         0.5%, 2.5%    0.37%       2.34% (VSS)
   Power, workload, TT                                36.99 mW    305.4 mW
   Clock latency, own registers       220 ps        166.6 ps    460.2 ps
   Clock skew, own registers          40 ps         24.4 ps     37.7 ps
   Synthesized logic cells            66,000,       12,291      14,335
                                      36,000
   Mutants caught, all and control    85%, 70%      29 of 30,   27 of 30,
                                                    20 of 20    19 of 20
   Lines and branches covered         90%           100%, 100%  100%, 100%
   DRC and router markers             0             0, 0        0, 0
   ================================== ============= =========== ===========

The top's latency and skew count its own registers; over all 36,343
``core_clk`` flops of the unit, flat, the insertion is 519.4 ps (limit 600)
and the skew 48.7 ps (limit 100), with the eight partition clock pins at
315.3 ps and 0.4 ps apart (budgets 330 ps and 30 ps). The power and drop of
the SRAMs rest on typical views, so they are estimates.

The surviving mutants are the partition's lost reset on the lookup's
``e3_valid``, which the pipeline flushes within the first cycle of a reset
held for the specified 8 cycles, and at the top two that load the egress
next-entry register more often and two that enable an SRAM on a cycle whose
read is never used. Each is judged equivalent at the ports; none is proved.

3. Against run T6
=================

Run T6 was the top's committed layout of the previous revision, built by
restarting stages as the flow changed. Its whole sign-off run, started at the
beginning of this revision, was stopped after about 17 minutes, because the
build folder's layout files were rebuilt under it; T6 therefore got no
verdict. R1 rebuilds the same flow from nothing. Its partition is identical to
run B7 (the same DEF), and its top differs from T6 in detail.

.. table:: Top figures, T6 against R1

   =============================== ============ ============
   Figure                          T6           R1
   =============================== ============ ============
   Flow setup, SS, after the ECO   +66.3 ps     +75.6 ps
   Flow hold, SS and FF            +44.4, +12.5 +39.8, +11.8
   Sign-off setup, func, SS        +72.2 ps     +84.4 ps
   IR drop, VDD and VSS            2.28%, 2.34% 2.29%, 2.34%
   Insertion, all flops, flat SS   536.2 ps     519.4 ps
   Skew, all flops, flat SS        70.0 ps      48.7 ps
   =============================== ============ ============

A second rebuild of the same commit in another build folder gave DEF,
netlist, extraction and views identical to R1's, so the flow repeats exactly
with its pinned thread count.

4. Release 1.0
==============

Release 1.0 is commit ``d301169``: commit ``0b7caff`` of run R1 with the
sign-off record that R1 wrote (``runs/signoff.csv``), the hand-off target and
documents. None of the commits between them changes an input of a layout
stage or of sign-off other than the record, and make rebuilt nothing in R1's
build folder at ``d301169``. In that checkout and build folder, the release
runs below were made one after the other, and then ``make handoff``.

.. table:: Release runs at ``d301169``

   ================================================== ========= ====================================
   Run                                                Time s    Verdict
   ================================================== ========= ====================================
   ``signoff run signoff/rtu_port.toml --release``    873       SIGNOFF PASS rtu_port: 29 passed
   ``signoff run signoff/rtu_top.toml --release``     2,163     SIGNOFF PASS rtu_top: 30 passed
   ``make handoff``                                   --        every view of both levels present
   ================================================== ========= ====================================

Under ``--release`` the ``record`` check compares the run's figures with
``runs/signoff.csv`` and passed at both levels (17 and 18 figures within 2%),
so the release runs repeat R1's figures. The hand-off views were built from
these runs' databases: each level's ``signoff_verdict.txt`` names its run,
``verdict: PASS`` and ``release: True``.

5. Report excerpts
==================

The verdict lines of the release runs and the main items of the top's run are
given below.

.. code-block:: text

   SIGNOFF PASS rtu_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   slack setup/func/SS   0.084408 ns (at least 0), dec_ready[2] to u_port_2/dec_ready
   slack hold/func/SS    0.043306 ns (at least 0), u_cfg_decoder.word_1[26]$_DFF_P_/QN to u_cfg_decoder.wr_data_lower[25]$_DFF_P_/SI
   slack hold/func/FF    0.011259 ns (at least 0), u_status.stat_copy[955]$_SDFF_PP0_/QN to u_status.stat_copy[681]$_SDFF_PP0_/SI
   ir drop/VDD           2.2877 % (at most 2.5), 16 mV at u_port_1 (184.464, 65.157)
   ir drop/VSS           2.3439 % (at most 2.5), 16.4 mV at u_port_0 (65.232, 64.773)
   mutants all           90 % (at least 85), 27 of 30 caught
   mutants control       95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

   handoff: rtu_port: PASS, every view present
   handoff: rtu_top: PASS, every view present

6. Run R2 (release 1.1)
=======================

Run R2 is ``make signoff RECORD=1`` on a fresh clone of commit ``de11fa8``
with an empty build folder. It rebuilt release 1.0 to GDS, applied the
flow-hash ECO to both levels (``runs/rtu_eco.rst``), ran the sign-off command
on the ECO configurations ``rtu_port_eco`` and ``rtu_top_eco`` with
``--record``, and then every own check on the ECO levels. It took 3,623 s of
wall time, and every step passed. The top's sign-off overlapped a CI run in
another clone, which lengthened it.

.. table:: Steps of run R2

   ================ ======= ======= ===============================================
   Step             Time s  Result  Figures
   ================ ======= ======= ===============================================
   port-layout      113     pass    release 1.0 partition to GDS and routed views
   top-layout       206     pass    release 1.0 top to merged GDS
   eco-layout       100     pass    patched sources and synthesis, both ECO
                                    stages, their GDS and views
   port-signoff     887     pass    SIGNOFF PASS rtu_port_eco: 29 passed, 5 n/a
   top-signoff      2,112   pass    SIGNOFF PASS rtu_top_eco: 30 passed, 4 n/a
   flat-timing      50      pass    func setup +20.4 ps (SS), hold +35.9 ps (SS),
                                    +11.6 ps (FF); shift setup +564.6 ps
   clock-report     0       pass    insertion 519.4 ps, skew 48.6 ps (SS)
   floorplan        4       pass    six targets at each level, placed and ECO
   vt-report        1       pass    no SLVT; RVT 89.9% and 68.4%
   scan-sim         6       pass    8 and 73 chains shifted, ECO netlists
   reset-sim        2       pass    no control output unknown after reset
   bench-sim        115     pass    36 of 36 four-state runs, patched RTL,
                                    its synthesis and the ECO netlists
   model-sim        0       pass    macro models pessimistic
   mutant-proof     5       pass    partition survivor equal from reset
   flow-hash        1       pass    both tie-break runs fail on the 1.0 RTL
   pictures         21      pass    ``doc/images``, from the ECO GDS
   ================ ======= ======= ===============================================

The not-applicable checks are ``antenna`` (the kit has no antenna rules),
``rebuilt``, ``faults``, ``record`` (written under ``--record``) and, at the
partition, ``levels``. ``runs/signoff.csv`` holds the figures that R2
recorded for both ECO configurations, beside R1's.

The sign-off figures of each ECO level are listed below, with release 1.0's
(run R1) for comparison.

.. table:: Sign-off figures of run R2

   ================================== ============= ============= =============
   Figure                             Limit         rtu_port_eco  rtu_top_eco
                                                    (R1)          (R1)
   ================================== ============= ============= =============
   Setup slack, func, SS              >= 0          +18.1 ps      +24.5 ps
                                                    (+19.5)       (+84.4)
   Hold slack, func, SS               >= 0          +15.5 ps      +43.3 ps
                                                    (+24.1)       (+43.3)
   Hold slack, func, FF               >= 0          +2.4 ps       +11.3 ps
                                                    (+9.1)        (+11.3)
   Setup slack, shift, SS             >= 0          +5,127.2 ps   +573.6 ps
   Static IR drop, worse rail         0.5%, 2.5%    0.37%         2.35% (VSS)
   Power, workload, TT                              37.05 mW      305.9 mW
   Clock latency, own registers       220 ps        166.8 ps      460.2 ps
   Clock skew, own registers          40 ps         24.4 ps       37.7 ps
   Synthesized logic cells            66,000,       12,351        14,335
                                      36,000
   Cells added, moved                 168 and 4, 0  120, 0        2, 0
   Cells resized, nets rerouted                     0, 240        0, 4
   Mutants caught, all and control    85%, 70%      29 of 30,     27 of 30,
                                                    20 of 20      19 of 20
   Lines and branches covered         90%           100%, 100%    100%, 100%
   DRC and router markers             0             0, 0          0, 0
   ================================== ============= ============= =============

The ECO's new paths set the tightest figures. At the partition, the worst
hold path at both corners runs from ``hdr_data[114]`` through its new pin
buffer and one fold gate to ``e0_hash_bits[4]``. At the top, the worst setup
path ends at the partition pin ``u_port_5/hdr_data[1]``. The shift setup of
the partition starts at ``hdr_data[0]`` and now ends at a hash register.

The ``frozen`` check held every item at both levels with 0 changes: ports,
pins, pin order, outline, clock tree and placement (no cell of release 1.0
moved or removed). The excerpt below is from the run's reports.

.. code-block:: text

   SIGNOFF PASS rtu_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtu_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

   frozen placement      rtu_port_eco: 0 changes; rtu_top_eco: 0 changes
   figures rtu_port_eco  cells_added=120 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=240
   figures rtu_top_eco   cells_added=2 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4
   slack hold/func/FF    0.002394 ns (at least 0), hdr_data[114] to u_lookup.e0_hash_bits[4]$_DFF_P_/D
   slack setup/func/SS   0.024461 ns (at least 0), hdr_data[641] to u_port_5/hdr_data[1]
   mutants all           96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   ir drop/VSS           2.3477 % (at most 2.5), 16.4 mV at u_port_0 (65.232, 64.773)

The mutants check drew the same survivors as at release 1.0 (the partition's
``e3_valid`` reset, and the top's 0, 17, 24 and 94), whose answers are in
``mutant_survivors.rst``. ``make mutant-proofs`` ran on the patched RTL in R2.

R2 rebuilt release 1.0's layouts with DEFs identical to those of release 1.0
(run R1), and the ECO levels with DEFs identical to those of the development
build in another folder, so the ECO repeats exactly as well. In R2's checkout,
the own checks of release 1.0 also passed with ``RELEASE=1.0`` (flat func
setup +52.8 ps, 36 of 36 four-state runs, scan, reset and floorplan).

7. Release 1.1
==============

Release 1.1 is commit ``572ed22``: commit ``de11fa8`` of run R2 with the
sign-off record that R2 wrote, the pictures of the ECO layouts, a CI change
and documents. None of these is an input of a layout stage or of sign-off
other than the record. In R2's checkout and build folder at ``572ed22``, the
release runs below were made one after the other, and then ``make handoff``.

.. table:: Release runs at ``572ed22``

   ====================================================== ========= ========================================
   Run                                                    Time s    Verdict
   ====================================================== ========= ========================================
   ``signoff run signoff/rtu_port_eco.toml --release``    986       SIGNOFF PASS rtu_port_eco: 30 passed
   ``signoff run signoff/rtu_top_eco.toml --release``     2,049     SIGNOFF PASS rtu_top_eco: 31 passed
   ``make handoff``                                       --        every view of both levels present
   ====================================================== ========= ========================================

The ``record`` check passed at both levels (17 and 18 figures within 2% of
R2's). The hand-off views of release 1.1 come from the ECO levels and these
runs. The partition's abstract has the same 914 pins, shapes and size as
release 1.0's.

.. code-block:: text

   SIGNOFF PASS rtu_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   handoff: rtu_port: PASS, every view present
   handoff: rtu_top: PASS, every view present

8. Release 1.0 from the same checkout
=====================================

After the release runs, ``make signoff-1.0`` was run in R2's checkout at
``f7206b4`` and its build folder, in which R2 had rebuilt release 1.0. It
found both levels' layouts up to date, signed off ``rtu_port`` and
``rtu_top`` and ran every own check on release 1.0, with the released RTL and
testbench. It took 2,891 s, and all 14 steps passed.

.. code-block:: text

   SIGNOFF PASS rtu_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   record                17 and 18 of 17 and 18 items passed, against R1's figures
   14 passed, 0 failed

The ``record`` check compared both runs with R1's figures in
``runs/signoff.csv`` and passed, so the released levels sign off as they
did at release 1.0.

9. Release 1.1 from the release 2.0 checkout (run R4)
=====================================================

Release 2.0 changes the shared flow scripts: a level names its settings
folder, the constraints may be tightened by a level, and the last repair's
hold margin may be set by a level. Release 1.1's levels use none of these.
Run R4 shows that they build and sign off as before: ``make signoff-1.1`` on a
clean checkout of ``9e5e76b`` with an empty build folder rebuilt release 1.0
to GDS, applied the flow-hash ECO and signed off both ECO levels in 3,745 s.

.. code-block:: text

   SIGNOFF PASS rtu_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   15 passed, 1 failed

The four final DEFs (``rtu_port``, ``rtu_top``, ``rtu_port_eco`` and
``rtu_top_eco``) are byte-identical to R2's (``cmp``), and the ``record``
check found R2's figures again (setup +18.1 ps and +24.5 ps, hold at FF
+2.4 ps and +11.3 ps).

The failed step was the floorplan check of the top, which stopped with an
error in the check script itself (``can't read "core_utilization"``): the
compact targets had been added to the script for the partition alone. The
fix is in ``48e5142``. In R4's checkout updated to ``bc81b79``, whose layout
stages found R4's databases up to date, ``make RELEASE=1.1 floorplan-check``
passed all 28 lines, for the placed and the final levels.

After R4, the shared last-repair stage (``flow/lib/eco.tcl``) gained a call
of a level's ``eco_after_hold`` (``c7ec7a8``), which only the compact top
defines. To show that release 1.1 still rebuilds as before,
``make eco-sources eco-layout`` was run on clean checkouts of ``9e5e76b``
(R4's commit) and of ``c7ec7a8``, each with an empty build folder. The four
final DEFs of the two builds are byte-identical (``cmp``). No sign-off run
was repeated on them.

10. Run R3 (release 2.0)
========================

Run R3 is ``make signoff RECORD=1`` on a fresh clone of commit ``c7ec7a8``
with an empty build folder. It patched the sources, synthesized the patched
RTL for both compact levels, laid both out to GDS (``make compact-layout``),
ran the sign-off command on ``rtu_port_compact`` and ``rtu_top_compact``
with ``--record``, and then every own check on the compact levels. It took
2,038 s of wall time, and all 15 steps passed.

.. table:: Steps of run R3

   ================ ======= ======= ===============================================
   Step             Time s  Result  Figures
   ================ ======= ======= ===============================================
   sources          0       pass    patched RTL and testbench, bench runs
   compact-layout   205     pass    both compact levels, synthesis to GDS and
                                    views
   port-signoff     635     pass    SIGNOFF PASS rtu_port_compact: 28 passed,
                                    6 n/a
   top-signoff      1,088   pass    SIGNOFF PASS rtu_top_compact: 29 passed,
                                    5 n/a
   flat-timing      31      pass    func setup +16.6 ps (SS), hold +38.4 ps (SS),
                                    +13.1 ps (FF); shift setup +637.8 ps
   clock-report     0       pass    insertion 505.5 ps, skew 61.1 ps (SS);
                                    partition pins 297.5 ps, 3.3 ps apart
   floorplan        3       pass    seven targets at each level, placed and
                                    final
   vt-report        0       pass    no SLVT; RVT 91.1% and 69.6%
   scan-sim         5       pass    8 and 73 chains shifted, final netlists
   reset-sim        2       pass    no control output unknown after reset
   bench-sim        55      pass    36 of 36 four-state runs, patched RTL,
                                    compact synthesis and final netlists
   model-sim        0       pass    macro models pessimistic
   mutant-proof     2       pass    partition survivor equal from reset
   flow-hash        1       pass    both tie-break runs fail on the 1.0 RTL
   pictures         11      pass    ``doc/images/rtu_*_compact.png``
   ================ ======= ======= ===============================================

The not-applicable checks are ``frozen`` (the compact levels freeze
nothing), ``antenna`` (the kit has no antenna rules), ``rebuilt``,
``faults``, ``record`` (written under ``--record``) and, at the partition,
``levels``. ``runs/signoff.csv`` holds the figures that R3 recorded for both
compact configurations, beside those of R1 and R2.

.. table:: Sign-off figures of run R3

   ================================== ============= ================ ================
   Figure                             Limit         rtu_port_compact rtu_top_compact
   ================================== ============= ================ ================
   Die area (goal)                    9,450,        9,447.8 um2      113,370.6 um2
                                      114,700 um2
   Setup slack, func, SS              >= 0          +17.5 ps         +46.1 ps
   Hold slack, func, SS               >= 0          +38.3 ps         +37.4 ps
   Hold slack, func, FF               >= 0          +12.8 ps         +9.2 ps
   Setup slack, shift, SS             >= 0          +5,057.0 ps      +656.9 ps
   Static IR drop, VDD and VSS        0.5%, 2.5%    0.31%, 0.30%     1.72%, 1.48%
   Power, workload, TT                              37.15 mW         306.6 mW
   Clock latency and skew, own                      176.3 ps,        436.3 ps,
   registers                                        41.9 ps          36.3 ps
   Worst slew, func, SS               320 ps        --               261.6 ps
   Synthesized logic cells            66,000,       12,351           14,335
                                      36,000
   Wire length                                      107,839 um       895,358 um
   Mutants caught, all and control    85%, 70%      29 of 30,        27 of 30,
                                                    20 of 20         19 of 20
   Lines and branches covered         90%           100%, 100%       100%, 100%
   DRC and router markers             0             0, 0             0, 0
   ================================== ============= ================ ================

The tightest paths: at the partition, setup from ``dec_ready`` into the
decision queue's head register and hold at FF between two scan-linked
decision registers; at the top, setup from a header input to the partition
pin ``u_port_7/hdr_data[3]`` and hold at FF from ``scan_in[64]``. The
excerpt below is from the run's reports and log.

.. code-block:: text

   SIGNOFF PASS rtu_port_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtu_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   slack setup/func/SS   0.017533 ns (at least 0), dec_ready to u_decision.head[9]$_DFFE_PP_/D
   slack hold/func/FF    0.012754 ns (at least 0), u_decision.g_entry[6].stored_decision[37]$_DFF_P_/QN to u_decision.g_entry[10].stored_decision[37]$_DFF_P_/SI
   slack setup/func/SS   0.046103 ns (at least 0), hdr_data[899] to u_port_7/hdr_data[3]
   slack hold/func/FF    0.009245 ns (at least 0), scan_in[64] to u_status.stat_w_out[10]$_SDFF_PP0_/SI
   ir drop/VDD           0.30914 % (at most 0.5), 2.16 mV at u_egress.u_links.u_mem (90.58, 68.784)
   ir drop/VDD           1.72 % (at most 2.5), 12 mV at u_port_7 (385.128, 195.123)
   ir drop/VSS           1.4766 % (at most 2.5), 10.3 mV at u_port_1 (168.264, 59.373)
   goals die_area_um2    1.1337e+05 (at most 1.147e+05)
   PASS utilization  rtu_port_compact started at 64.5% (limit 66.0%), 7_eco at 71.8% (limit 75.0%) of 8627 um2
   PASS keep-outs    rtu_top_compact widest plain channel 11.23 um (most 12), central channel 38.88 um
   15 passed, 0 failed

The mutants check drew release 1.1's survivors (``mutant_survivors.rst``,
section 6). Both final DEFs of R3 are byte-identical to those of the
development build in another folder, on which sign-off's ``electrical`` and
``slack`` had been run with ``--only`` (``rtu_compact.rst``, C11).

First attempt. The first ``make signoff RECORD=1`` for release 2.0, on a
fresh clone of ``6da4cfe``, signed off the partition (SIGNOFF PASS
rtu_port_compact: 28 passed, with the figures above) but failed the top:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst hold21655/Y 0.3387 ns (at most 0.32), hold21654/Y 0.3235 ns (at most 0.32)
   SIGNOFF FAIL rtu_top_compact (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   failed steps: top-signoff
   14 passed, 1 failed

Every other check of the top passed, and every own check passed. The cause
and the fix (``c7ec7a8``) are in ``rtu_compact.rst``, C11; R3 is the run on
the fixed commit.

11. Release 2.0
===============

Release 2.0 is commit ``e0b5082``: commit ``c7ec7a8`` of run R3 with the
sign-off record that R3 wrote, the layout pictures of the compact levels,
documents, and one project row in ``signoff/pending`` (the requirements'
52% partition start, which the compact die goal cannot hold; the sign-off
command does not judge that row). None of these is an input of a layout
stage or of sign-off other than the record and the pending list. In R3's
checkout, fast-forwarded to ``e0b5082``, and its build folder, the release
runs below were made one after the other, and then ``make handoff``.

.. table:: Release runs at ``e0b5082``

   ========================================================== ========= ============================================
   Run                                                        Time s    Verdict
   ========================================================== ========= ============================================
   ``signoff run signoff/rtu_port_compact.toml --release``    527       SIGNOFF PASS rtu_port_compact: 29 passed
   ``signoff run signoff/rtu_top_compact.toml --release``     913       SIGNOFF PASS rtu_top_compact: 30 passed
   ``make handoff``                                           1         every view of both levels present
   ========================================================== ========= ============================================

The ``record`` check passed at both levels (17 and 18 figures within 2% of
R3's). The hand-off views of release 2.0 come from the compact levels and
these runs; the partition's abstract is 97.2 um square, with the same 914
pins (912 signal pins and the two supplies) as release 1.1's, and the top's
is 444.8 x 254.88 um.

.. code-block:: text

   SIGNOFF PASS rtu_port_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   handoff: rtu_port: PASS, every view present
   handoff: rtu_top: PASS, every view present

12. Release 1.0 from the release 2.0 checkout
=============================================

After the release runs of release 2.0, ``make signoff-1.0`` was run at
``2217f33`` in a development checkout whose build folder held release 1.0's
layouts, rebuilt in this folder from an empty start by ``make eco-sources
eco-layout`` at the same content (their DEFs are those of section 9). It
signed off ``rtu_port`` and ``rtu_top`` and ran every own check on release
1.0 in 1,757 s, and all 13 steps passed; the ``record`` check found R1's
figures again at both levels.

.. code-block:: text

   SIGNOFF PASS rtu_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   record                17 and 18 items passed, against R1's figures
   13 passed, 0 failed

13. Run R5 (release 3.0)
========================

Run R5 is ``make signoff RECORD=1`` on a fresh clone of commit ``38749a0``
with an empty build folder. It patched the sources, wrote the design files
at 1.0 ns, synthesized both 1 GHz levels at 1.0 ns, laid both out to GDS
(``make speed-layout``), ran the sign-off command on ``rtu_port_1ghz`` and
``rtu_top_1ghz`` with ``--record``, and then every own check on the 1 GHz
levels. It took 1,936 s of wall time, and all 15 steps passed.

.. table:: Steps of run R5

   ================ ======= ======= ===============================================
   Step             Time s  Result  Figures
   ================ ======= ======= ===============================================
   sources          1       pass    patched RTL and testbench, design files at
                                    1.0 ns
   speed-layout     169     pass    both 1 GHz levels, synthesis to GDS and views
   port-signoff     513     pass    SIGNOFF PASS rtu_port_1ghz: 28 passed, 6 n/a
   top-signoff      1,121   pass    SIGNOFF PASS rtu_top_1ghz: 29 passed, 5 n/a
   flat-timing      34      pass    func setup +9.7 ps (SS), hold +33.4 ps (SS),
                                    +12.7 ps (FF); shift setup +601.8 ps
   clock-report     0       pass    insertion 503.7 ps, skew 63.8 ps (SS);
                                    partition pins 295.9 ps, 2.8 ps apart
   floorplan        3       pass    seven targets at each level, placed and
                                    final
   vt-report        0       pass    no SLVT; RVT 87.0% and 66.3%
   scan-sim         5       pass    8 and 73 chains shifted, final netlists
   reset-sim        2       pass    no control output unknown after reset
   bench-sim        69      pass    36 of 36 four-state runs at 1.0 ns, patched
                                    RTL, 1 GHz synthesis and final netlists
   model-sim        0       pass    macro models pessimistic
   mutant-proof     3       pass    partition survivor equal from reset
   flow-hash        1       pass    both tie-break runs fail on the 1.0 RTL
   pictures         15      pass    ``doc/images/rtu_*_1ghz.png``
   ================ ======= ======= ===============================================

The not-applicable checks are those of R3. ``runs/signoff.csv`` holds the
figures that R5 recorded for both 1 GHz configurations, beside those of R1,
R2 and R3.

.. table:: Sign-off figures of run R5

   ================================== ============= ================ ================
   Figure                             Limit         rtu_port_1ghz    rtu_top_1ghz
   ================================== ============= ================ ================
   Clock                              1.0 ns        1.0 ns           1.0 ns
   Die area (goal)                    9,450,        9,447.8 um2      113,370.6 um2
                                      114,700 um2
   Setup slack, func, SS              >= 0          +16.4 ps         +20.0 ps
   Achieved minimum period, SS                      983.6 ps         980.0 ps
   Hold slack, func, SS               >= 0          +31.5 ps         +42.4 ps
   Hold slack, func, FF               >= 0          +12.7 ps         +12.3 ps
   Setup slack, shift, SS             >= 0          +5,098.4 ps      +619.6 ps
   Static IR drop, VDD and VSS        0.5%, 2.5%    0.34%, 0.34%     1.91%, 1.64%
   Power, workload, TT                              41.18 mW         340.2 mW
   Leakage, TT                                      0.78 mW          6.25 mW
   Clock latency and skew, own                      169.3 ps,        428.0 ps,
   registers                                        43.5 ps          23.7 ps
   Synthesized logic cells            66,000,       12,396           14,578
                                      36,000
   Wire length                                      109,726 um       906,471 um
   Mutants caught, all and control    85%, 70%      29 of 30,        27 of 30,
                                                    20 of 20         19 of 20
   Lines and branches covered         90%           100%, 100%       100%, 100%
   DRC and router markers             0             0, 0             0, 0
   ================================== ============= ================ ================

The unit's power and leakage include its eight partitions. Flat timing of
the unit meets setup at SS with +9.7 ps (achieved minimum period 990.3 ps).
The excerpt below is from the run's reports and log.

.. code-block:: text

   SIGNOFF PASS rtu_port_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtu_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   slack setup/func/SS   0.016415 ns (at least 0), tx_ready to u_egress.g_vl[4].u_vl.u_next_gate.u_icg/ENA
   slack hold/func/FF    0.012653 ns (at least 0), u_decision.dec_port[3]$_SDFFE_PP0P_/QN to u_decision.g_entry[1].stored_decision[25]$_DFF_P_/SI
   slack setup/func/SS   0.020035 ns (at least 0), hdr_data[643] to u_port_5/hdr_data[3]
   slack hold/func/FF    0.012329 ns (at least 0), u_cfg_decoder.word_1[9]$_DFF_P_/QN to u_cfg_decoder.word_0[9]$_DFF_P_/SI
   ir drop/VDD           0.34314 % (at most 0.5), 2.4 mV at u_egress.u_links.u_mem (90.58, 68.784)
   ir drop/VDD           1.906 % (at most 2.5), 13.3 mV at u_port_7 (385.128, 195.123)
   ir drop/VSS           1.6381 % (at most 2.5), 11.5 mV at u_port_1 (168.264, 59.373)
   goals die_area_um2    1.1337e+05 (at most 1.147e+05)
   PASS flat func  SS setup      9.7 ps  tns       0.0 ps
   PASS clock SS insertion  503.7 ps at u_port_0/u_egress.g_vl[0].u_vl.next_desc_q[7]$_DFF_P_/CLK (limit 600 ps, 36343 flops)
   PASS utilization  rtu_port_1ghz started at 64.5% (limit 66.0%), 7_eco at 72.0% (limit 75.0%) of 8627 um2
   15 passed, 0 failed

The mutants check drew release 2.0's survivors (``mutant_survivors.rst``,
section 7). The top's global route ended 2 tracks over the adjusted
capacity on 2 gcell edges (GRT-9010, with free tracks on both), as in
``rtu_1ghz.rst``, G7; detailed routing and sign-off's ``routing`` found no
violation.

14. Release 3.0
===============

Release 3.0 is commit ``37d25ea``: commit ``38749a0`` of run R5 with the
sign-off record that R5 wrote, the layout pictures of the 1 GHz levels and
documents (``c97f360``), and a change of the hand-off script, which takes a
level's own constraints, so that the 1 GHz levels hand off their 1.0 ns
constraints (``37d25ea``). None of these is an input of a layout stage or of
sign-off other than the record. In R5's checkout, fast-forwarded to
``37d25ea``, and its build folder, the release runs below were made one
after the other, and then ``make handoff``. A first start of the release
runs at ``c97f360`` was stopped after a few minutes, once the hand-off
script was found to take the 900 MHz constraints; it gave no verdict.

.. table:: Release runs at ``37d25ea``

   ========================================================== ========= ============================================
   Run                                                        Time s    Verdict
   ========================================================== ========= ============================================
   ``signoff run signoff/rtu_port_1ghz.toml --release``       457       SIGNOFF PASS rtu_port_1ghz: 29 passed
   ``signoff run signoff/rtu_top_1ghz.toml --release``        905       SIGNOFF PASS rtu_top_1ghz: 30 passed
   ``make handoff``                                           5         every view of both levels present
   ========================================================== ========= ============================================

The ``record`` check passed at both levels (17 and 18 figures within 2% of
R5's). The hand-off views of release 3.0 come from the 1 GHz levels and
these runs: the partition's abstract is 97.2 um square with 914 pins (912
signal pins and the two supplies), the top's is 444.8 x 254.88 um, and the
constraints handed off are ``rtu_port_1ghz_func.sdc`` and
``rtu_top_1ghz_func.sdc``, under the names ``rtu_port_func.sdc`` and
``rtu_top_func.sdc``, with the shift constraints of release 2.0.

.. code-block:: text

   SIGNOFF PASS rtu_port_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rtu_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   handoff: rtu_port: PASS, every view present
   handoff: rtu_top: PASS, every view present

15. Release 2.0 from the release 3.0 checkout
=============================================

On a fresh clone of ``38749a0``, the commit of run R5, with an empty build
folder, ``make eco-sources compact-layout`` (4 threads, 187 s) rebuilt both
compact levels from synthesis. Their final DEFs are byte-identical (``cmp``)
to R3's. ``make signoff-2.0`` then ran in the same clone: the layouts were up
to date, so it ran the sign-off command at ``rtu_port_compact`` and
``rtu_top_compact`` and every own check on release 2.0, in 1,709 s, and all
15 steps passed. The ``record`` check found R3's figures at both levels, and
the layout pictures that it drew equal the committed ones.

.. code-block:: text

   rtu_port_compact  final.def  9f5df165c205f584...  identical to R3's
   rtu_top_compact   final.def  a453d11624651624...  identical to R3's
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rtu_port_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rtu_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS flat func  SS setup     16.6 ps  tns       0.0 ps
   15 passed, 0 failed

The power reports of this run also split R3's power at TT: 36.37 mW
dynamic and 0.78 mW leakage in the partition, and 300.4 mW and 6.24 mW for
the unit (plan, section 15.10).

16. Releases 1.1 and 1.0 from the release 3.0 checkout
======================================================

Release 3.0 changed three stages of the shared library that releases 1.1
and 1.0 also use: the session setup (``func_sdc``), the clock stage, which
reads the constraints again through it, and the last repair
(``eco_setup_margin``, 3 ps if unset). A level of either release sets
neither variable, so its stages run the same commands. On a fresh clone of
``b87a461`` with an empty build folder, ``make rtu_port-gds
rtu_port-routed-views build/rtu_top/final.gds`` and then ``make eco-sources
eco-layout`` (4 threads, 259 s) rebuilt release 1.0 and release 1.1's ECO.
The four final DEFs are byte-identical (``cmp`` and SHA-256) to those of
the development build folder from before the change: release 1.0's, built
there for the run of section 12, and release 1.1's, built there by ``make
eco-sources eco-layout`` at the release 2.0 checkout. No sign-off run was
repeated on them.

.. code-block:: text

   rtu_port      125c3da9c8df1ed6...  identical
   rtu_top       e0ba655f314dd692...  identical
   rtu_port_eco  3a836dc1e9a8d1d6...  identical
   rtu_top_eco   e9405372a803de47...  identical

17. Run R6 (release 3.1)
========================

Run R6 is ``make signoff RECORD=1`` on a fresh clone of commit ``d2a1036``
with an empty build folder. It patched the sources, wrote the design files
of the spare levels, synthesized both levels at 1.0 ns, laid both out to GDS
with their spare stages (``make spare-layout``), ran the sign-off command on
``rtu_port_spare`` and ``rtu_top_spare`` with ``--record``, and then every
own check on the spare levels. It took 1,357 s of wall time, and all 15
steps passed. Its layouts equal those of run K9 (``rtu_spare.rst``).

.. table:: Steps of run R6

   ================ ======= ======= ===============================================
   Step             Time s  Result  Figures
   ================ ======= ======= ===============================================
   sources          1       pass    patched RTL and testbench, design files at
                                    1.0 ns
   spare-layout     128     pass    both spare levels, synthesis to GDS and views
   port-signoff     378     pass    SIGNOFF PASS rtu_port_spare: 28 passed, 6 n/a
   top-signoff      766     pass    SIGNOFF PASS rtu_top_spare: 29 passed, 5 n/a
   flat-timing      17      pass    func setup +12.9 ps (SS), hold +36.1 ps (SS),
                                    +12.4 ps (FF); shift setup +632.1 ps
   clock-report     1       pass    insertion 514.6 ps, skew 60.8 ps (SS) over
                                    36,792 flops, spare flops included;
                                    partition pins 306.6 ps, 3.5 ps apart
   floorplan        3       pass    eight targets at each level, the spares
                                    among them, placed and final
   vt-report        0       pass    no SLVT; RVT 87.7% and 66.8%
   scan-sim         3       pass    8 and 73 chains shifted through the spare
                                    flops, placed and final netlists
   reset-sim        2       pass    no control output unknown after reset,
                                    spares in
   bench-sim        47      pass    36 of 36 four-state runs at 1.0 ns, patched
                                    RTL, synthesis and final netlists
   model-sim        0       pass    macro models pessimistic
   mutant-proof     2       pass    partition survivor equal from reset
   flow-hash        0       pass    both tie-break runs fail on the 1.0 RTL
   pictures         10      pass    ``doc/images/rtu_*_spare.png``
   ================ ======= ======= ===============================================

The not-applicable checks are those of R5. ``runs/signoff.csv`` holds the
figures that R6 recorded for both spare configurations, beside those of R1,
R2, R3 and R5. The pictures were drawn again with the islands marked, by
the picture script of ``7681839``, from R6's GDS and track reports.

.. table:: Sign-off figures of run R6

   ================================== ============= ================ ================
   Figure                             Limit         rtu_port_spare   rtu_top_spare
   ================================== ============= ================ ================
   Clock                              1.0 ns        1.0 ns           1.0 ns
   Die area (goal)                    9,450,        9,447.8 um2      113,370.6 um2
                                      114,700 um2
   Setup slack, func, SS              >= 0          +13.6 ps         +25.1 ps
   Achieved minimum period, SS                      986.4 ps         974.9 ps
   Hold slack, func, SS               >= 0          +36.1 ps         +45.5 ps
   Hold slack, func, FF               >= 0          +12.8 ps         +12.3 ps
   Setup slack, shift, SS             >= 0          +5,115.6 ps      +639.4 ps
   Static IR drop, VDD and VSS        0.5%, 2.5%    0.34%, 0.34%     1.91%, 1.64%
   Power, workload, TT                              41.28 mW         341.8 mW
   Leakage, TT                                      0.78 mW          6.25 mW
   Clock latency and skew, own                      171.7 ps,        440.0 ps,
   registers                                        47.2 ps          28.1 ps
   Synthesized logic cells            66,000,       12,396           14,578
                                      36,000
   Placed cells                                     17,758           31,953
   Wire length                                      112,606 um       941,083 um
   Mutants caught, all and control    85%, 70%      29 of 30,        28 of 30,
                                                    20 of 20         19 of 20
   Lines and branches covered         90%           100%, 100%       100%, 100%
   DRC and router markers             0             0, 0             0, 0
   ================================== ============= ================ ================

The unit's power and leakage include its eight partitions. The excerpt below
is from the run's reports and log.

.. code-block:: text

   SIGNOFF PASS rtu_port_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rtu_top_spare: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   slack setup/func/SS   0.013589 ns (at least 0), scan_in[7] to u_egress.g_vl[6].u_vl.head_desc_q[15]$_DFF_P_/SI
   slack hold/func/FF    0.012771 ns (at least 0), u_cfg.g_entry[1].data[2]$_DFF_P_/QN to u_cfg.g_entry[0].data[2]$_DFF_P_/SI
   slack setup/func/SS   0.025057 ns (at least 0), hdr_data[224] to u_port_1/hdr_data[96]
   slack hold/func/FF    0.012278 ns (at least 0), u_status.stat_copy[691]$_SDFF_PP0_/QN to u_status.stat_copy[687]$_SDFF_PP0_/SI
   ir drop/VDD           0.34314 % (at most 0.5), 2.4 mV at u_egress.u_links.u_mem (90.58, 68.784)
   ir drop/VDD           1.9113 % (at most 2.5), 13.4 mV at u_port_7 (385.128, 195.123)
   ir drop/VSS           1.642 % (at most 2.5), 11.5 mV at u_port_1 (168.264, 59.373)
   PASS flat func  SS setup     12.9 ps  tns       0.0 ps
   PASS clock SS skew        60.8 ps, earliest 453.8 ps at spare_i046_flop_r/CLK (limit 100 ps)
   PASS spares       rtu_port_spare 696 spares in 29 islands (3.9% of 17758 cells), 29 flops; ...
                     worst distance gate 16.4 um (reach 20), flop 15.7 um (reach 40); track use at most 0.79
   PASS spares       rtu_top_spare 4123 spares in 217 islands (12.9% of 31953 cells), 217 flops; ...
                     worst distance gate 16.6 um (reach 20), flop 15.5 um (reach 40); track use at most 0.98
   15 passed, 0 failed

Equivalence with the synthesized netlist (``equiv``) and with the patched
RTL (``rtl``), the structure check and the gate-level simulation took the
spare cells with no entry in either configuration: the spares' outputs are
unread, their inputs tied, and the spare flops hold a tied value in
function mode. The mutants check drew release 3.0's partition survivor and
top survivors 0, 24 and 94; top mutant 17 was set aside by rule as a change
of a RAM's idle pins and redrawn (``mutant_survivors.rst``, section 8). The
top's global route ended 4 tracks over the adjusted capacity before its
repair and 13 after it (GRT-9010, with free tracks on all), at the
partitions' pin edges; detailed routing and sign-off's ``routing`` found no
violation.
