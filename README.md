# Altais-RTU

Altais-RTU is the unicast routing unit of a 64-port HPC switch, on ASAP7
without the SLVT implant. For eight switch ports it looks up each parsed
header in a 4,096-entry forwarding table, chooses an output port among up to
four adaptive candidates from the status of all 64 ports, keeps the ports'
egress queues with head-of-queue and lifetime discards, and exchanges status
with the switch's seven other units. Eight copies of one hardened partition
(`rtu_port`) stand in two rows around the top's own logic (`rtu_top`), with
48 SRAM macros in all, on a 444.8 x 254.88 um die with 97.2 um square
partitions. Releases 3.2, 3.1 and 3.0 run it at 1 GHz; release 3.1 added
spare cells at both levels, and release 3.2 uses ten of them for a fix in
metal alone. Releases 2.0, 1.1 and 1.0 run at 900 MHz.

<img src="doc/images/rtu_port_metal.png" width="420" alt="Routed partition of release 3.2: SRAM macros (amber), logic (green), M5 power straps (magenta), spare islands (cyan), and the fix of release 3.2 near the middle, its used spares (red) and its wires (yellow)">

The picture shows the routed partition of release 3.2: its six SRAM macros
(amber), logic cells (green), M5 power straps (magenta) and 29 spare islands
(cyan), drawn larger than they are so that they show, with the fix of
release 3.2 near the middle: the ten spares that it uses (red) and the wires
of its 21 nets (yellow). `doc/images/rtu_port_metal_fix.png` shows the fix
close up, and `doc/images/rtu_top_metal.png` the whole unit; the layouts of
the earlier releases are in `doc/images/rtu_*_spare.png` (3.1),
`rtu_*_1ghz.png` (3.0), `rtu_*_compact.png` (2.0) and `rtu_port.png` and
`rtu_top.png` (1.0 and 1.1).

## Releases

Release 3.2 is commit `c2e9a66`. It rounds the status byte's queue depth
up, where releases 1.0 to 3.1 round it down (Altais-RTU interface, section
7.6): a port that holds 1 to 7 descriptors now reads depth 1 and no longer
ties with an idle port. The fix is made in metal alone on release 3.1's
routed partition (Altais-RTU plan, section 17): every cell of release 3.1
stays at both levels, in the same place and at the same size, and ten spare
gates of one island, connections, wires and vias on M1 to M4 carry the new
logic. The top's own layout is release 3.1's byte for byte.

- Run R7: at commit `686a12a`, `make signoff RECORD=1` on a clean checkout
  with an empty build folder rebuilt release 3.1 at both levels (its final
  DEFs byte-identical to run R6's), made the fix, and ended in SIGNOFF PASS
  at `rtu_port_metal` (29 passed) and in SIGNOFF OPEN at
  `rtu_top_metal` (28 passed), with all 18 steps passing
  (`runs/release.rst`, section 21).
- The top is not signed off by the sign-off command. Its `frozen` check
  stops with "frozen.start is the final layout itself", since the top's
  final DEF equals release 3.1's byte for byte, and the four cell goals of
  the locked limits then miss the figures that the check gives. Both items
  stand in `signoff/pending` under a reason that starts with `tool:`, and
  `make metal-diff` stands in: 0 of 161,061 cells added, removed, resized or
  moved, 0 of 31,580 nets changed, pins and supply nets unchanged, and the
  two DEFs equal byte for byte. Every other check of the top passed.
- Release runs at `c2e9a66`, on R7's build: `signoff run --release` ends in
  SIGNOFF PASS at `rtu_port_metal` (30 passed, the `record` check finding
  R7's figures) and in SIGNOFF FAIL at `rtu_top_metal` (29 passed), since
  a release run counts no pending row and the top's `frozen` check and
  cell goals are the two `tool:` rows above; `make handoff` built every
  view of both levels, with the used spares marked and the masks that
  differ (`runs/release.rst`, section 22). Release 3.2 is signed off at the
  partition and not at the top.
- The fix's runs (router probes X1 to X6, planning run D0, fix run D1) are
  recorded in `runs/rtu_metal.rst`, the derivation and its review in
  `doc/plan.rst`, section 17, and `doc/design_review.rst` (U1 and U2), and
  the changes for chip integration in `doc/integration.rst`, section 19.

Releases 3.1 (commit `37ef34c`, run R6), 3.0 (commit `37d25ea`, run R5), 2.0
(commit `e0b5082`, run R3), 1.1 (commit `572ed22`, run R2) and 1.0 (commit
`d301169`, run R1) are still built and signed off from the same checkout:

- `make signoff-3.1` rebuilds and signs off the spare levels. In run R7
  both final DEFs of release 3.1 rebuilt byte-identical to R6's, and `make
  signoff-3.1` in R7's checkout at `c2e9a66` ended in SIGNOFF PASS at
  `rtu_port_spare` and `rtu_top_spare` with R6's figures, 15 of 15 steps
  (`runs/release.rst`, section 23).
- `make signoff-3.0`, `make signoff-2.0`, `make signoff-1.1` and `make
  signoff-1.0` rebuild and sign off the earlier releases. Release 3.2
  changed no stage that they use (it adds its own fix stages and leaves the
  others' scripts and settings as they are), so their layouts are those of
  release 3.1's checkout (`runs/release.rst`, sections 19 and 20).
- `RELEASE=3.1`, `RELEASE=3.0`, `RELEASE=2.0`, `RELEASE=1.1` or
  `RELEASE=1.0` selects an earlier release for every own check and for
  `make handoff`; the default is 3.2.

### Changes since release 3.1

| Item | Release 3.1 | Release 3.2 |
|---|---|---|
| Queue depth in `stat_local[3:0]` | stored descriptors / 8, rounded down | rounded up: 0 reads 0, 1 to 8 read 1, 113 to 120 read 15 |
| RTL, testbench | release 3.0's, testbench locked | `eco/rtl_queue_depth.patch`; `eco/tb_queue_depth.patch` (model rounds up; `depth_points`, `depth_fill`, `depth_tie` inside the queues and select runs) |
| Partition layout | spare levels laid out anew | release 3.1's routed partition with ten spares of island 25 connected; 21 nets routed again, on M1 to M4 |
| Cells added, removed, resized, moved | | 0, 0, 0, 0 at both levels |
| Top layout | | release 3.1's byte for byte, timed with the fixed partition's views |
| Masks | | M1, V1, M2, V2, M3, V3, M4 (`doc/metal_masks.txt`) |
| Partition LEF, pins | | byte-identical to release 3.1's; Liberty views within 1.6 ps |
| Sign-off levels | `rtu_port_spare`, `rtu_top_spare` | `rtu_port_metal`, `rtu_top_metal`, with `[frozen]` tables |
| Hand-off | spare lists | spare lists with the used spares marked, and the masks that differ |

## Targets and results

The table holds the specification's targets at 1 GHz and the targets of a
fix in metal alone against the figures of run R7. Timing through the SRAMs,
and their share of power and IR drop, rest on the SRAMs' typical views, so
those figures are estimates.

| Target | Limit | rtu_port_metal | rtu_top_metal | Source |
|---|---|---|---|---|
| Clock | 1.0 ns at SS, 0.63 V, 100 C | 1.0 ns | 1.0 ns | limits |
| Die area (goal) | 9,450 and 114,700 um2 | 9,447.8 um2 | 113,370.6 um2 | sign-off `goals` |
| Setup slack, func, SS | >= 0 | +13.6 ps | +25.1 ps; +11.4 ps flat | sign-off `slack`; `make flat-timing` |
| Achieved minimum period, SS | | 986.4 ps | 974.9 ps; 988.6 ps flat | the same |
| Hold slack, func, SS and FF | >= 0 | +36.1 ps, +12.8 ps | +45.5 ps, +12.3 ps; +36.1 ps, +12.4 ps flat | the same |
| Setup slack, shift, SS | >= 0 | +5,115.6 ps | +639.4 ps; +632.1 ps flat | the same |
| Static IR drop per rail | 3% (0.5% + 2.5%) | 0.34% VDD, 0.34% VSS | 1.91% VDD, 1.64% VSS | sign-off `ir` |
| Clock insertion at core_clk flops | <= 600 ps | 171.7 ps mean in the partition | 514.6 ps over all 36,792 flops | sign-off `clocks`; `make clock-report` |
| Clock skew at core_clk flops | <= 100 ps | 47.2 ps in the partition | 60.8 ps over all flops | the same |
| Header accepted to route decision | <= 8 cycles | 6 | 6 | testbench `workload` run |
| Port choice in every status copy | <= 6 cycles | 5 | 5 | testbench `workload` run |
| Lookups per 1,000 cycles per port | >= 1000 | 1000 | 1000 | testbench `workload` run |
| SLVT instances | 0 | 0 | 0 | `make vt-report-final` |
| RVT share of cells | >= 30% | 87.7% (15,568 RVT, 2,190 LVT) | 66.8% (21,343 RVT, 10,610 LVT) | `make vt-report-final` |
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | 0, 0, 0, 0 (by `make metal-diff`; see Open) | sign-off `frozen` and `goals`; `make metal-diff` |
| Outline, pins, pin order, clock tree, base layers | unchanged | unchanged | unchanged (the DEF is release 3.1's byte for byte) | sign-off `frozen`; `make metal-diff` |
| Partition LEF pin shapes | byte-identical to release 3.1's | the whole LEF byte-identical | | `cmp` of the two LEF files |
| Layers held (M5 to M9 in the partition) | unchanged | unchanged; the fix is on M1 to M4 | unchanged | sign-off `frozen`; `doc/metal_masks.txt` |
| Spares' share and flops (base), reach from every logic cell | >= 1.5%, 16 and 32; <= 20 um, 40 um | 3.9%, 29 flops; 16.4 um, 15.7 um (unused spares alone: the same) | 12.9%, 217 flops; 16.6 um, 15.5 um | `make floorplan-check` |
| Spare rules on the unused spares (tie-offs, dont_touch, flops, chains), tracks | all; < 100% | all; 87% | all; 98% | `make floorplan-check` |
| Partition utilization: start, end | 52% start (requirements); 66%, 75% (compact targets) | 64.5%, 73.2% | | `make floorplan-check` |
| Synthesized logic cells | 1.5 x `cells` (66,000 and 36,000) | 12,387 | 14,578 | sign-off `size` |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20; 5 of 5 on the new line | 27 of 30, 19 of 20 | sign-off `mutants`; `make depth-mutants` |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| DRC markers, router markers | 0 | 0, 0 | 0, 0 | sign-off `drc`, `routing` |
| Power, workload at TT | | 41.29 mW (0.78 mW leakage) | 342.0 mW with the partitions (6.25 mW leakage) | sign-off `power` |

The achieved minimum period is 1.0 ns less the worst setup slack at SS. The
flat figures time the top with its eight fixed partitions from both levels'
routed netlists and extractions. The partition's start is measured by the
floorplan check on release 3.1's floorplan; it is over the requirements'
52%, which the die goal of the compact outline cannot hold (below).
Distances are Manhattan, between cell centres, on the final databases.

## Release 3.1 and release 3.2 compared

Figures of run R6 (release 3.1) and run R7 (release 3.2), both at 1 GHz.
The changed paths run from the count registers (`held_q`) into the status
registers (`stat_local[3:0]`). The full table is in `doc/plan.rst`, section
17.11.

| Figure | Release 3.1 (R6) | Release 3.2 (R7) |
|---|---|---|
| Setup slack, func, SS: partition, top, flat | +13.6, +25.1, +12.9 ps | +13.6, +25.1, +11.4 ps |
| Hold slack, func, SS: partition, top, flat | +36.1, +45.5, +36.1 ps | +36.1, +45.5, +36.1 ps |
| Hold slack, func, FF: partition, top, flat | +12.8, +12.3, +12.4 ps | +12.8, +12.3, +12.4 ps |
| Changed paths, count to status registers: worst setup at SS, hold at FF | +642.3 ps, +46.8 ps | +516.1 ps, +64.1 ps |
| Other paths through the count outputs: worst setup at SS | +343.6 ps | +312.8 ps |
| Cells added, removed, resized, moved: partition; top | | 0, 0, 0, 0; 0, 0, 0, 0 |
| Spares used: partition (island 25) | | AND2 RVT and LVT, OR2 RVT and LVT, XOR2 RVT and two LVT, XNOR2 RVT, NOR2 RVT, INV RVT: 10 (6 RVT, 4 LVT) |
| Spares left: partition, top | 696, 4,123 | 686, 4,123 |
| Nets rerouted: partition, top | | 21 (10 new, 11 changed), 0 |
| Wire length: partition, top | 112,606 um, 941,083 um | 112,704 um, 941,083 um |
| Wire of the changed nets | 72.8 um | 170.8 um |
| Layers changed | | M1, V1, M2, V2, M3, V3, M4, in the partition |
| Clock insertion and skew over all core_clk flops, SS | 514.6 ps, 60.8 ps | 514.6 ps, 60.8 ps |
| IR drop, partition VDD and VSS; top VDD and VSS | 0.34%, 0.34%; 1.91%, 1.64% | 0.34%, 0.34%; 1.91%, 1.64% |
| Power at TT, workload: partition, unit | 41.28 mW, 341.8 mW | 41.29 mW, 342.0 mW |

## Closed and open

Closed at release 3.2: the queue-depth fix in all eight partitions, made
with ten spares of release 3.1 and no cell added, removed, resized or moved
at either level; the partition signed off (SIGNOFF PASS, `frozen` with 21
nets rerouted); the fixed netlist proved equal to the resynthesized patched
RTL (`equiv`) and to the patched RTL (`rtl`); the top with every check but
`frozen` and the cell goals passing on the fixed partition's views; flat
timing of the top with its eight fixed partitions in both modes at SS and
FF; clock insertion and skew over every `core_clk` flop; the floorplan,
scan and spare checks on the metal levels (the spare rules on the unused
spares, the floors and reach on the base); the Vt report; the scan shift
through all chains; the four-state reset simulation; all 12 testbench runs
in four states on the patched RTL, the synthesized netlists and the final
netlists; the depth tests failing on release 3.1's RTL, and five mutants of
the new RTL line caught. Release 3.1 still rebuilds byte-identical and signs
off.

Open:

- `signoff/pending` holds two `tool:` rows for the top of release 3.2
  (`rtu_top_metal:frozen` and `rtu_top_metal:goals:cells_*`): the frozen
  check cannot judge a level whose layout is its start, so the top ends in
  SIGNOFF OPEN and `make metal-diff` stands in (above).
- `signoff/pending` holds three project rows for the partitions in the
  compact outline (`start_utilization_rtu_port_compact`,
  `start_utilization_rtu_port_1ghz`, `start_utilization_rtu_port_spare`):
  the requirements start a partition at 52% utilization, but the locked
  die-area goal of 9,450 um2 cannot hold at that start, since even a die of
  exactly 9,450 um2 with no core margin would start at 58.1%. The partitions
  start at 64.5% (plan, sections 14.1 and 15.7; review findings P1 and Q5).
  Release 3.2 keeps release 3.1's partition.
- `signoff/pending` holds `global_route_overflow_rtu_top_spare`: release
  3.1's top global route ends 4 tracks over the adjusted capacity before its
  repair and 13 after it, at the partitions' pin edges, where the router
  reports free tracks; detailed routing ends with no violation (plan,
  sections 16.7). Release 3.2 keeps that top.
- The rows with keys without a colon are the project's own; the sign-off
  command does not judge them.
- The known weaknesses below stand.

## Known weaknesses

- Surviving mutants: three at the top (two that load the egress next-entry
  register more often, one that enables an SRAM on a cycle whose read is
  unused) change only a macro's pins while its result is unused, and a
  fourth of that kind (top mutant 17) was set aside by the check's own rule
  in R6. No test at the ports sees them, and the equivalence checker, which
  compares macros at their pins, cannot prove them; they stay open
  (`runs/mutant_survivors.rst`, sections 5 to 8). The partition's survivor
  (`e3_valid` without its reset) is proved equal from reset
  (`make mutant-proofs`).
- The spares cover a fix of a few gates anywhere (release 3.2's took ten
  gates of one island), and a fix as large as the
  flow-hash fix of release 1.1 only where its paths have the slack to reach
  islands up to about 70 um away (plan, section 16.2). A fix on a path with
  less than about 80 ps of setup slack needs an LVT spare or a spare next
  to it, and one with less than that cannot be made in metal alone.
- The top holds 4,123 spares, 12.9% of its cells, because its logic is
  spread thinly along its channels and margins and every place must have a
  spare of every kind within 20 um.
- The partition's registers' clock arrivals spread over 47.2 ps at SS, over
  the 45 ps that the plan gives the 1 GHz partition (section 15.5), with
  the spare flops on its ungated leaves; the skew across the hierarchy is
  60.8 ps against the limit of 100 ps.
- Flat timing reads the partition's header inputs about 40 ps worse than
  the partition alone (the top's tree ahead of the partition is derated on
  the capture side), so the spare partition's flow keeps 20 ps more on them;
  the tightest setup figure is still flat timing's +12.9 ps, on a header
  input into a partition's hash register.
- Hold at FF is the closest figure at both levels (+12.8 ps in the
  partition, +12.3 ps at the top), with a minimum external delay of zero at
  every input.
- The SRAM macros have typical views only: setup and hold through them, and
  their share of power and drop, are estimates with a 10% derate.
- The sign-off bench takes at most 12 runs, so `hash_bits` and
  `hash_spread` run inside both `select` runs, and the depth tests of
  release 3.2 inside the `queues` and `select` runs, rather than as runs of
  their own.
- Sign-off's bench check bars references inside the design, so the depth
  tests read each partition's `stat_local` on the unit's status outputs,
  two registers later, not at the partition's own port.
- The fix's routes add loads to the count registers' outputs, whose other
  paths lost up to 37.5 ps of setup at SS (all keep over 312 ps); the
  planning run had estimated 21 ps from the placement.
- Flat setup is 1.5 ps below release 3.1's (+11.4 ps), on the same header
  path: the register nearest the unit's mean clock arrival, from which the
  input budgets count, arrives 1.4 ps later with the fixed partition's
  extraction.
- The floorplan check judges the spare floors and reach on the base and
  only reports the reach of the unused spares (16.4 um and 15.7 um in the
  partition after the fix).
- Release 3.2's depth holds only in units of release 3.2: a ring that
  mixes releases weighs depths on two scales (`doc/integration.rst`,
  section 19).

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 kit and
the flow scripts of the machine image, and the tools that `tools/README.rst`
lists with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command, 12 minutes on this machine (clean clone of `6e9742a`, with an empty HOME); see below |
| `make signoff` | release 3.2: the patched sources, release 3.1's spare levels to GDS, the fix, the sign-off command at each metal level and every own check; `RECORD=1` records the figures in `runs/signoff.csv` |
| `make signoff-3.1`, `make signoff-3.0`, `make signoff-2.0`, `make signoff-1.1`, `make signoff-1.0` | the same for release 3.1 (the spare levels), release 3.0 (the 1 GHz levels), release 2.0 (the compact levels), release 1.1 (release 1.0 and its ECO) and release 1.0 alone |
| `make handoff` | the hand-off views of both levels into `build/handoff` (`doc/integration.rst`, section 2), with the spare lists (used spares marked) and the masks that differ from release 3.1; `RELEASE=3.1`, `RELEASE=3.0`, `RELEASE=2.0`, `RELEASE=1.1` or `RELEASE=1.0` for the earlier releases |
| `make metal-layout`, `make spare-layout`, `make speed-layout`, `make compact-layout` | both metal-fix, spare, 1 GHz or compact levels to GDS and views (`flow/README.rst`, sections 16, 15, 14 and 13) |
| `make metal-plan`, `make metal-diff`, `make metal-masks` | the fix's planning run, its comparison with release 3.1 and the GDS layers that differ (`doc/metal_masks.txt`) |
| `make flat-timing`, `make clock-report`, `make floorplan-check`, `make vt-report-final`, `make scan-sim`, `make reset-sim`, `make bench-sim`, `make model-sim`, `make flow-hash-case`, `make depth-case`, `make depth-mutants`, `make mutant-proofs` | the project's own checks, on release 3.2 unless `RELEASE=` names another |
| `make images` | the layout pictures from the routed GDS, with the spare islands, the used spares and the fix's wires marked |

CI runs the function checks of the metal levels (lock, design files,
testbench, coverage and mutants), the lock of the ten earlier
configurations, the spare partition through its spare stage with its
equivalence proof on the netlist with the spares, the early sign-off of both
placed spare levels, the floorplan, scan and spare check on that placement
with its refused cases, the Vt report, the scan, reset and macro-model
simulations on the placed netlists, the spare partition routed and release
3.2's fix on it (the comparison with release 3.1 and its refused case, the
spare check of the fixed partition with its refused case, the equivalence
of the fixed netlist with the patched RTL, and the early sign-off of its
DEF), the four-state testbench runs on the patched RTL and
its synthesized netlists, the hash runs on the 1.0 RTL, the depth runs on
release 3.1's RTL and on five mutants of the new line, and the mutant proof.

CI leaves out what `make signoff` runs: the whole sign-off runs, the top's
clock tree and routing and its kept level, the views and GDS, the masks,
flat timing and the clock report, the final floorplan and spare checks and
the testbench runs on the final netlists. It also leaves out everything of
releases 3.1, 3.0, 2.0, 1.1 and 1.0 beyond their locks and the partition
layout that release 3.2 starts from, which `make signoff-3.1`, `make
signoff-3.0`, `make signoff-2.0`, `make signoff-1.1` and `make signoff-1.0`
cover.

Each stage saves its database under `build/LEVEL/`, and make restarts from
the stage whose inputs changed. `make restamp` dates every tracked file by a
record of its content in the build folder, so that a fresh checkout beside a
kept build folder redoes only the stages whose inputs changed in content
(`make signoff` does this first).

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets;
  section 14 derives release 2.0, section 15 release 3.0, section 16
  release 3.1's spare cells and section 17 release 3.2's fix in metal.
- `doc/interface.rst`: ports, registers, formats and ordering rules.
- `doc/integration.rst`: notes for chip integration and the hand-off views;
  sections 16 to 19 for releases 2.0, 3.0, 3.1 and 3.2.
- `doc/metal_masks.txt`: the GDS layers of release 3.2 that differ from
  release 3.1 (generated by `scripts/gds_layers.py`).
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: run records, the run table and the sign-off figures
  (`runs/signoff.csv`).
- `tools/README.rst`: the tools of each step and their versions.
