# Altais-RTU

Altais-RTU is the unicast routing unit of a 64-port HPC switch, on ASAP7
without the SLVT implant, at 900 MHz. For eight switch ports it looks up each
parsed header in a 4,096-entry forwarding table, chooses an output port among
up to four adaptive candidates from the status of all 64 ports, keeps the
ports' egress queues with head-of-queue and lifetime discards, and exchanges
status with the switch's seven other units. Eight copies of one hardened
partition (`rtu_port`) stand in two rows around the top's own logic
(`rtu_top`), with 48 SRAM macros in all. Release 2.0 places them on a
444.8 x 254.88 um die, with 97.2 um square partitions.

<img src="doc/images/rtu_top_compact.png" width="600" alt="Routed routing unit of release 2.0: eight partitions (slate) with their SRAM macros (amber) and logic (green), the top's logic in the central channel, and the M9 power straps (magenta outlines)">

The picture shows the routed unit of release 2.0: the eight partitions
(slate) with their SRAM macros (amber) and logic cells (green), the top's own
logic in the central channel, and the M9 power straps (magenta outlines). The
partition alone is in `doc/images/rtu_port_compact.png`; the layouts of
releases 1.0 and 1.1 are in `doc/images/rtu_top.png` and
`doc/images/rtu_port.png`.

## Releases

Release 2.0 is commit `e0b5082`, signed off at both compact levels,
`rtu_port_compact` and `rtu_top_compact`. It is release 1.1's function laid
out anew, from synthesis, in outlines 19% and 16% smaller (Altais-RTU plan,
section 14). Its RTL is release 1.1's (`eco/rtl_flow_hash.patch` applied to
release 1.0's), and its testbench is release 1.1's, which is locked.

- Run R3: at commit `c7ec7a8`, `make signoff RECORD=1` on a clean checkout
  with an empty build folder synthesized the patched RTL, laid out both
  compact levels, and ended in SIGNOFF PASS at `rtu_port_compact` (28
  passed) and `rtu_top_compact` (29 passed) in 34 minutes, with all 15 steps
  passing (`runs/release.rst`, section 10). A first attempt at `6da4cfe`
  failed the top's `electrical` check on two slew limits, which `c7ec7a8`
  mended (`runs/rtu_compact.rst`, C11).
- Commit `e0b5082` adds R3's sign-off record (`runs/signoff.csv`), the
  layout pictures and documents to `c7ec7a8`, and no input of a layout
  stage or of sign-off besides the record and one project row in
  `signoff/pending` (below).
- Release runs at `e0b5082`, on R3's build folder: `signoff run
  signoff/rtu_port_compact.toml --release` and `signoff run
  signoff/rtu_top_compact.toml --release` both end in SIGNOFF PASS (29 and
  30 passed, the `record` check finding R3's figures within 2%), and
  `make handoff` built every view of both levels from them
  (`runs/release.rst`, section 11).

Release 1.1 is commit `572ed22` (run R2), the flow-hash ECO on the routed
layouts of release 1.0, and release 1.0 is commit `d301169` (run R1). The
same checkout still builds and signs off both:

- `make signoff-1.1` rebuilds release 1.0 to GDS, applies the ECO and signs
  off `rtu_port_eco` and `rtu_top_eco`. Run R4, on a clean checkout of
  `9e5e76b` with an empty build folder, ended in SIGNOFF PASS at both, with
  the four final DEFs byte-identical to R2's (`runs/release.rst`, section 9).
- `make signoff-1.0` rebuilds and signs off release 1.0 alone. At
  `2217f33` it ended in SIGNOFF PASS at `rtu_port` and `rtu_top`, with R1's
  figures and all 13 steps passing (`runs/release.rst`, sections 8 and 12).
- `RELEASE=1.1` or `RELEASE=1.0` selects an earlier release for every own
  check and for `make handoff`; the default is 2.0.

### Changes since release 1.1

| Item | Release 1.1 | Release 2.0 |
|---|---|---|
| Function, RTL, testbench | | unchanged (the testbench is locked) |
| Partition outline | 108 um square, core 103.68 um | 97.2 um square (9,447.8 um2), core 92.88 um |
| Partition pins | 912 signal pins on the north edge, M5, 96 nm apart | the same pins, layer and pitch on a shorter edge (2.0 to 95.1 um) |
| Partition layout | release 1.0's, with the ECO's 120 cells | new synthesis and layout: placement density 0.66, SRAM clock buffers 4.32 um into the core, delay buffers on the clocks of 16 egress clock gates, 5 ps of extra hold margin at the inputs, 10 ps in the last repair |
| Top outline | 488 x 276 um | 444.8 x 254.88 um (113,370.6 um2) |
| Top power grid | M8 and M9 at 10.8 um, M7 over the partitions at 5.4 um | M8 and M9 at 5.4 um, M7 over the partitions at 4.32 um, 45 bumps a net |
| Top clock | registers balanced to the partitions' latest register | balanced to the partitions' mean register arrival; clock gates choose their feed at 0.1 ps a um |
| Top repair | | status, configuration and unit-number inputs repaired at -8 ps of minimum delay; slew mended after the last hold repair |
| Sign-off levels | `rtu_port_eco`, `rtu_top_eco` | `rtu_port_compact`, `rtu_top_compact` (limits of `rtu_port` and `rtu_top`, die area as a goal) |

The compact runs C1 to C11 are recorded in `runs/rtu_compact.rst`, the whole
run R3 in `runs/release.rst`, the derivation in `doc/plan.rst`, section 14,
its review in `doc/design_review.rst` (P1 to P9), and the changes for chip
integration in `doc/integration.rst`, section 16.

## Targets and results

The table holds the specification's targets against the figures of run R3
(release 2.0). Timing through the SRAMs, and their share of power and IR
drop, rest on the SRAMs' typical views, so those figures are estimates.

| Target | Limit | rtu_port_compact | rtu_top_compact | Source |
|---|---|---|---|---|
| Die area (goal) | 9,450 and 114,700 um2 | 9,447.8 um2 | 113,370.6 um2 | sign-off `goals` |
| Setup slack, func, SS | >= 0 | +17.5 ps | +46.1 ps; +16.6 ps flat | sign-off `slack`; `make flat-timing` |
| Hold slack, func, SS and FF | >= 0 | +38.3 ps, +12.8 ps | +37.4 ps, +9.2 ps; +38.4 ps, +13.1 ps flat | same |
| Setup slack, shift, SS | >= 0 | +5,057.0 ps | +656.9 ps; +637.8 ps flat | same |
| Static IR drop per rail | 3% (0.5% + 2.5%) | 0.31% VDD, 0.30% VSS | 1.72% VDD, 1.48% VSS | sign-off `ir` |
| Clock insertion at core_clk flops | <= 600 ps | 176.3 ps mean in the partition | 505.5 ps over all 36,343 flops | sign-off `clocks`; `make clock-report` |
| Clock skew at core_clk flops | <= 100 ps | 41.9 ps in the partition | 61.1 ps over all flops | same |
| Header accepted to route decision | <= 8 cycles | 6 | 6 | testbench `workload` run |
| Port choice in every status copy | <= 6 cycles | 5 | 5 | testbench `workload` run |
| Lookups per 1,000 cycles per port | >= 1000 | 1000 | 1000 | testbench `workload` run |
| SLVT instances | 0 | 0 | 0 | `make vt-report-final` |
| RVT share of cells | >= 30% | 91.1% (14,923 RVT, 1,466 LVT) | 69.6% (18,212 RVT, 7,945 LVT) | `make vt-report-final` |
| Partition utilization: start, placed, end | 52% start (requirements); 66%, 72%, 75% (compact targets) | 64.5%, 68.7%, 71.8% | | `make floorplan-check` |
| Plain channels, central channel | <= 12 um | | 11.23 um, 38.88 um | `make floorplan-check` |
| Synthesized logic cells | 1.5 x `cells` (66,000 and 36,000) | 12,351 | 14,335 | sign-off `size` |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| DRC markers, router markers | 0 | 0, 0 | 0, 0 | sign-off `drc`, `routing` |
| Power, workload at TT | | 37.15 mW | 306.6 mW with the partitions | sign-off `power` |

The size check allows 1.5 times the specification's `cells` setting (44,000
and 24,000). The flat figures time the top with its eight partitions from
both levels' routed netlists and extractions. The partition's start is
measured by the floorplan check on the floorplan with its taps; it is over
the requirements' 52%, which the compact die goal cannot hold (below).

## Release 1.1 and release 2.0 compared

Figures of run R2 (release 1.1) and run R3 (release 2.0). Utilization is the
design area (cells, taps and macros or partitions, without fill) over the
core, from the flow's area reports after placement and at the end of the
flow.

| Figure | Release 1.1 (R2) | Release 2.0 (R3) |
|---|---|---|
| Die, unit | 488 x 276 um, 134,688 um2 | 444.8 x 254.88 um, 113,370.6 um2 (-15.8%) |
| Die, partition | 108 x 108 um, 11,664 um2 | 97.2 x 97.2 um, 9,447.8 um2 (-19.0%) |
| Partition core | 103.68 um square, 10,749.5 um2 | 92.88 um square, 8,626.7 um2 |
| Partition utilization, placement and end | 55.5% and 57.7% (5,970 and 6,201 um2) | 69.2% and 72.2% (5,966 and 6,231 um2) |
| Top utilization with the partitions, placement and end | 74.0% and 73.9% (97,176 and 97,072 um2) | 72.0% and 71.9% (79,482 and 79,309 um2) |
| Setup slack, func, SS: partition, top, flat | +18.1, +24.5, +20.4 ps | +17.5, +46.1, +16.6 ps |
| Hold slack, func, SS: partition, top, flat | +15.5, +43.3, +35.9 ps | +38.3, +37.4, +38.4 ps |
| Hold slack, func, FF: partition, top, flat | +2.4, +11.3, +11.6 ps | +12.8, +9.2, +13.1 ps |
| IR drop, partition, VDD and VSS (share 0.5%) | 0.37%, 0.36% | 0.31%, 0.30% |
| IR drop, top, VDD and VSS (share 2.5%) | 2.29%, 2.35% | 1.72%, 1.48% |
| Clock insertion and skew over all core_clk flops, SS, flat | 519.4 ps, 48.6 ps | 505.5 ps, 61.1 ps |
| Clock inside the partition, mean insertion and skew, SS | 166.8 ps, 24.4 ps | 176.3 ps, 41.9 ps |
| Wire length, partition and top | 112,039 um, 967,155 um | 107,839 um, 895,358 um |
| Power, workload at TT, partition and unit | 37.05 mW, 305.9 mW | 37.15 mW, 306.6 mW |
| Cells by Vt, partition: RVT, LVT, SLVT | 14,290 (89.9%), 1,600, 0 | 14,923 (91.1%), 1,466, 0 |
| Cells by Vt, top: RVT, LVT, SLVT | 18,018 (68.4%), 8,308, 0 | 18,212 (69.6%), 7,945, 0 |

## Closed and open

Closed at release 2.0: both compact levels signed off from one `make signoff`
on a clean checkout (R3), with the die areas inside their goals; the compact
netlists proved equal to the patched RTL (`equiv` with its synthesis, `rtl`);
flat timing in both modes at SS and FF, clock insertion and skew over every
`core_clk` flop, the floorplan and scan targets at the compact limits, the
Vt report, the scan shift through all 8 and 73 chains, the four-state reset
simulation, and all 12 testbench runs in four states on the patched RTL, the
compact synthesized netlists and the compact final netlists.

Open:

- `signoff/pending` holds one project row: the requirements start a
  partition at 52% utilization, but the locked die-area goal of
  `rtu_port_compact` (9,450 um2) cannot hold at that start, since even a die
  of exactly 9,450 um2 with no core margin would start at 58.1%. The compact
  partition starts at 64.5% (plan, section 14.1; review finding P1). The
  row is the project's own; the sign-off command does not judge it.
- The known weaknesses below stand.

## Known weaknesses

- Surviving mutants: four at the top (two that load the egress next-entry
  register more often, two that enable an SRAM on a cycle whose read is
  unused) change only a macro's pins while its result is unused. No test at
  the ports sees them, and the equivalence checker, which compares macros at
  their pins, cannot prove them; they stay open (`runs/mutant_survivors.rst`,
  sections 5 and 6). The partition's survivor (`e3_valid` without its reset)
  is proved equal from reset (`make mutant-proofs`). R3 drew the same five
  survivors at the compact levels.
- The unit's tightest setup paths are inside the partition: +17.5 ps at SS
  from the `dec_ready` input in the partition alone, and +16.6 ps in flat
  timing, from `enq_vl_q` to `enq_ready` in the egress unit of every
  partition. The compact partition's clock gates whose enables come from
  `tx_ready` stand behind delay buffers, so its registers' clock arrivals
  spread over 41.9 ps at SS, over the plan's 40 ps budget for the skew
  inside a partition (plan, section 14.9); the skew across the hierarchy is
  61.1 ps against the limit of 100 ps. The top balances its own registers to
  the partition's mean arrival, which it reads from the partition's final
  report.
- Hold at FF is the closest figure at both levels (+12.8 ps in the
  partition, +9.2 ps at the top on a scan input), with a minimum
  external delay of zero at the top's header and crossbar inputs.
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
| `make ci` | the test command, 9 minutes on this machine (clean clone of `8d8b8c8`, with an empty HOME); see below |
| `make signoff` | release 2.0: the patched sources, both compact levels to GDS, the sign-off command at each compact level and every own check; `RECORD=1` records the figures in `runs/signoff.csv` |
| `make signoff-1.1`, `make signoff-1.0` | the same for release 1.1 (release 1.0 and its ECO) and for release 1.0 alone |
| `make handoff` | the hand-off views of both levels into `build/handoff` (`doc/integration.rst`, section 2); `RELEASE=1.1` or `RELEASE=1.0` for the earlier releases |
| `make compact-layout` | both compact levels to GDS and views (`flow/README.rst`, section 13) |
| `make flat-timing`, `make clock-report`, `make floorplan-check`, `make vt-report-final`, `make scan-sim`, `make reset-sim`, `make bench-sim`, `make model-sim`, `make flow-hash-case`, `make mutant-proofs` | the project's own checks, on release 2.0 unless `RELEASE=` names another |
| `make images` | the layout pictures from the routed GDS |

CI runs the function checks of the compact levels (lock, design files,
testbench, coverage and mutants), the lock of the four earlier
configurations, the compact partition through global placement with its
equivalence proof, the early sign-off of both placed compact levels, the
floorplan and scan check on the compact placement, the Vt report, the scan,
reset and macro-model simulations on the placed netlists, the four-state
testbench runs on the patched RTL and its synthesized netlists, the hash
runs on the 1.0 RTL and the mutant proof, each own check with its refused
case.

CI leaves out what `make signoff` runs: the whole sign-off runs, the routing
of both compact levels, flat timing and the clock report, and the testbench
runs on the final netlists. It also leaves out everything of releases 1.1
and 1.0 beyond their locks: their function, layouts, ECO and early runs,
which `make signoff-1.1` and `make signoff-1.0` cover.

Each stage saves its database under `build/LEVEL/`, and make restarts from
the stage whose inputs changed. `make restamp` dates every tracked file by a
record of its content in the build folder, so that a fresh checkout beside a
kept build folder redoes only the stages whose inputs changed in content
(`make signoff` does this first).

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets;
  section 14 derives release 2.0.
- `doc/interface.rst`: ports, registers, formats and ordering rules.
- `doc/integration.rst`: notes for chip integration and the hand-off views;
  section 16 for release 2.0.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: run records, the run table and the sign-off figures
  (`runs/signoff.csv`).
- `tools/README.rst`: the tools of each step and their versions.
