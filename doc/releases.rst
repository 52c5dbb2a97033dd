..
   ===========================================================================
   releases.rst : releases of the unit and their evidence
   ===========================================================================

###########################
Altais-RTU releases
###########################

1. Releases
===========

Every release of the unit is built and run through sign-off from one
checkout, and each passes but release 3.2's top (section 4.3). Each release
has its own sign-off levels, its RTL and testbench patches in ``eco/``, its
``make`` target and its record of runs in ``runs/release.rst``. Releases
5.0, 4.0, 3.2, 3.1 and 3.0 run at 1 GHz and releases 2.0, 1.1 and 1.0 at
900 MHz. The table below lists them, with the run that made each release's
figures and the last evidence that the release still rebuilds. Sections
cited as ``release.rst`` are those of ``runs/release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 7 9 9 15 22 10 28

   * - Release
     - Commit
     - Run
     - Levels
     - What changed
     - Target
     - Rebuilt from a later checkout
   * - 5.0
     - ``b75221a``
     - R11 at ``27c98da``; release runs REL9
     - ``rtu_port_8k``, ``rtu_top_8k``
     - forwarding table of 8,192 entries in four 256x128 banks a partition,
       new outlines at the 52% start (plan, section 19)
     - ``make signoff``
     - the release itself (release.rst, sections 29 and 30)
   * - 4.0
     - ``811ac6a``
     - R10 at ``3c13a07``; REL7
     - ``rtu_port_lowpower``, ``rtu_top_lowpower``
     - SRAM clocks gated on each access (plan, section 18)
     - ``make signoff-4.0``
     - R10a, clean checkout of ``a806ade``: synthesized netlists and final
       DEFs byte-identical to R10's, SIGNOFF PASS at both levels with R10's
       figures, 19 of 19 steps (release.rst, section 31)
   * - 3.2
     - ``c2e9a66``
     - R7 at ``686a12a``
     - ``rtu_port_metal``, ``rtu_top_metal``
     - queue depth rounded up, in metal alone on ten spares of release 3.1
       (plan, section 17)
     - ``make signoff-3.2``
     - R7a, clean checkout of ``bcc1894``: the four final DEFs of releases
       3.1 and 3.2 byte-identical to R7's, SIGNOFF PASS at the partition
       and SIGNOFF OPEN at the top on its two ``tool:`` rows, as in R7, 18
       of 18 steps (``runs/rtu_lowpower.rst``, section 6)
   * - 3.1
     - ``37ef34c``
     - R6
     - ``rtu_port_spare``, ``rtu_top_spare``
     - spare cells at both levels (plan, section 16)
     - ``make signoff-3.1``
     - ``make spare-layout`` on a clean checkout of release 5.0's work:
       final DEFs byte-identical to R7's (``runs/rtu_8k.rst``, section 6);
       R7 rebuilt them byte-identical to R6's and ``make signoff-3.1``
       found R6's figures (release.rst, section 23)
   * - 3.0
     - ``37d25ea``
     - R5
     - ``rtu_port_1ghz``, ``rtu_top_1ghz``
     - 1 GHz in release 2.0's outlines (plan, section 15)
     - ``make signoff-3.0``
     - clean checkout of ``d2a1036`` (release 3.1's R6): final DEFs
       byte-identical to R5's, SIGNOFF PASS at both levels with R5's
       figures, 15 of 15 steps (release.rst, section 19)
   * - 2.0
     - ``e0b5082``
     - R3
     - ``rtu_port_compact``, ``rtu_top_compact``
     - compact outlines, partition die of 9,450 um2 at most (plan, section
       14)
     - ``make signoff-2.0``
     - clean checkout of ``d2a1036``: final DEFs byte-identical to R3's,
       no sign-off repeated (release.rst, section 20); clean checkout of
       ``38749a0``: SIGNOFF PASS at both levels with R3's figures
       (section 15)
   * - 1.1
     - ``572ed22``
     - R2 at ``de11fa8``
     - ``rtu_port_eco``, ``rtu_top_eco``
     - flow hash's tie-break index over every flow-field bit, by ECO on
       release 1.0's layouts (``runs/rtu_eco.rst``)
     - ``make signoff-1.1``
     - clean checkout of ``d2a1036``: final DEFs byte-identical, no
       sign-off repeated (release.rst, section 20); R4, clean checkout of
       ``9e5e76b``: SIGNOFF PASS at both levels with R2's figures
       (section 9)
   * - 1.0
     - ``d301169``
     - R1 at ``0b7caff``
     - ``rtu_port``, ``rtu_top``
     - first release
     - ``make signoff-1.0``
     - clean checkout of ``d2a1036``: final DEFs byte-identical, no
       sign-off repeated (release.rst, section 20); SIGNOFF PASS with R1's
       figures at ``2217f33`` (section 12)

Releases 3.0, 2.0, 1.1 and 1.0 were last rebuilt from release 3.1's
checkout. Releases 3.2, 4.0 and 5.0 changed stages that they use only by
settings that their own levels do not set, so they take the same paths
through the changed scripts as release 3.1, which was rebuilt from release
5.0's checkout.

Each release keeps its layout pictures in ``doc/images``: ``rtu_port_8k.png``
and ``rtu_top_8k.png`` (5.0), ``rtu_*_lowpower.png`` (4.0),
``rtu_*_metal*.png`` (3.2), ``rtu_*_spare.png`` (3.1), ``rtu_*_1ghz.png``
(3.0), ``rtu_*_compact.png`` (2.0), and ``rtu_port.png`` and ``rtu_top.png``
(1.0 and 1.1). ``make images`` draws them from the routed GDS, with the
spare islands marked from release 3.1 on and the SRAM clock gates from
release 4.0 on. Release 5.0's top shows the clock trunk (yellow) from the
south-west corner to the four columns, and release 3.2's pictures show the
used spares and the fix's wires.

2. Release 5.0
==============

2.1 Function and layout
-----------------------

Release 5.0 is release 4.0's function, the SRAM clock gates, the flow hash
and the rounded-up queue depth included, with a forwarding table of 8,192
entries in four 256x128 banks a partition (plan, section 19). A
configuration row takes four words, and the partition's write bus carries
it as two writes (Altais-RTU interface, sections 6.1, 11.1 and 11.4). Both
levels are laid out anew in outlines at the requirements' 52% start, with
spare cells. The plan's section 19 was reviewed before the first layout run
(``doc/design_review.rst``, W1 to W6). The layout runs N1 to N15 and the
trunk probes H1 to H8 are in ``runs/rtu_8k.rst``, and the changes for chip
integration in ``doc/integration.rst``, section 21.

The changes since release 4.0 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Item
     - Release 4.0
     - Release 5.0
   * - Forwarding table
     - 4,096 entries, four 256x64 banks, 64-bit rows
     - 8,192 entries, four 256x128 banks (``fakeram_256x128``), 128-bit
       rows
   * - Configuration
     - an LFT row in two words
     - an LFT row in four words, part rows dropped; two writes on the 64-bit
       partition bus (target code 5, then 0)
   * - RTL, testbench
     - ``eco/rtl_lowpower.patch``; release 3.2's testbench
     - ``eco/rtl_8k.patch`` and ``eco/tb_8k.patch`` after release 4.0's
       patches; new table tests in the ``tables`` and ``backpressure`` runs
   * - Partition outline, start
     - 97.2 x 97.2 um, 64.6%
     - 103.68 x 170.64 um, 52.1%
   * - Unit outline
     - 444.8 x 254.88 um
     - 473.04 x 401.76 um
   * - Pins
     - release 3.2's
     - placed anew; partition pins 4 um clear of the corners, the top's
       status pins within 80 um of the central channel
   * - Partition constraints
     - 1 GHz constraints
     - ``constraints/rtu_port_8k_*.sdc``: the 256x128 derate, link inputs at
       least 30 ps after the unit's pins
   * - Clock trunk
     - BUFx12f every 100 um, one tap at the centre
     - BUFx12f every 200 um, a tap per column with trees of BUFx12f and
       BUFx16f, spare flops on taps of their own
   * - Sign-off levels
     - ``rtu_port_lowpower``, ``rtu_top_lowpower``
     - ``rtu_port_8k``, ``rtu_top_8k`` (no power goal)
   * - Own checks
     -
     - table size tests on release 4.0's RTL, mutants of the new lines and
       the ``cfg_ready`` bound case (``make lid8k-case``,
       ``lid8k-mutants``, ``lid8k-bound-case``); SRAM gate checks on the
       256x128 wrapper

2.2 Runs
--------

The release rests on two runs.

- Run R11: at commit ``27c98da``, ``make signoff RECORD=1`` on a clean
  checkout with an empty build folder laid both 8k levels out and ended in
  SIGNOFF PASS at ``rtu_port_8k`` (28 passed) and ``rtu_top_8k`` (29
  passed), with all 19 steps passing in 1,672 s (release.rst, section 29).
- Release runs REL9 at ``b75221a``, on R11's build, the top laid out again
  from its clock stage with its final DEF equal to R11's:
  ``signoff run --release`` ended in SIGNOFF PASS at ``rtu_port_8k`` (29
  passed, the ``record`` check finding R11's figures) and ``rtu_top_8k``
  (30 passed), and ``make handoff`` built every view of both levels
  (release.rst, section 30).

2.3 Closed at release 5.0
-------------------------

The following were closed at release 5.0:

- the 8,192-entry table in all eight partitions;
- both levels signed off at 1 GHz within the die goals (SIGNOFF PASS in
  run R11), in outlines at the requirements' 52% start;
- each final netlist proved equal to its RTL (``equiv`` and ``rtl``);
- the testbench patch of release 5.0 passing its 12 runs in four states on
  the RTL, the synthesized netlists and the final netlists, failing on
  release 4.0's RTL on its own verdicts, and catching the eleven mutants of
  the new lines;
- flat timing of the top with its eight partitions in both modes at SS and
  FF, and clock insertion and skew over every ``core_clk`` flop;
- the floorplan, scan and spare checks on the placed and final databases,
  the Vt report, the scan shift through all chains and the four-state
  reset simulation;
- the SRAM gate checks on the 256x128 wrapper and bank select, and the
  power split by cause.

3. Release 4.0 and release 5.0 compared
=======================================

The table below gives the figures of run R10 (release 4.0) and run R11
(release 5.0), both at 1 GHz. Power and the figures through the SRAMs are
estimates. The plan's section 19.11 holds the full table, and
``doc/power_split.txt`` and ``doc/power_split_8k.txt`` split the power by
cause.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 4.0 (R10)
     - Release 5.0 (R11)
   * - Die area: partition; unit
     - 9,447.8; 113,370.6 um2
     - 17,692.0; 190,048.6 um2
   * - Core area: partition; unit; partition's macros
     - 8,626.7; 110,366.2; 3,441.0 um2
     - 16,525.6; 186,288.1; 6,249.9 um2
   * - Partition utilization: start, end
     - 64.6%, 73.3%
     - 52.1%, 57.8%
   * - Placed cells and register clock pins: partition; top
     - 17,863, 4,060; 31,490, 4,288
     - 20,325, 4,674; 35,338, 4,388
   * - Setup slack, func, SS: partition, top, flat
     - +18.0, +24.6, +6.8 ps
     - +12.6, +1.1, +20.5 ps
   * - Hold slack, func, FF: partition, top, flat
     - +11.5, +12.1, +12.0 ps
     - +12.3, +11.1, +11.4 ps
   * - Worst path through an SRAM, SS; hold into one, FF
     - +125.9 ps; +22.1 ps
     - +77.5 ps; +18.4 ps
   * - Clock insertion and skew over all ``core_clk`` flops, SS
     - 524.3 ps, 71.4 ps
     - 551.8 ps, 91.7 ps
   * - Trunk to the latest partition pin; partition's mean latency and skew
     - 309.4 ps; 177.8 ps, 41.3 ps
     - 296.7 ps; 190.2 ps, 71.3 ps
   * - IR drop: partition VDD, VSS; top VDD, VSS
     - 0.22%, 0.23%; 1.19%, 1.03%
     - 0.18%, 0.20%; 1.13%, 1.04%
   * - Partition power: total; SRAM clock pins; SRAM IR-analysis figure;
       other SRAM pins and leakage
     - 25.68; 3.28; 17.82; 0.80 mW
     - 39.24; 3.26; 31.14; 0.81 mW
   * - Partition power: clock buffers and gates; registers; other logic,
       spares and leakage
     - 1.17; 2.10; 0.52 mW
     - 1.34; 2.10; 0.61 mW
   * - Unit power: total; eight partitions; top's clock buffers, registers,
       other logic, spares
     - 216.7; 205.4; 3.15, 4.75, 3.18, 0.23 mW
     - 328.5; 314.0; 4.31, 4.76, 5.09, 0.35 mW
   * - RVT share: partition, top
     - 84.3%, 67.2%
     - 85.9%, 64.2%
   * - Spares: partition; top
     - 696 (3.9%); 3,610 in 190 islands (11.5%)
     - 1,584 in 66 islands (7.8%); 5,491 in 289 islands (14.8%)
   * - Top global route overflow, before and after its repair
     - 1, 3 tracks
     - 9, 9 tracks

4. Open items and known weaknesses
==================================

``signoff/pending`` holds the open rows of every release. Rows whose keys
have no colon are the project's own, which the sign-off command does not
judge. Rows whose reason starts with ``tool:`` are items that the command
cannot judge, with the project's own check that stands in.

4.1 Release 5.0
---------------

One row of ``signoff/pending`` belongs to release 5.0.

- ``global_route_overflow_rtu_top_8k``: the top's global route ends 9
  tracks over the adjusted capacity before its repair and 9 after it (run
  R11), one track on each gcell edge where a plain channel meets the
  central channel's pin band, in gcells that a partition's edge cuts.
  Detailed routing ends with no violation. The partitions' pins keep 4 um
  clear of their corners as planned, and wider channels (runs N10 and N11)
  and spare islands kept off the partitions (run N9) did not clear it
  (plan, section 19.10).

The known weaknesses of release 5.0 are listed below, with the figures of
run R11.

- The top's setup at sign-off is +1.1 ps, on ``dec_ready`` into the south
  row's partitions: the partition keeps 300 ps of the cycle for it, and the
  wire from the die's north edge crosses the taller north row. The top's
  flow keeps 15 ps more on the crossbar inputs, and flat timing reads
  +20.5 ps.
- The partition's ready-input gates take up to four delay buffers, so the
  registers behind them come up to about 55 ps after the mean. The
  partition's skew is 71.3 ps by sign-off's measure against the plan's
  50 ps budget, its port registers' skew 45.0 ps against sign-off's 50 ps,
  and the unit's skew 91.7 ps against 100 ps.
- The link array's clock pins land 54 ps ahead of the registers' mean,
  past the plan's 30 ps within 15 ps, because the delayed registers raise
  the mean. The worst path through an SRAM keeps +77.5 ps at SS.
- The routed trunk came out 24% slower than the clock stage's estimate
  (8.6% in R10). Insertion is 551.8 ps, 48 ps under the limit.
- The top keeps 5,491 spares (14.8%) and each partition 1,584 (7.8%), by
  the reach rules over the larger outlines.
- Top mutant survivors 0 and 24 change only the link array's read address
  on cycles without a read edge, and stay open. Proofs with the array's
  model and read gate inside ended without an answer after 3,272 s (runs J8
  and J9; ``runs/mutant_survivors.rst``, sections 5 and 10 to 12). The
  partition's survivor is proved equal from reset (``make mutant-proofs``).
- Power is judged in the sustained workload, whose destinations lie in one
  forwarding-table bank and which never reads the link array. A load that
  clocks every SRAM port in every cycle draws more (plan, section 18.8).
- The SRAM macros have typical views only. Setup and hold through them,
  and their share of power and drop, are estimates with a 10% derate.
- The sign-off bench takes at most 12 runs, so the release 5.0 table tests
  run inside the ``tables`` and ``backpressure`` runs, the tie-break tests
  inside both ``select`` runs, and the depth tests inside ``queues`` and
  ``select``. The SRAM gate check runs outside sign-off.
- Releases from 3.2 weigh queue depths on release 3.2's scale, so a ring
  that mixes releases weighs depths on two scales (``doc/integration.rst``,
  section 19), and a configuration stream must use the row format of the
  units' release (section 21).

4.2 Release 4.0
---------------

Two rows of ``signoff/pending`` belong to release 4.0.

- ``global_route_overflow_rtu_top_lowpower``: the top's global route ends
  1 track over the adjusted capacity before its repair and 3 after it (run
  R10; 2 and 4 in runs L4 and R8), within 5 um of the corners of the
  partitions' pin edges, where the link layer turns from the plain channels
  into the pin bands and the router counts 18 and 19 tracks on a corner
  gcell against 31 and 32. Detailed routing ends with no violation.
  Thirteen means were tried on release 3.1's top (probes P3 to P14), and
  those that cleared it cost 8 to 70 ps of setup or stopped the stage
  (plan, section 18.9).
- ``start_utilization_rtu_port_lowpower``: the partition starts at 64.6%
  (run R10) against the requirements' 52%, which the locked 9,450 um2 die
  goal cannot hold (section 4.6).

The known weaknesses of release 4.0 are listed below, with the figures of
run R10.

- Top survivors 0 and 24 stay open as in release 5.0. Top survivor 94
  (every forwarding-table bank enabled on a lookup) clocks three SRAMs
  more, which the SRAM gate check bound into the design catches outside the
  locked testbench.
- A gate stuck open changes no function, so the locked testbench cannot
  see it. Only the SRAM gate checks and the power figure do.
- A load that clocks every SRAM port in every cycle would draw at least
  33.2 mW a partition, and about 34.7 mW with the SRAMs' other pins at that
  activity, over the 34.0 mW goal (plan, section 18.8).
- The top's islands cover the die margin's whole ring and every bin within
  10 um of logic, because the clock stage placed repeaters up to 30 um from
  the placed logic. The top keeps 3,610 spares (11.5%), against 4,123 in
  release 3.2, so most of the hoped-for saving did not come.
- The partition's registers spread over 45.3 ps in the flow's report (41.3
  ps by sign-off's measure, within the 45 ps budget), the registers behind
  the ready-input gates' delay buffers late on purpose.
- The top's flow keeps 15 ps more on its link inputs and its last repair
  25 ps, because sign-off read two header inputs 13 ps worse than the flow
  (run R9). Across the hierarchy the clock skew rose from 60.8 to 71.4 ps.
- Flat timing reads the partition's header inputs about 40 ps worse than
  the partition alone. Flat setup, +6.8 ps on a status input into the top's
  west registers, is the tightest setup figure.
- Hold at FF is the closest figure at both levels (+11.5 ps in the
  partition, +12.1 ps at the top), with a minimum external delay of zero at
  every input.

4.3 Release 3.2
---------------

Two rows of ``signoff/pending`` belong to release 3.2, both ``tool:``
rows, so its top ends in SIGNOFF OPEN.

- ``rtu_top_metal:frozen``: the frozen check stops with "frozen.start is
  the final layout itself" whenever the final DEF equals its start, also
  when the start is a copy in another file. Release 3.2's top keeps release
  3.1's layout byte for byte, so the check cannot judge it. It stopped the
  same way with signoff 1.6d in run R7a, and again in run R7b, the frozen
  check alone (release.rst, section 32).
  ``make metal-diff`` stands in: 0 of 161,061 cells added, removed, resized
  or moved, 0 of 31,580 nets changed, pins and supply nets unchanged.
- ``rtu_top_metal:goals:cells_*``: the four cell goals read the frozen
  check's figures, which it does not measure when it stops. ``make
  metal-diff`` gives 0 cells added, removed, resized and moved at the top.

The known weaknesses of release 3.2 are listed below, with the figures of
run R7.

- The spares cover a fix of a few gates anywhere (release 3.2's took ten
  gates of one island), and a fix as large as release 1.1's only where its
  paths have the slack to reach islands up to about 70 um away (plan,
  section 16.2). A fix on a path with less than about 80 ps of setup slack
  needs an LVT spare or a spare next to it.
- The fix's routes add loads to the count registers' outputs, whose other
  paths lost up to 37.5 ps of setup at SS (all keep over 312 ps); the
  planning run had estimated 21 ps from the placement.
- Flat setup is 1.5 ps below release 3.1's (+11.4 ps), on the same header
  path, because the register nearest the unit's mean clock arrival arrives
  1.4 ps later with the fixed partition's extraction.
- The floorplan check judges the spare floors and reach on the base and
  only reports the reach of the unused spares (16.4 um and 15.7 um in the
  partition after the fix).
- Sign-off's bench check bars references inside the design, so the depth
  tests read each partition's ``stat_local`` on the unit's status outputs,
  two registers later.
- Release 3.2's depth holds only in units of release 3.2 and later
  (``doc/integration.rst``, section 19).

4.4 Release 3.1
---------------

Two rows of ``signoff/pending`` belong to release 3.1.

- ``global_route_overflow_rtu_top_spare``: the top's global route ends 4
  tracks over the adjusted capacity before its repair and 13 after it, on
  gcell edges at the partitions' pin edges in the central channel, where
  the router reports free tracks. Detailed routing ends with no violation.
  Six means were tried (plan, sections 15.7 and 16.7) and none cleared it
  without costing setup (runs K9 and R6). Release 3.2 keeps that top.
- ``start_utilization_rtu_port_spare``: the partition starts at 64.5%
  (section 4.6).

The known weaknesses of release 3.1 are listed below, with the figures of
run R6.

- The top holds 4,123 spares, 12.9% of its cells, because its logic is
  spread thinly along its channels and margins and every place must have a
  spare of every kind within 20 um.
- The partition's registers' clock arrivals spread over 47.2 ps at SS, over
  the 45 ps of plan section 15.5, with the spare flops on its ungated
  leaves. The skew across the hierarchy is 60.8 ps.
- The spare partition's flow keeps 20 ps more on the header inputs, which
  flat timing reads about 40 ps worse than the partition alone. Flat
  timing's +12.9 ps, on a header input into a partition's hash register, is
  the tightest setup figure.
- Hold at FF is the closest figure at both levels (+12.8 ps in the
  partition, +12.3 ps at the top).
- Top mutant 17 (the group table enabled in every cycle) was set aside by
  the mutants check's own rule in R6, beside the three open top survivors
  of section 4.8.

4.5 Release 3.0
---------------

One row of ``signoff/pending`` belongs to release 3.0,
``start_utilization_rtu_port_1ghz``: the partition starts at 64.5%
(section 4.6).

The known weaknesses of release 3.0 are listed below, with the figures of
run R5.

- The top's global route ends 2 tracks over the adjusted capacity on 2
  gcell edges next to the partitions' pin edges, before detailed routing,
  which ends with no violation. Three means were tried (a lower placement
  density, placement that makes room for wires, plain channels without
  cells), and none cleared it without costing setup
  (``runs/rtu_1ghz.rst``, section 3). Release 3.0 has no pending row for
  it.
- The tightest setup paths at 1 GHz are the partition's ready inputs
  (+16.4 ps from ``tx_ready`` to an egress clock gate's enable), the
  headers into the partitions at the top (+20.0 ps) and, in flat timing,
  the status inputs into the top's west edge registers (+9.7 ps), which
  flat timing reads about 12 ps worse than the top's own timing.
- The partition's registers' clock arrivals spread over 43.5 ps at SS,
  within the 45 ps of plan section 15.5 but over the 40 ps of its section
  5. The skew across the hierarchy is 63.8 ps.
- Hold at FF is the closest figure at both levels (+12.7 ps in the
  partition, +12.3 ps at the top).

4.6 Release 2.0
---------------

One row of ``signoff/pending`` belongs to release 2.0, and the later
releases in its outline have one each.

- ``start_utilization_rtu_port_compact`` (and ``_1ghz``, ``_spare`` and
  ``_lowpower``): the requirements start a partition at 52% utilization,
  but the locked die-area goal of 9,450 um2 cannot hold at that start,
  since even a die of exactly 9,450 um2 with no core margin would start at
  58.1%. The partitions start at 64.5% (runs R3, R5 and R6) and 64.6% (run
  R10) (plan, sections 14.1 and 15.7; review findings P1 and Q5). Release
  5.0 starts at 52.1%.

The known weaknesses of release 2.0 are listed below, with the figures of
run R3.

- The tightest setup paths are inside the partition: +17.5 ps at SS from
  the ``dec_ready`` input in the partition alone, and +16.6 ps in flat
  timing, from ``enq_vl_q`` to ``enq_ready`` in every partition's egress
  unit.
- The partition's clock gates whose enables come from ``tx_ready`` stand
  behind delay buffers, so its registers' clock arrivals spread over 41.9
  ps at SS, over the plan's 40 ps budget (plan, section 14.9). The skew
  across the hierarchy is 61.1 ps.
- Hold at FF is the closest figure at both levels (+12.8 ps in the
  partition, +9.2 ps at the top on a scan input), with a minimum external
  delay of zero at the top's header and crossbar inputs.

4.7 Release 1.1
---------------

Release 1.1 has no row in ``signoff/pending``. Its known weaknesses are
listed below, with the figures of run R2.

- The header bits that release 1.0 left unread are timed from release 1.1
  on, and are the unit's tightest functional paths in flat timing (+20.4
  ps at SS). In the partition alone their hold slack at FF is +2.4 ps,
  against a minimum external delay of zero.

4.8 Release 1.0 and weaknesses of every release
-----------------------------------------------

Release 1.0 has no row in ``signoff/pending``. Its flow hash leaves some
flow-field bits out of the tie-break index (review finding F5), which
release 1.1 mends. Its top's IR drop in the release runs is 2.29% (VDD)
and 2.34% (VSS) against the 2.5% share of the top (run R1).

The weaknesses below hold for every release.

- Surviving mutants: the partition's survivor 17 (``e3_valid`` without its
  reset) is proved equal from reset. At the top, survivors 0 and 24 (the
  egress next-entry register loaded more often) change only the link
  array's read address on cycles whose read is unused. Before release 4.0,
  survivors 17 and 94 enabled an SRAM on a cycle whose read is unused; from
  release 4.0 on, the SRAM gate checks catch them. No test at the ports
  sees these changes, and the equivalence checker compares macros at their
  pins (``runs/mutant_survivors.rst``).
- The SRAM macros have typical views only: setup and hold through them,
  and their share of power and drop, are estimates with a 10% derate.
- The sign-off bench takes at most 12 runs, so ``hash_bits`` and
  ``hash_spread`` run inside both ``select`` runs rather than as runs of
  their own (release 1.1 and later).

5. Earlier releases from this checkout
======================================

``make signoff`` builds and signs off release 5.0. The targets below
rebuild and sign off the earlier releases from the same checkout.

- ``make signoff-4.0`` rebuilds and signs off release 4.0's low-power
  levels.
- ``make signoff-3.2`` rebuilds release 3.1's spare levels, makes the fix
  in metal and signs off the metal levels. Release 3.2's top stays in
  SIGNOFF OPEN on the two ``tool:`` rows (section 4.3).
- ``make signoff-3.1``, ``make signoff-3.0``, ``make signoff-2.0``,
  ``make signoff-1.1`` and ``make signoff-1.0`` rebuild and sign off the
  earlier releases.
- ``make lowpower-layout``, ``make metal-layout``, ``make spare-layout``,
  ``make speed-layout`` and ``make compact-layout`` take the low-power,
  metal-fix, spare, 1 GHz or compact levels to GDS and views
  (``flow/README.rst``). ``make metal-plan``, ``make metal-diff`` and
  ``make metal-masks`` run release 3.2's planning run, its comparison with
  release 3.1 and the GDS layers that differ (``doc/metal_masks.txt``).
- ``RELEASE=4.0``, ``RELEASE=3.2``, ``RELEASE=3.1``, ``RELEASE=3.0``,
  ``RELEASE=2.0``, ``RELEASE=1.1`` or ``RELEASE=1.0`` selects an earlier
  release for every own check and for ``make handoff``. The default is 5.0.

Release 5.0 changed stages that the earlier releases use, each by a setting
that only the 8k levels set: the top's clock script (the trunk's cell and
spacing, taps per column, tree cells, spare-flop taps), the top's floorplan
script (the status pin band), release 4.0's partition clock script (the
ready gates' floor and count) and the platform's macro list (the 256x128
bank's views).

6. Continuous integration
=========================

``make ci`` is the test command that CI runs. After the patched sources it
runs three lanes side by side (the top's function checks, the partition's
function checks with the locks, and the layout steps), and then the
simulations and proofs one after another. It runs:

- the function checks of the 8k levels (lock, design files, testbench,
  coverage and mutants) and the lock of the fourteen earlier
  configurations;
- the 8k partition through its spare stage, with its equivalence proof on
  the netlist with the spares;
- the early sign-off of both placed 8k levels, and the floorplan, scan and
  spare check on that placement with its refused cases;
- the Vt report, and the scan, reset and macro-model simulations on the
  placed netlists;
- the four-state testbench runs on the patched RTL and its synthesized
  netlists;
- the hash runs on the 1.0 RTL, the depth runs on release 3.1's RTL and on
  five mutants of its new line, and the table runs on release 4.0's RTL
  with the eleven mutants of release 5.0's new lines and the ``cfg_ready``
  bound case;
- the SRAM gate checks with their eleven mutants, the mutant proof of the
  partition survivor, and the link-array proofs' own case (``make
  mutant-links-case``).

CI leaves out what ``make signoff`` runs: the whole sign-off runs (power
among them), the clock trees and routing, the views and GDS, flat timing
and the clock report, the final floorplan and spare checks, the power
split, the SRAM paths, the testbench runs on the final netlists and the
hour-long link-array attempts (``make mutant-links``). It also
leaves out everything of releases 4.0, 3.2, 3.1, 3.0, 2.0, 1.1 and 1.0
beyond their locks and the shared function runs. Release 4.0's pin check
left CI with release 5.0. ``make signoff-4.0`` to ``make signoff-1.0``
cover the earlier releases (section 5).

CI passed 16 of 16 steps with an empty HOME on clean clones of ``07e91e9``
(19 minutes) and ``b75221a`` (14 minutes), each beside sign-off runs, and
on a clean clone of ``605656f`` with the link-array proofs' own case (543
s, run alone). On the machine that replaced that one, clean clones of
``1671203`` passed 16 of 16 in 1,435 s and 1,246 s with every step one after
another, over the 20-minute aim, so the lanes were introduced. A clean clone
of ``a95e6f8`` with the lanes passed 16 of 16 in 860 s, with the same function
figures and survivors. An earlier clone, of ``27c98da``, failed its floorplan step, because the
compact outline's refused case did not fit the 8k partition; release 5.0
now has its own outline case (``tests/cases/floorplan_8k_outline.tcl``).
