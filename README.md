# Altais-RTU

Altais-RTU is the unicast routing unit of a 64-port HPC switch, on ASAP7
without the SLVT implant. For eight switch ports it looks up each parsed
header in a 4,096-entry forwarding table, chooses an output port among up to
four adaptive candidates from the status of all 64 ports, keeps the ports'
egress queues with head-of-queue and lifetime discards, and exchanges status
with the switch's seven other units. Eight copies of one hardened partition
(`rtu_port`) stand in two rows around the top's own logic (`rtu_top`), with
48 SRAM macros in all, on a 444.8 x 254.88 um die with 97.2 um square
partitions. Release 3.0 runs it at 1 GHz; releases 2.0, 1.1 and 1.0 run at
900 MHz.

<img src="doc/images/rtu_top_1ghz.png" width="600" alt="Routed routing unit of release 3.0: eight partitions (slate) with their SRAM macros (amber) and logic (green), the top's logic in the central channel, and the M9 power straps (magenta outlines)">

The picture shows the routed unit of release 3.0: the eight partitions
(slate) with their SRAM macros (amber) and logic cells (green), the top's own
logic in the central channel, and the M9 power straps (magenta outlines). The
partition alone is in `doc/images/rtu_port_1ghz.png`; the layouts of release
2.0 are in `doc/images/rtu_top_compact.png` and `doc/images/rtu_port_compact.png`,
and those of releases 1.0 and 1.1 in `doc/images/rtu_top.png` and
`doc/images/rtu_port.png`.

## Releases

Release 3.0 is commit `37d25ea`, signed off at both 1 GHz levels,
`rtu_port_1ghz` and `rtu_top_1ghz`. It is release 2.0's function, outlines
and cycle behaviour with `core_clk` at 1.0 ns, laid out anew from a
synthesis at 1.0 ns (Altais-RTU plan, section 15). Its RTL and testbench are
release 2.0's: no RTL change was needed, and the testbench is locked.

- Run R5: at commit `38749a0`, `make signoff RECORD=1` on a clean checkout
  with an empty build folder synthesized both levels at 1.0 ns, laid them
  out, and ended in SIGNOFF PASS at `rtu_port_1ghz` (28 passed) and
  `rtu_top_1ghz` (29 passed) in 32 minutes, with all 15 steps passing
  (`runs/release.rst`, section 13).
- Commit `37d25ea` adds R5's sign-off record (`runs/signoff.csv`), the
  layout pictures and documents to `38749a0`, and a hand-off script that
  hands off a level's own constraints; no input of a layout stage or of
  sign-off besides the record.
- Release runs at `37d25ea`, on R5's build folder: `signoff run
  signoff/rtu_port_1ghz.toml --release` and `signoff run
  signoff/rtu_top_1ghz.toml --release` both end in SIGNOFF PASS (29 and 30
  passed, the `record` check finding R5's figures within 2%), and `make
  handoff` built every view of both levels from them, the 1.0 ns
  constraints among them (`runs/release.rst`, section 14).

Releases 2.0 (commit `e0b5082`, run R3), 1.1 (commit `572ed22`, run R2) and
1.0 (commit `d301169`, run R1) are still built and signed off from the same
checkout:

- `make signoff-2.0` rebuilds and signs off the compact levels. On a clean
  checkout of `38749a0` both compact DEFs rebuilt byte-identical to R3's,
  and `make signoff-2.0` ended in SIGNOFF PASS at `rtu_port_compact` and
  `rtu_top_compact` with R3's figures and all 15 steps passing
  (`runs/release.rst`, section 15).
- `make signoff-1.1` rebuilds release 1.0 to GDS, applies the ECO and signs
  off `rtu_port_eco` and `rtu_top_eco` (run R4 at `9e5e76b`), and
  `make signoff-1.0` rebuilds and signs off release 1.0 alone (at
  `2217f33`). Release 3.0 changed three stages that they share, so on a
  clean checkout of `b87a461` their four final DEFs were rebuilt and found
  byte-identical to those of before the change (`runs/release.rst`,
  section 16); no sign-off run was repeated on them.
- `RELEASE=2.0`, `RELEASE=1.1` or `RELEASE=1.0` selects an earlier release
  for every own check and for `make handoff`; the default is 3.0.

### Changes since release 2.0

| Item | Release 2.0 | Release 3.0 |
|---|---|---|
| Function, RTL, testbench, outlines, pins, grids | | unchanged (the testbench is locked) |
| `core_clk` | 1,111 ps | 1,000 ps; `tick_clk` and scan shift unchanged |
| Top external delays | 500, 600, 450, 550 ps (link layers and unit number, status, configuration, crossbar) | 450, 540, 405, 495 ps, the same share of the cycle |
| Partition budgets | 600, 650, 600, 781 ps | 550 (link layer), 595 (crossbar), 540 (status, configuration), 670 ps (`tx_ready`, `dec_ready`); scan 720 ps |
| Synthesis | at 1,111 ps | at 1,000 ps, 12,406 and 14,588 cells |
| Top placement | density 0.60, last repair's setup margin 3 ps | density 0.45, margin 15 ps |
| Vt | RVT 91.1% and 69.6% | RVT 87.0% and 66.3% |
| Macro power for IR | 3, 2, 2 mW | 3.34, 2.23, 2.23 mW |
| Sign-off levels | `rtu_port_compact`, `rtu_top_compact` | `rtu_port_1ghz`, `rtu_top_1ghz` |
| Hand-off constraints | `rtu_port_func.sdc`, `rtu_top_func.sdc` at 900 MHz | the 1.0 ns constraints under the same names |

The 1 GHz runs G1 to G8 are recorded in `runs/rtu_1ghz.rst`, the whole run
R5 in `runs/release.rst`, the derivation in `doc/plan.rst`, section 15, its
review in `doc/design_review.rst` (Q1 to Q8), and the changes for chip
integration in `doc/integration.rst`, section 17.

## Targets and results

The table holds the specification's targets at 1 GHz against the figures of
run R5 (release 3.0). Timing through the SRAMs, and their share of power and
IR drop, rest on the SRAMs' typical views, so those figures are estimates.

| Target | Limit | rtu_port_1ghz | rtu_top_1ghz | Source |
|---|---|---|---|---|
| Clock | 1.0 ns at SS, 0.63 V, 100 C | 1.0 ns | 1.0 ns | limits |
| Die area (goal) | 9,450 and 114,700 um2 | 9,447.8 um2 | 113,370.6 um2 | sign-off `goals` |
| Setup slack, func, SS | >= 0 | +16.4 ps | +20.0 ps; +9.7 ps flat | sign-off `slack`; `make flat-timing` |
| Achieved minimum period, SS | | 983.6 ps | 980.0 ps; 990.3 ps flat | the same |
| Hold slack, func, SS and FF | >= 0 | +31.5 ps, +12.7 ps | +42.4 ps, +12.3 ps; +33.4 ps, +12.7 ps flat | the same |
| Setup slack, shift, SS | >= 0 | +5,098.4 ps | +619.6 ps; +601.8 ps flat | the same |
| Static IR drop per rail | 3% (0.5% + 2.5%) | 0.34% VDD, 0.34% VSS | 1.91% VDD, 1.64% VSS | sign-off `ir` |
| Clock insertion at core_clk flops | <= 600 ps | 169.3 ps mean in the partition | 503.7 ps over all 36,343 flops | sign-off `clocks`; `make clock-report` |
| Clock skew at core_clk flops | <= 100 ps | 43.5 ps in the partition | 63.8 ps over all flops | the same |
| Header accepted to route decision | <= 8 cycles | 6 | 6 | testbench `workload` run |
| Port choice in every status copy | <= 6 cycles | 5 | 5 | testbench `workload` run |
| Lookups per 1,000 cycles per port | >= 1000 | 1000 | 1000 | testbench `workload` run |
| SLVT instances | 0 | 0 | 0 | `make vt-report-final` |
| RVT share of cells | >= 30% | 87.0% (14,607 RVT, 2,177 LVT) | 66.3% (18,057 RVT, 9,170 LVT) | `make vt-report-final` |
| Partition utilization: start, placed, end | 52% start (requirements); 66%, 72%, 75% (compact targets) | 64.5%, 68.8%, 72.0% | | `make floorplan-check` |
| Plain channels, central channel | <= 12 um | | 11.23 um, 38.88 um | `make floorplan-check` |
| Synthesized logic cells | 1.5 x `cells` (66,000 and 36,000) | 12,396 | 14,578 | sign-off `size` |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| DRC markers, router markers | 0 | 0, 0 | 0, 0 | sign-off `drc`, `routing` |
| Power, workload at TT | | 41.18 mW (0.78 mW leakage) | 340.2 mW with the partitions (6.25 mW leakage) | sign-off `power` |

The achieved minimum period is 1.0 ns less the worst setup slack at SS. The
size check allows 1.5 times the specification's `cells` setting (44,000 and
24,000). The flat figures time the top with its eight partitions from both
levels' routed netlists and extractions. The partition's start is measured
by the floorplan check on the floorplan with its taps; it is over the
requirements' 52%, which the die goal of the compact outline cannot hold
(below).

## Release 2.0 and release 3.0 compared

Figures of run R3 (release 2.0, 900 MHz) and run R5 (release 3.0, 1 GHz).
Utilization is the design area (cells, taps and macros or partitions,
without fill) over the core, from the flow's area reports after placement
and at the end of the flow. The unit's power includes its partitions.

| Figure | Release 2.0 (R3) | Release 3.0 (R5) |
|---|---|---|
| Setup slack, func, SS: partition, top, flat | +17.5, +46.1, +16.6 ps | +16.4, +20.0, +9.7 ps |
| Achieved minimum period, SS: partition, top, flat | 1,093.5, 1,064.9, 1,094.4 ps | 983.6, 980.0, 990.3 ps |
| Hold slack, func, SS: partition, top, flat | +38.3, +37.4, +38.4 ps | +31.5, +42.4, +33.4 ps |
| Hold slack, func, FF: partition, top, flat | +12.8, +9.2, +13.1 ps | +12.7, +12.3, +12.7 ps |
| Cells by Vt, partition: RVT, LVT, SLVT | 14,923 (91.1%), 1,466, 0 | 14,607 (87.0%), 2,177, 0 |
| Cells by Vt, top: RVT, LVT, SLVT | 18,212 (69.6%), 7,945, 0 | 18,057 (66.3%), 9,170, 0 |
| Cell area, partition and top's own | 2,754.1 and 3,451.3 um2 | 2,772.9 and 3,618.3 um2 |
| Partition utilization, placement and end | 69.2% and 72.2% | 69.2% and 72.5% |
| Top utilization with the partitions, placement and end | 72.0% and 71.9% | 72.0% and 72.0% |
| Clock insertion and skew over all core_clk flops, SS, flat | 505.5 ps, 61.1 ps | 503.7 ps, 63.8 ps |
| Clock inside the partition, mean insertion and skew, SS | 176.3 ps, 41.9 ps | 169.3 ps, 43.5 ps |
| IR drop, partition, VDD and VSS (share 0.5%) | 0.31%, 0.30% | 0.34%, 0.34% |
| IR drop, top, VDD and VSS (share 2.5%) | 1.72%, 1.48% | 1.91%, 1.64% |
| Power at TT, partition: total, dynamic, leakage | 37.15, 36.37, 0.78 mW | 41.18, 40.40, 0.78 mW |
| Power at TT, unit: total, dynamic, leakage | 306.6, 300.4, 6.24 mW | 340.2, 334.0, 6.25 mW |
| Wire length, partition and top | 107,839 um, 895,358 um | 109,726 um, 906,471 um |
| RTL changes | | none; no path report called for one |

## Closed and open

Closed at release 3.0: both 1 GHz levels signed off from one `make signoff`
on a clean checkout (R5), in release 2.0's outlines and with the die areas
inside their goals; the 1 GHz netlists proved equal to the patched RTL
(`equiv` with its synthesis, `rtl`); flat timing in both modes at SS and FF,
clock insertion and skew over every `core_clk` flop, the floorplan and scan
targets, the Vt report, the scan shift through all 8 and 73 chains, the
four-state reset simulation, and all 12 testbench runs in four states on the
patched RTL, the 1 GHz synthesized netlists and the 1 GHz final netlists.

Open:

- `signoff/pending` holds two project rows, one for each partition in the
  compact outline (`start_utilization_rtu_port_compact`,
  `start_utilization_rtu_port_1ghz`): the requirements start a partition at
  52% utilization, but the locked die-area goal of 9,450 um2 cannot hold at
  that start, since even a die of exactly 9,450 um2 with no core margin
  would start at 58.1%. Both partitions start at 64.5% (plan, sections 14.1
  and 15.7; review findings P1 and Q5). The rows are the project's own; the
  sign-off command does not judge them.
- The top's global route ends 2 tracks over the adjusted capacity on 2
  gcell edges next to the partitions' pin edges, where the router reports
  free tracks, before detailed routing, which ends with no violation. Three
  means were tried (a lower placement density, placement that makes room
  for wires, plain channels without cells), and none cleared it without
  costing setup (`runs/rtu_1ghz.rst`, section 3).
- The known weaknesses below stand.

## Known weaknesses

- Surviving mutants: four at the top (two that load the egress next-entry
  register more often, two that enable an SRAM on a cycle whose read is
  unused) change only a macro's pins while its result is unused. No test at
  the ports sees them, and the equivalence checker, which compares macros at
  their pins, cannot prove them; they stay open (`runs/mutant_survivors.rst`,
  sections 5 to 7). The partition's survivor (`e3_valid` without its reset)
  is proved equal from reset (`make mutant-proofs`). R5 drew the same five
  survivors at the 1 GHz levels.
- The unit's tightest setup paths at 1 GHz are the partition's ready inputs
  (+16.4 ps from `tx_ready` to an egress clock gate's enable), the headers
  into the partitions at the top (+20.0 ps) and, in flat timing, the status
  inputs into the top's west edge registers (+9.7 ps), which flat timing
  reads about 12 ps worse than the top's own timing.
- The partition's clock gates whose enables come from `tx_ready` stand
  behind delay buffers, so its registers' clock arrivals spread over 43.5 ps
  at SS, within the 45 ps that the plan gives release 3.0's partition
  (section 15.5) but over the 40 ps of its section 5; the skew across the
  hierarchy is 63.8 ps against the limit of 100 ps.
- Hold at FF is the closest figure at both levels (+12.7 ps in the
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
| `make ci` | the test command, 11 minutes on this machine (clean clone of `b87a461`, with an empty HOME); see below |
| `make signoff` | release 3.0: the patched sources, both 1 GHz levels to GDS, the sign-off command at each 1 GHz level and every own check; `RECORD=1` records the figures in `runs/signoff.csv` |
| `make signoff-2.0`, `make signoff-1.1`, `make signoff-1.0` | the same for release 2.0 (the compact levels), release 1.1 (release 1.0 and its ECO) and release 1.0 alone |
| `make handoff` | the hand-off views of both levels into `build/handoff` (`doc/integration.rst`, section 2); `RELEASE=2.0`, `RELEASE=1.1` or `RELEASE=1.0` for the earlier releases |
| `make speed-layout`, `make compact-layout` | both 1 GHz or both compact levels to GDS and views (`flow/README.rst`, sections 14 and 13) |
| `make flat-timing`, `make clock-report`, `make floorplan-check`, `make vt-report-final`, `make scan-sim`, `make reset-sim`, `make bench-sim`, `make model-sim`, `make flow-hash-case`, `make mutant-proofs` | the project's own checks, on release 3.0 unless `RELEASE=` names another |
| `make images` | the layout pictures from the routed GDS |

CI runs the function checks of the 1 GHz levels (lock, design files,
testbench, coverage and mutants), the lock of the six earlier
configurations, the 1 GHz partition through global placement with its
equivalence proof, the early sign-off of both placed 1 GHz levels, the
floorplan and scan check on the 1 GHz placement, the Vt report, the scan,
reset and macro-model simulations on the placed netlists, the four-state
testbench runs on the patched RTL and its 1 GHz synthesized netlists, the
hash runs on the 1.0 RTL and the mutant proof, each own check with its
refused case.

CI leaves out what `make signoff` runs: the whole sign-off runs, the routing
of both 1 GHz levels, flat timing and the clock report, and the testbench
runs on the final netlists. It also leaves out everything of releases 2.0,
1.1 and 1.0 beyond their locks: their function, layouts, ECO and early runs,
which `make signoff-2.0`, `make signoff-1.1` and `make signoff-1.0` cover.

Each stage saves its database under `build/LEVEL/`, and make restarts from
the stage whose inputs changed. `make restamp` dates every tracked file by a
record of its content in the build folder, so that a fresh checkout beside a
kept build folder redoes only the stages whose inputs changed in content
(`make signoff` does this first).

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets;
  section 14 derives release 2.0 and section 15 release 3.0.
- `doc/interface.rst`: ports, registers, formats and ordering rules.
- `doc/integration.rst`: notes for chip integration and the hand-off views;
  sections 16 and 17 for releases 2.0 and 3.0.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: run records, the run table and the sign-off figures
  (`runs/signoff.csv`).
- `tools/README.rst`: the tools of each step and their versions.
