..
   ===========================================================================
   design_review.rst : plan review findings and their cover
   ===========================================================================

#########################
Altais-RTU design review
#########################

1. Findings
===========

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Findings R1 to R12 come from the first review,
S1 to S3 from a second reading of the plan and the requirements, F1 to F5
from a review of the frozen design, its models, sign-off set-up and documents,
P1 to P9 from a review of the compact floorplan of release 2.0 (plan,
section 14) against the requirements, before its layout, and Q1 to Q8 from a
review of the 1 GHz speed grade of release 3.0 (plan, section 15) against the
requirements and the 1 GHz limits, before run R5, T1 to T7 from a review
of the spare cells of release 3.1 (plan, section 16) against the requirements
and the spare levels' limits, before the runs that decided it, and U1 and U2
from a review of the queue-depth fix of release 3.2 (plan, section 17)
against the requirements and the metal levels' limits, before the first run
of its fix stage, and V1 to V9 from a review of the SRAM clock gates of
release 4.0 (plan, section 18) against the requirements and the low-power
levels' limits, before their first layout run, and W1 to W6 from a review
of the 8,192-LID table of release 5.0 (plan, section 19) against the
requirements, the 8k levels' limits and the interface, before their first
layout run. Each row gives
the failing case, its severity, the fix that is now in the plan or the
specification, and the testbench run or layout run that covers it. Testbench
runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``dec_ready`` or ``tx_ready`` registered at the partition pins,
       the ready pattern 1, 0, 1, 1 advances the output on a stale sample, so
       one decision is lost and the next is sent twice. Waiting for the
       sampled ready halves the throughput.
     - high
     - Both ready inputs drive the output stage's pop and load enables
       directly, with about 300 ps of logic after the pin.
     - ``backpressure`` (every decision and descriptor counted once);
       placed timing of both paths
   * - R2
     - Neighbour-only status links deliver 128 of the 512 status bits, some
       under the wrong port numbers.
     - high
     - Bidirectional ring, nearest unit first, with ``unit_id`` and the
       status copy kept in slot order.
     - ``select`` (slot source and age for several ``unit_id`` values)
   * - R3
     - Without a ready on the configuration port, a packet sent in the first
       cycle after reset loses its header and first data word.
     - high
     - Registered ``cfg_ready``, low in reset and when table writes back up.
     - ``resets`` (configuration packet in the first cycle after each reset)
   * - R4
     - An IR split of 1% and 2% with one source point a bump leaves the top at
       about 5% over the macro strips.
     - high
     - 0.5% in the partition and 2.5% in the top, sources spread over each
       bump's pad, wider M8 and M9 straps over the forwarding-table strips.
     - IR analysis at both levels (layout runs)
   * - R5
     - A decision FIFO sized to the lookups in flight admits 6 or 7 headers in
       8 or 9 cycles.
     - medium
     - ``hdr_ready`` is a credit covering the round trip, and the FIFO holds
       12 entries.
     - ``workload`` (``lookups_per_kcycle``), ``backpressure``
   * - R6
     - A registered ``enq_ready`` that ignores the enqueue captured at its own
       edge takes five descriptors into four free entries.
     - medium
     - ``enq_ready`` counts enqueues accepted and not yet stored, and the one
       that may be accepted at its own edge.
     - ``queues`` (fill to the last entry with ``enq_valid`` held high)
   * - R7
     - One VL whose credit stops takes all 128 entries and blocks the others.
     - medium
     - ``enq_ready`` per VL and one entry reserved for each empty VL.
     - ``queues`` (one VL stopped, aging off, the others flowing)
   * - R8
     - Decisions with ``dec_drop`` reported to the limiter damp a port that
       carries none of that traffic.
     - medium
     - ``choice_valid`` only for decisions without ``dec_drop``.
     - ``limiter``, ``tables``
   * - R9
     - Aging from enqueue discards packets that waited well under the limit at
       the head.
     - medium
     - Two limits for each VL, time at the head and time since arrival.
     - ``aging`` (both limits, zero and maximum, time base wrapping)
   * - R10
     - Enqueue and dequeue in one cycle on a one-packet queue read the entry
       that is being written, and the array returns the old word.
     - medium
     - Read-during-write bypass from the write data; the array model returns
       the old word, so a missing bypass shows.
     - ``queues`` (that cycle on every VL)
   * - R11
     - Six macros on one 110 um edge leave 4 um channels with no taps and no
       room for hold buffers.
     - medium
     - Forwarding-table banks as two facing pairs with 14 um channels, the
       other two macros on the side edges.
     - floorplan check and tap rule at placement
   * - R12
     - A locked cell limit of twice the estimate is looser than the planned
       size, and counting placed cells for ``CANDIDATES`` counts hold buffers.
     - medium
     - ``CANDIDATES`` set from synthesized logic cells; the planned sizes are
       tracked by the project's own count.
     - first synthesis cell count in the runs table
   * - S1
     - A packet loaded into the transmit register as VL credit runs out
       cannot be sent, and it blocks every VL and every discard behind it.
       A link model that ignores credit passes.
     - high
     - ``cred_vl_ready`` is a permission with a skid of two packets, and
       ``tx_ready`` never waits for a VL's credit (interface section 7.3).
     - ``queues`` (the link model enforces credits and fails a packet beyond
       them)
   * - S2
     - With VL0 stopped and the last entries reserved, a registered
       ``enq_ready`` that misses the enqueue at its own edge lets one VL take
       the other VLs' reserved entries, and an eighth descriptor is lost.
     - high
     - The same-edge enqueue is counted against the VL's reserved entry as
       well (interface section 7.2).
     - ``queues`` (VL0 stopped, VL1 enqueuing with ``tx_ready`` low)
   * - S3
     - If a choice counts only when the decision leaves the FIFO, back-pressure
       on ``dec_ready`` delays the limiter by the FIFO's wait, which the
       workload with ``dec_ready`` high cannot show.
     - medium
     - The choice is registered when the decision is written, at E6, whatever
       ``dec_ready`` does (interface section 9).
     - ``workload`` (``choice_loop_cycles`` also with one port's
       ``dec_ready`` held low)
   * - F1
     - The project's SRAM models kept their read data with the read disabled,
       and the two-port array's returned the old word on a read of the
       address written at the same edge. Logic that consumed a held output,
       or a colliding read that the bypass misses, would pass every
       simulation and fail on the macro.
     - medium
     - The models leave the read data unknown after an edge with the read
       disabled, after a single-port write cycle and on a colliding read, and
       unknown controls corrupt what they may write; writes stay corrected.
       Every run passes with them, so the RTL is unchanged.
     - ``make model-sim`` (and its case, the former models, refused);
       ``make bench-sim``: all 12 runs in four states on the RTL, the
       synthesized and the final netlists, 36 of 36 pass; sign-off
       ``bench`` and ``gatesim`` at both levels; ``make reset-sim``
   * - F2
     - The top's sign-off read the partition's Liberty from the placed views'
       folder, which held routed views only after a copying step; a run
       without that step timed the top against placed abstracts and could
       pass. The top's GDS was merged with whatever partition GDS existed.
     - medium
     - The configuration names the routed views (``port_views``); the early
       run selects the placed ones with ``-D``. The top's GDS depends on the
       partition's GDS and abstract.
     - sign-off ``macros`` (routed LEF and Liberty compared), ``make ci-early``
       with the placed views; ``make signoff`` from a clean checkout
   * - F3
     - The layout pictures showed the routing layers, so neither the macros
       nor the channel's logic nor the clock trunk could be told apart at page
       size.
     - low
     - ``scripts/layout_picture.py`` draws outline, partitions, macros, logic
       cells and the power mesh in distinct colours (``make images``).
     - ``doc/images/rtu_top.png``, ``doc/images/rtu_port.png``
   * - F4
     - The plan derived the outlines from the estimates (114.48 um
       partitions, 6 um gaps) after they were frozen at 108 um and
       488 x 276 um, and the README called the cell settings ceilings though
       the size check allows 1.5 times them.
     - low
     - The plan derives the frozen outlines, the channels and the utilization
       at each stage (plan, sections 7 and 11); the README states the size
       limit as the check applies it.
     - floorplan check (channels 11.23 um, central channel 38.88 um); area
       reports of each stage
   * - F5
     - The flow hash is the XOR of ten bytes, but the tie-break reads only
       ``h[1:0]``, so the other bits of the flow fields never reach it. Two
       flows whose ``dest_qp`` differ only in bits 2 to 7 of a byte always
       take the same candidate in a tie.
     - medium (function)
     - Release 1.0 keeps it as specified. Release 1.1 starts the tie-break
       at ``g = h[1:0] ^ h[3:2] ^ h[5:4] ^ h[7:6]`` (interface, section
       6.3), made as an ECO on the routed release 1.0 (``eco/``,
       ``flow/rtu_port/eco_flow_hash.tcl`` and a top round for the header
       wires, ``runs/rtu_eco.rst``).
     - testbench tests ``hash_bits`` (72 single-bit flips, each moves the
       decision) and ``hash_spread`` (256 flows, 64 to each candidate), run
       in both select runs; both fail on the 1.0 RTL (``make
       flow-hash-case``); sign-off ``structure`` of ``rtu_port_eco`` lists
       only the 16 reserved header bits as unread; ``equiv`` and ``rtl`` of
       the ECO netlist
   * - P1
     - The requirements start a partition at 52% utilization, but the compact
       partition starts at 5,494 / 8,626.7 = 63.7%. With the 9,450 um2 goal
       even a die with no margin would start at 58.1%, so the two cannot
       both hold, and the plan did not say so.
     - high
     - The plan states the conflict and the compact targets: a start of at
       most 66%, 72% at placement and 75% at the end. The 52% start stays
       release 1.0's. The floorplan check holds ``rtu_port_compact`` to the
       compact targets.
     - floorplan check (``utilization`` and ``outline``) on the placed and
       the final compact partition; its bad case
       (``tests/cases/floorplan_compact_outline.tcl``) is refused
   * - P2
     - The input margin of the plan protects only paths from the inputs. A
       path between two flops kept the final ECO's 3 ps, and reading 4 to
       6 ps worse in flat timing it would end at -3 ps at FF.
     - high
     - The compact partition's final ECO repairs hold with 10 ps
       (``eco_hold_margin``), as the earlier stages do, and the inputs keep
       5 ps more.
     - sign-off ``slack`` of ``rtu_port_compact``; flat timing at FF
       (``make flat-timing``) in run R3
   * - P3
     - The longest boundary route is not 108 um. North-row headers cross
       the south row and the channel, 10.8 + 97.2 + 38.88 = 146.9 um, and
       south-row decisions and ready inputs cross the north row.
     - medium
     - The plan's route table lists both crossings, 146.9 um against
       157.7 um in release 1.1.
     - flat timing in run R3; sign-off ``slack`` of ``rtu_top_compact``
   * - P4
     - The logic's power density rises by 7,308.5 / 5,186 = 1.41, not by a
       quarter: the plan took 6,500 um2 for release 1.1's logic area, so
       the rail-drop factor is 0.90, not 0.80.
     - medium
     - Figures corrected. The expected drop is about 0.33%, within 0.5%.
     - sign-off ``ir`` of ``rtu_port_compact`` in run R3
   * - P5
     - The M5 straps at 4.32 um cover 7.2% of the M5 tracks under the pin
       edge, so about 66 of the 912 pins stand on a strap's track and cannot
       leave the edge on M5.
     - medium
     - The plan counts those pins. They leave on M4 or M6, and the
       partition routes without violations.
     - detailed route of run C1 (no violation); sign-off ``routing`` and
       ``drc`` in run R3
   * - P6
     - The trunk lengths do not follow from the outline: the corner to the
       channel's centre is 127.44 + 222.4 = 349.8 um, not 337 um, and the
       total about 532 um, not 518 um.
     - low
     - Table corrected: the trunk is 8% shorter than release 1.1's.
     - clock report (``make clock-report``) in run R3
   * - P7
     - The rejected 108 x 87.5 um partition gives a top of 488 x 235.48 um
       (114,914 um2), over the goal, not 20 um2 under it.
     - low
     - Figures corrected. The square outline is the only one within both
       goals among those considered.
     - floorplan check ``outline`` of both compact levels
   * - P8
     - The area outside the partitions mixed a die figure for release 2.0
       with a core figure for release 1.1, so the top's cell share does not
       stay at 9.4%.
     - low
     - Both are core figures now: 38,065 um2 and 34,785 um2, so the top's
       cells take 10.2% in place of 9.4%.
     - floorplan check ``utilization`` of ``rtu_top_compact``
   * - P9
     - The pin table summed to 913 of 914 pins. The 914 include the two
       supply pins, and release 1.1's edge use is 84% with the same corner
       rule, not 81%.
     - low
     - Table corrected: 912 signal pins, the clock among them.
     - floorplan check ``pin-sides`` (912 signal pins on the north edge)
   * - Q1
     - The gain table did not leave every class 20 ps of margin, as the text
       claimed: crossbar and link routes 40 ps against -20.3 ps, and the flat
       boundary classes had no breakdown of their own. The Vt figures did
       not follow from 20 to 30% of the paths' RVT delay (84 to 127 ps and
       148 to 222 ps).
     - medium
     - Each flat class has its own row, the Vt figures are corrected, the
       claim is replaced by the least margin of each class, and the
       precomputed ``enq_ready`` is named as the fallback.
     - timing by class of the first 1 GHz layouts (runs G2 and G7); flat
       timing in run R5
   * - Q2
     - The claim that the split holds wherever the top's own check passes
       is broken by R3's own figures: flat timing reads the header inputs
       at -23.4 ps where the top reads -12.7 ps.
     - medium
     - Claim dropped. The top's last repair keeps 15 ps of setup margin,
       and flat timing is the check of the sum.
     - run G7 (flat setup +9.7 ps, from +3.0 ps); flat timing in run R5
   * - Q3
     - Useful skew of up to 30 ps on the accept count, and a skew reserve
       for the partition, cannot fit the partition's 45 ps or the 100 ps
       limit (41.9 + 30 ps inside the partition).
     - low
     - No useful skew is planned; any later use comes out of the top's
       40 ps.
     - sign-off ``clocks`` and the clock report in run R5
   * - Q4
     - The top's 26,157 final cells in R3 exceed the ``cells`` limit of
       24,000, and repair at 1.0 ns adds more.
     - medium
     - The limit bounds the synthesized logic cells (sign-off ``size``, at
       most 1.5 times 24,000), which were 14,335 in R3. The plan now says
       so and gives the final counts separately.
     - sign-off ``size`` of both levels in run R5
   * - Q5
     - The partition starts at 64.5% against the required 52%, and the
       section gave no bound on the growth from repair at 1.0 ns.
     - medium
     - The start stays a listed open item (``start_utilization_rtu_port_1ghz``).
       The floorplan check bounds placement at 72% and the end at 75%, and
       R3's partition global route ended with no overflow.
     - floorplan check of ``rtu_port_1ghz``; global route of run G2
   * - Q6
     - A lower placement density was not shown to act on wire demand in a
       channel that holds 18% cells.
     - low
     - Judged at global route: 6 tracks over at 0.60 (G3), 2 at 0.45 (G5),
       1 at 0.40 with 16 ps worse setup (G6). 0.45 is kept and the 2 tracks
       are listed as open.
     - global route of runs G3 to G6 and R5
   * - Q7
     - The hold margins were not tied to R3's figures: the top kept +9.2 ps,
       not the 10 ps that the text gave it, and the estimate of hold cells
       had no basis.
     - low
     - The margins of each level are given as set (10 ps in the partition,
       3 ps in the top's final ECO, inputs at -5 and -8 ps), with R3's
       worst paths and hold-cell counts.
     - hold at FF by sign-off and flat timing in run R5
   * - Q8
     - The leakage share was given as about 1%, where the SRAMs alone are
       1.9% of the partition's expected power, and the expected drops did
       not show R3's figures that they scale.
     - low
     - Share corrected to about 2%; R3's drops per rail and the factor of
       1.11 are given.
     - sign-off ``power`` and ``ir`` of both levels in run R5
   * - T1
     - A repeat of the flow-hash fix at the partition's header pins needs 56
       LVT XORs, 56 buffers and 56 delay cells behind the north edge. The
       section counted the whole partition's spares (66 of each), not those
       within reach of the pins, where a 20 um strip held about 14 buffers.
     - high
     - The section now counts the spares by distance from the north edge
       and gives the reach that the fix's paths allow (225.6 ps of slack, so
       about 70 um for a buffer). With islands over every free place, the
       partition holds 29 islands, 58 LVT XORs and 87 buffers and delay
       cells each.
     - spare stage and floorplan check of run K9; spare list of the
       hand-off
   * - T2
     - The top's central channel keeps its overflow, and the free-track rule
       looked at M2 to M4 alone, before the clock tree, where the channel's
       wires run on M5 to M7.
     - high
     - At the top the rule covers M2 to M7. The global route stage reports
       the track use over every island after the clock tree and repair, and
       the floorplan check fails an island with no track left. The
       overflow, after three more means tried in K3, K5 and K6, stays a
       listed open item with its figure. The utilization figure was
       corrected to the area outside the partitions.
     - global route and floorplan check of runs K9 and R6
   * - T3
     - A reset or an AND built from a NAND and an inverter puts two gates in
       series, about 110 ps at 20 um, which the single-gate reach did not
       cover.
     - medium
     - AND2 and OR2 joined the mix in both thresholds, and the section gives
       the slack table for one and two gates (95.4% and 94.5% of the data
       inputs fit).
     - spare stage and floorplan check (mix) of run K9
   * - T4
     - A partition fix lands in all eight instances, and the section signed
       it off at the partition alone, so a hold fix on a status input could
       pass there and fail across the boundary. No top configuration was
       given.
     - medium
     - A partition fix is signed off at the partition, then at the top with
       its views, and flat timing of all eight instances must pass. Both
       levels get a ``[frozen]`` configuration.
     - plan, section 16.8 (procedure for the next fix)
   * - T5
     - Each island's tie net has 35 loads (43 with AND and OR), not the 20
       pins that the section gave.
     - low
     - Counts corrected. Sign-off's electrical check judges the tie cell's
       fanout and load.
     - sign-off ``electrical`` of both levels in runs K9 and R6
   * - T6
     - After a fix, the used spares leave their tie nets and a fix that uses
       seven of the partition's flops leaves fewer than the floor of 16, so
       the base's rules would fail every fix.
     - low
     - The floors and the tie, data and mix rules hold the base. A fix's
       check applies them to the unused spares only.
     - plan, section 16.5
   * - T7
     - The top's placed cells (27,227 in R5) exceed the ``cells`` limit of
       24,000, and the share and floor rows used different bases.
     - low
     - The limit bounds the synthesized logic cells (Q4). Counts, share and
       floor now use one base: standard cells at the end, taps and fill
       aside, spares and ties included.
     - sign-off ``size`` and floorplan check of runs K9 and R6
   * - U1
     - The section names only the RTL patch and the gate-level change. A
       model written from the round-down rule of interface section 7.6
       expects depth 0 for a port with 1 descriptor where the fixed netlist
       gives 1, so sign-off's testbench fails; and with no test of the
       status byte, ``rest_zero`` stuck at 1 (release 3.1's round-down)
       survives.
     - medium
     - Interface section 7.6 gives the depth by release. The testbench
       patch rounds the model up and adds the ``depth_points``,
       ``depth_fill`` and ``depth_tie`` tests; the metal levels read the
       patched copy (plan, section 17.2).
     - ``queues`` and ``select`` runs; ``make depth-case`` and ``make
       depth-mutants``; sign-off ``bench``, ``gatesim`` and ``mutants`` of
       run R7
   * - U2
     - The section says that an incremental global route removes the wires
       of every net whose pins change, but the chosen probe (X6) removed
       them only where pins are lost, and the base layers of the changed
       nets were not given; an M5 or M6 segment on a rerouted count output
       would break the ``[frozen]`` layers M5 to M9.
     - medium
     - The stage is X6's procedure: only the five nets that lose pins lose
       their wires. The eleven changed nets that exist lie on M1 to M4 in
       release 3.1 (plan, section 17.5).
     - sign-off ``frozen`` of runs D1 and R7; ``make metal-diff``
   * - V1
     - The link array's read enable comes from the array's own read data and
       reached its SRAM pin with +82.8 ps in run R7. At an RVT gate (70 ps,
       setup 60 ps, the gate's delay not shared with the launch) it would end
       at about -1 to -2 ps at SS, and the clock stage's LVT swap after the
       feed is chosen would move the array's clock earlier by some 15 ps.
     - medium
     - Every SRAM gate is an LVT ICGx4 from the start, and its feed is chosen
       for the LVT delay (55 ps). The clock stage's swap takes RVT gates
       only. Expected slack about +30 ps (plan, section 18.6).
     - sign-off ``slack`` and ``clocks`` of runs L1 and R10; the clock stage's
       report of each SRAM gate's enable slack
   * - V2
     - The bound check's access list named grants and enqueues at the link
       array, but not lifetime discards, which also relink a queue's head. A
       rule without them would fail the queues runs on correct edges.
     - medium
     - Discards take the egress arbiter's grant, so a grant to transmit or to
       discard that needs the next entry clocks the read port; the section
       names both (plan, section 18.10).
     - ``make sram-gate`` (queues run, 1,716 read edges, all allowed)
   * - V3
     - The section gave no rule for a read and a write of one link-array
       address at one edge, and the array's two gates could take feeds up to
       30 ps apart.
     - medium
     - The egress takes such an entry from its store echo, so the read data
       at that edge is unused and the bench checks none; the array's two
       gates share one feed (plan, sections 18.5 and 18.7).
     - ``make sram-gate`` (wrapper bench), locked testbench queues runs, flow
       ``clock`` log of run L1
   * - V4
     - The full-load figure of 33.2 mW scaled the clock pins only; with the
       SRAMs' other pins scaled too it is about 34.7 mW, over the goal, so
       the claim that the goal holds at every load was not shown.
     - low
     - The figure is given as a lower bound, and the goal is claimed in the
       sustained workload only (plan, section 18.8).
     - sign-off ``power`` of run R10
   * - V5
     - The margin of a gate's enable hold check was given with the SS delays
       (about 100 ps); at FF it is about 50 ps less up to 22 ps of register
       skew.
     - low
     - The FF figure is given (plan, section 18.6).
     - sign-off ``slack`` (hold at FF) of run R10
   * - V6
     - The power table's rows add to 41.31 mW against the 41.29 mW total, and
       the unit's expected figure is 217.65 mW, given as 217.
     - low
     - Rounding stated; 218 mW.
     - plan, sections 18.2 and 18.8
   * - V7
     - "1,000 edges in every 1,000 cycles" with an energy per rising and per
       falling edge gives half the clock power.
     - low
     - Each pin is clocked in each cycle, with a rising and a falling edge.
     - plan, section 18.2
   * - V8
     - The spare shares of probe P2 used two bases (10.2% of the placed
       cells, 10.7% of the final ones).
     - low
     - Both are the floorplan check's figures on its own base at each stage,
       now named so.
     - floorplan check of run R10
   * - V9
     - "1 and 6 (13 after repair)" read as every seed giving 13 after the
       repair.
     - low
     - The range after the repair (1 to 13) is given.
     - plan, section 18.9
   * - W1
     - The partition's skew budget of 50 ps was set from its 41.3 ps without
       a derivation. With the near registers unchanged and the far ones 21 ps
       later, the spread would be 182.0 to 248.5 ps (66.5 ps), which leaves
       the unit about 7 ps under its 100 ps.
     - medium
     - The budget is derived from the balanced tree, with the unbalanced
       case (about 97 ps for the unit) stated and the first routed unit's
       clock report as the deciding test.
     - plan, sections 19.4 and 19.11; ``make clock-report`` and sign-off
       ``clocks`` on runs N1 onwards and R11: the partition's spread came to
       71.3 ps with the ready gates' delay buffers, over the budget, and the
       unit's skew to 91.7 ps, within 100 ps
   * - W2
     - R10's insertion quoted as 524.3 ps and split as 310 plus 215 ps, while
       one hardened partition behind pins at 300.1 to 309.4 ps gives at least
       527.4 and at most 536.7 ps.
     - low
     - Both figures are given with their sources: the levels' own reports sum
       to 536.7 ps (309 plus 227 ps), flat timing measured 524.3 ps.
     - plan, section 19.4
   * - W3
     - The top's outline table gave a 38.88 um central channel with 10.24 um
       edge gaps, which sum to 400.64 um, not the die's 401.76 um.
     - low
     - The rows snap to the 2.16 um grid, so the edge gaps are 10.8 um and the
       central channel 38.88 um in both releases; the table says so.
     - plan, section 19.3; floorplan check on runs N1 onwards
   * - W4
     - The power table's rows for release 5.0 add to 39.62 mW, while the text
       gave 39.3 mW and 326 mW for the unit.
     - low
     - Text and table agree at 39.6 mW and 328 mW.
     - plan, section 19.6; sign-off ``power`` on R11
   * - W5
     - Clearing 4 um in place of 2 um at a pin corner frees 2 um a corner, not
       4 um, and the wires reach the north-facing pins on vertical layers,
       not M4.
     - low
     - 2 um more at each of the two facing corners, 4 um in all beside each
       plain channel, about 83 M5 or 62 M7 tracks.
     - plan, section 19.7; the top's global route on runs N1 onwards
   * - W6
     - 512 queue and 64 first-half registers make 576, not the 577 new
       registers of S1.
     - low
     - The third entry bit at E1 is the 577th.
     - plan, section 19.2; synthesis S1
