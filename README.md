# Altais-RTU

Altais-RTU is the unicast routing unit of a 64-port HPC switch, on ASAP7
without the SLVT implant. For eight switch ports it looks up each parsed
header in a 4,096-entry forwarding table, chooses an output port among up to
four adaptive candidates from the status of all 64 ports, keeps the ports'
egress queues with head-of-queue and lifetime discards, and exchanges status
with the switch's seven other units. Eight copies of one hardened partition
(`rtu_port`) stand in two rows around the top's own logic (`rtu_top`), with
48 SRAM macros in all, on a 444.8 x 254.88 um die with 97.2 um square
partitions. Releases 3.1 and 3.0 run it at 1 GHz, release 3.1 with spare
cells at both levels for fixes in metal alone; releases 2.0, 1.1 and 1.0 run
at 900 MHz.

<img src="doc/images/rtu_top_spare.png" width="600" alt="Routed routing unit of release 3.1: eight partitions (slate) with their SRAM macros (amber) and logic (green), the top's logic in the central channel, the M9 power straps (magenta outlines) and the top's spare islands (cyan)">

The picture shows the routed unit of release 3.1: the eight partitions
(slate) with their SRAM macros (amber) and logic cells (green), the top's own
logic in the central channel, the M9 power straps (magenta outlines), and the
top's 217 spare islands (cyan), drawn larger than they are so that they show.
The partition alone, with its 29 islands, is in
`doc/images/rtu_port_spare.png`; the layouts of release 3.0 are in
`doc/images/rtu_top_1ghz.png` and `doc/images/rtu_port_1ghz.png`, those of
release 2.0 in `doc/images/rtu_top_compact.png` and
`doc/images/rtu_port_compact.png`, and those of releases 1.0 and 1.1 in
`doc/images/rtu_top.png` and `doc/images/rtu_port.png`.

## Releases

Release 3.1 is commit `37ef34c`, signed off at both spare levels,
`rtu_port_spare` and `rtu_top_spare`. It is release 3.0's function, outlines, pins, clock and
cycle behaviour, laid out again from a synthesis at 1.0 ns with islands of
spare gates, spare scan flops and tie cells at both levels (Altais-RTU plan,
section 16). Its RTL and testbench are release 3.0's, and the testbench is
locked.

- Run R6: at commit `d2a1036`, `make signoff RECORD=1` on a clean checkout
  with an empty build folder synthesized both levels at 1.0 ns, laid them
  out with their spare stages, and ended in SIGNOFF PASS at `rtu_port_spare`
  (28 passed) and `rtu_top_spare` (29 passed) in 23 minutes, with all 15
  steps passing (`runs/release.rst`, section 17).
- Commit `37ef34c` adds R6's sign-off record (`runs/signoff.csv`), the
  layout pictures with the islands marked, and the documents to `d2a1036`;
  none is an input of a layout stage or of sign-off besides the record.
- Release runs at `37ef34c`, on R6's build folder: `signoff run
  signoff/rtu_port_spare.toml --release` and `signoff run
  signoff/rtu_top_spare.toml --release` both end in SIGNOFF PASS (29 and 30
  passed, the `record` check finding R6's figures within 2%), and `make
  handoff` built every view of both levels from them, the spare lists among
  them (`runs/release.rst`, section 18).

Releases 3.0 (commit `37d25ea`, run R5), 2.0 (commit `e0b5082`, run R3),
1.1 (commit `572ed22`, run R2) and 1.0 (commit `d301169`, run R1) are still
built and signed off from the same checkout:

- `make signoff-3.0` rebuilds and signs off the 1 GHz levels. On a clean
  checkout of `d2a1036` both 1 GHz DEFs rebuilt byte-identical to R5's, and
  `make signoff-3.0` there ended in SIGNOFF PASS at `rtu_port_1ghz` and
  `rtu_top_1ghz` with R5's figures (`runs/release.rst`, section 19).
- Release 3.1 changed two stages that every release uses (the clock stage,
  which starts from the spare stage where a level names one, and the global
  route stage, which reports the tracks over spare islands where a level has
  them). On the same clean checkout the final DEFs of releases 2.0, 1.1 and
  1.0 rebuilt byte-identical to those of before the change
  (`runs/release.rst`, section 20); `make signoff-2.0`, `make signoff-1.1`
  and `make signoff-1.0` sign them off, and were not run again.
- `RELEASE=3.0`, `RELEASE=2.0`, `RELEASE=1.1` or `RELEASE=1.0` selects an
  earlier release for every own check and for `make handoff`; the default
  is 3.1.

### Changes since release 3.0

| Item | Release 3.0 | Release 3.1 |
|---|---|---|
| Function, RTL, testbench, outlines, pins, constraints, budgets | | unchanged (the testbench is locked) |
| Spare cells | none | 29 islands and 696 spares in the partition, 217 islands and 4,123 spares at the top; a spare of every kind within 16.6 um and a spare flop within 15.7 um of every logic cell |
| Spare mix of an island | | partition: inverter, buffer (3), NAND, NOR, AND, OR, XOR (3) in RVT and LVT, AOI21, OAI21, XNOR, AO22, delay cell (3), scan flop and tie cell; top: one of each kind, 19 spares |
| Flow | legal placement, then the clock tree | a spare stage between them (`flow/lib/spares.tcl`), islands on a 16 um staggered lattice and a greedy cover of the rest, clear of gcells short of tracks |
| Scan chains | 8 and 8 + 1 chains | the same chains, longer by the spare flops (4,060 flops in the partition) |
| Partition header inputs in the flow | 550 ps | 570 ps, for flat timing |
| Sign-off levels | `rtu_port_1ghz`, `rtu_top_1ghz` | `rtu_port_spare`, `rtu_top_spare` |
| Hand-off | | the same views, and a spare list of each level |

The spare runs K1 to K9 are recorded in `runs/rtu_spare.rst`, the whole run
R6 in `runs/release.rst`, the derivation in `doc/plan.rst`, section 16, its
review in `doc/design_review.rst` (T1 to T7), and the changes for chip
integration in `doc/integration.rst`, section 18.

## Targets and results

The table holds the specification's targets at 1 GHz and the spare targets
of release 3.1 against the figures of run R6. Timing through the SRAMs, and
their share of power and IR drop, rest on the SRAMs' typical views, so
those figures are estimates.

| Target | Limit | rtu_port_spare | rtu_top_spare | Source |
|---|---|---|---|---|
| Clock | 1.0 ns at SS, 0.63 V, 100 C | 1.0 ns | 1.0 ns | limits |
| Die area (goal) | 9,450 and 114,700 um2 | 9,447.8 um2 | 113,370.6 um2 | sign-off `goals` |
| Setup slack, func, SS | >= 0 | +13.6 ps | +25.1 ps; +12.9 ps flat | sign-off `slack`; `make flat-timing` |
| Achieved minimum period, SS | | 986.4 ps | 974.9 ps; 987.1 ps flat | the same |
| Hold slack, func, SS and FF | >= 0 | +36.1 ps, +12.8 ps | +45.5 ps, +12.3 ps; +36.1 ps, +12.4 ps flat | the same |
| Setup slack, shift, SS | >= 0 | +5,115.6 ps | +639.4 ps; +632.1 ps flat | the same |
| Static IR drop per rail | 3% (0.5% + 2.5%) | 0.34% VDD, 0.34% VSS | 1.91% VDD, 1.64% VSS | sign-off `ir` |
| Clock insertion at core_clk flops | <= 600 ps | 171.7 ps mean in the partition | 514.6 ps over all 36,792 flops, spares included | sign-off `clocks`; `make clock-report` |
| Clock skew at core_clk flops | <= 100 ps | 47.2 ps in the partition | 60.8 ps over all flops | the same |
| Header accepted to route decision | <= 8 cycles | 6 | 6 | testbench `workload` run |
| Port choice in every status copy | <= 6 cycles | 5 | 5 | testbench `workload` run |
| Lookups per 1,000 cycles per port | >= 1000 | 1000 | 1000 | testbench `workload` run |
| SLVT instances | 0 | 0 | 0 | `make vt-report-final` |
| RVT share of cells | >= 30% | 87.7% (15,568 RVT, 2,190 LVT) | 66.8% (21,343 RVT, 10,610 LVT) | `make vt-report-final` |
| Spares' share of standard cells, taps and fill aside | >= 1.5% | 3.9% (696 of 17,758) | 12.9% (4,123 of 31,953) | `make floorplan-check` |
| Spare flops | >= 16 and 32 | 29 | 217 | `make floorplan-check` |
| Spare gate of every kind, spare flop, from every logic cell | <= 20 um, 40 um | 16.4 um, 15.7 um | 16.6 um, 15.5 um | `make floorplan-check` |
| Spares of both thresholds, tie-offs, ungated flop clocks, chains | all | all | all | `make floorplan-check` |
| Track use over the islands after global route | < 100% | 79% | 98% | `make floorplan-check` |
| Partition utilization: start, placed, end | 52% start (requirements); 66%, 72%, 75% (compact targets) | 64.5%, 69.7%, 73.2% | | `make floorplan-check` |
| Plain channels, central channel | <= 12 um | | 11.23 um, 38.88 um | `make floorplan-check` |
| Synthesized logic cells | 1.5 x `cells` (66,000 and 36,000) | 12,396 | 14,578 | sign-off `size` |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | 28 of 30, 19 of 20 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| DRC markers, router markers | 0 | 0, 0 | 0, 0 | sign-off `drc`, `routing` |
| Power, workload at TT | | 41.28 mW (0.78 mW leakage) | 341.8 mW with the partitions (6.25 mW leakage) | sign-off `power` |

The achieved minimum period is 1.0 ns less the worst setup slack at SS. The
size check allows 1.5 times the specification's `cells` setting (44,000 and
24,000). The flat figures time the top with its eight partitions from both
levels' routed netlists and extractions. The partition's start is measured
by the floorplan check on the floorplan with its taps; it is over the
requirements' 52%, which the die goal of the compact outline cannot hold
(below). Distances are Manhattan, between cell centres, on the final
databases.

## Release 3.0 and release 3.1 compared

Figures of run R5 (release 3.0) and run R6 (release 3.1), both at 1 GHz.
Utilization is the design area (cells, taps and macros or partitions,
without fill) over the core, from the floorplan check at placement (with the
spares for release 3.1) and at the end. The unit's power includes its
partitions. The full table, with the spares by kind and threshold, is in
`doc/plan.rst`, section 16.10.

| Figure | Release 3.0 (R5) | Release 3.1 (R6) |
|---|---|---|
| Setup slack, func, SS: partition, top, flat | +16.4, +20.0, +9.7 ps | +13.6, +25.1, +12.9 ps |
| Achieved minimum period, SS: partition, top, flat | 983.6, 980.0, 990.3 ps | 986.4, 974.9, 987.1 ps |
| Hold slack, func, SS: partition, top, flat | +31.5, +42.4, +33.4 ps | +36.1, +45.5, +36.1 ps |
| Hold slack, func, FF: partition, top, flat | +12.7, +12.3, +12.7 ps | +12.8, +12.3, +12.4 ps |
| Spares, partition: islands, spares (RVT, LVT), flops | none | 29, 696 (464, 232), 29 |
| Spares, top: islands, spares (RVT, LVT), flops | none | 217, 4,123 (3,038, 1,085), 217 |
| Cells by Vt, partition: RVT, LVT, SLVT | 14,607 (87.0%), 2,177, 0 | 15,568 (87.7%), 2,190, 0 |
| Cells by Vt, top: RVT, LVT, SLVT | 18,057 (66.3%), 9,170, 0 | 21,343 (66.8%), 10,610, 0 |
| Cell area, partition and top's own | 2,772.9 and 3,618.3 um2 | 2,872.2 and 4,016.7 um2 |
| Partition utilization, placement and end | 68.8% and 72.0% | 69.7% and 73.2% |
| Top utilization with the partitions, placement and end | 72.0% and 72.0% | 72.2% and 72.1% |
| Clock insertion and skew over all core_clk flops, SS, flat | 503.7 ps, 63.8 ps | 514.6 ps, 60.8 ps |
| Clock inside the partition, mean insertion and skew, SS | 169.3 ps, 43.5 ps | 171.7 ps, 47.2 ps |
| IR drop, partition, VDD and VSS (share 0.5%) | 0.34%, 0.34% | 0.34%, 0.34% |
| IR drop, top, VDD and VSS (share 2.5%) | 1.91%, 1.64% | 1.91%, 1.64% |
| Power at TT, partition: total, dynamic, leakage | 41.18, 40.40, 0.78 mW | 41.28, 40.50, 0.78 mW |
| Power at TT, unit: total, dynamic, leakage | 340.2, 334.0, 6.25 mW | 341.8, 335.5, 6.25 mW |
| Global route overflow, top, before and after the repair on the routes | 2 and 2 tracks | 4 and 13 tracks |
| Wire length, partition and top | 109,726 um, 906,471 um | 112,606 um, 941,083 um |

## Closed and open

Closed at release 3.1: both spare levels signed off from one `make signoff`
on a clean checkout (R6), in release 3.0's outlines and with the die areas
inside their goals; the netlists with their spares proved equal to the
patched RTL (`equiv` with its synthesis, `rtl`, and the equivalence proof of
CI on the placed partition with its spares); flat timing in both modes at SS
and FF, clock insertion and skew over every `core_clk` flop, the spare flops
included; the floorplan, scan and spare targets on the placed and final
databases; the Vt report; the scan shift through all 8 and 73 chains, the
spare flops in them; the four-state reset simulation; and all 12 testbench
runs in four states on the patched RTL, the synthesized netlists and the
final netlists. Release 3.0 still rebuilds byte-identical and signs off, and
releases 2.0, 1.1 and 1.0 still rebuild byte-identical.

Open:

- `signoff/pending` holds three project rows for the partitions in the
  compact outline (`start_utilization_rtu_port_compact`,
  `start_utilization_rtu_port_1ghz`, `start_utilization_rtu_port_spare`):
  the requirements start a partition at 52% utilization, but the locked
  die-area goal of 9,450 um2 cannot hold at that start, since even a die of
  exactly 9,450 um2 with no core margin would start at 58.1%. The partitions
  start at 64.5% (plan, sections 14.1 and 15.7; review findings P1 and Q5).
- `signoff/pending` holds `global_route_overflow_rtu_top_spare`: the top's
  global route ends 4 tracks over the adjusted capacity before its repair
  and 13 after it, on gcell edges at the partitions' pin edges, where the
  router reports free tracks; detailed routing ends with no violation. Six
  means have been tried (three in release 3.0, and in release 3.1 the
  partition's pins on two layers, soft placement bands and islands kept
  off the pin edges), and none cleared it without costing setup (plan,
  section 16.7; `runs/rtu_spare.rst`, section 3).
- The rows are the project's own; the sign-off command does not judge them.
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
- The spares cover a fix of a few gates anywhere, and a fix as large as the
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
  `hash_spread` run inside both `select` runs rather than as runs of their
  own.

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 kit and
the flow scripts of the machine image, and the tools that `tools/README.rst`
lists with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command, 10 minutes on this machine (clean clone of `9ca1914`, with an empty HOME); see below |
| `make signoff` | release 3.1: the patched sources, both spare levels to GDS, the sign-off command at each spare level and every own check; `RECORD=1` records the figures in `runs/signoff.csv` |
| `make signoff-3.0`, `make signoff-2.0`, `make signoff-1.1`, `make signoff-1.0` | the same for release 3.0 (the 1 GHz levels), release 2.0 (the compact levels), release 1.1 (release 1.0 and its ECO) and release 1.0 alone |
| `make handoff` | the hand-off views of both levels into `build/handoff` (`doc/integration.rst`, section 2), with the spare lists; `RELEASE=3.0`, `RELEASE=2.0`, `RELEASE=1.1` or `RELEASE=1.0` for the earlier releases |
| `make spare-layout`, `make speed-layout`, `make compact-layout` | both spare, both 1 GHz or both compact levels to GDS and views (`flow/README.rst`, sections 15, 14 and 13) |
| `make flat-timing`, `make clock-report`, `make floorplan-check`, `make vt-report-final`, `make scan-sim`, `make reset-sim`, `make bench-sim`, `make model-sim`, `make flow-hash-case`, `make mutant-proofs` | the project's own checks, on release 3.1 unless `RELEASE=` names another |
| `make images` | the layout pictures from the routed GDS, with the spare islands marked |

CI runs the function checks of the spare levels (lock, design files,
testbench, coverage and mutants), the lock of the eight earlier
configurations, the spare partition through its spare stage with its
equivalence proof on the netlist with the spares, the early sign-off of both
placed spare levels with their spares, the floorplan, scan and spare check
on that placement with its refused cases (the spare case among them), the
Vt report, the scan, reset and macro-model simulations on the placed
netlists, the four-state testbench runs on the patched RTL and its
synthesized netlists, the hash runs on the 1.0 RTL and the mutant proof.

CI leaves out what `make signoff` runs: the whole sign-off runs, the clock
tree and routing of both spare levels, the track report over the islands
and the final spare check, flat timing and the clock report, and the
testbench runs on the final netlists. It also leaves out everything of
releases 3.0, 2.0, 1.1 and 1.0 beyond their locks: their function, layouts,
ECO and early runs, which `make signoff-3.0`, `make signoff-2.0`, `make
signoff-1.1` and `make signoff-1.0` cover.

Each stage saves its database under `build/LEVEL/`, and make restarts from
the stage whose inputs changed. `make restamp` dates every tracked file by a
record of its content in the build folder, so that a fresh checkout beside a
kept build folder redoes only the stages whose inputs changed in content
(`make signoff` does this first).

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets;
  section 14 derives release 2.0, section 15 release 3.0 and section 16
  release 3.1's spare cells and the next fix in metal alone.
- `doc/interface.rst`: ports, registers, formats and ordering rules.
- `doc/integration.rst`: notes for chip integration and the hand-off views;
  sections 16, 17 and 18 for releases 2.0, 3.0 and 3.1.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: run records, the run table and the sign-off figures
  (`runs/signoff.csv`).
- `tools/README.rst`: the tools of each step and their versions.
