# Altais-RTU

Altais-RTU is the unicast routing unit of a 64-port HPC switch, on ASAP7
without the SLVT implant. For eight switch ports it looks up each parsed
header in a 4,096-entry forwarding table, chooses an output port among up to
four adaptive candidates from the status of all 64 ports, keeps the ports'
egress queues with head-of-queue and lifetime discards, and exchanges status
with the switch's seven other units. Eight copies of one hardened partition
(`rtu_port`) stand in two rows around the top's own logic (`rtu_top`), with
48 SRAM macros in all, on a 444.8 x 254.88 um die with 97.2 um square
partitions. Releases 4.0, 3.2, 3.1 and 3.0 run it at 1 GHz; release 3.1
added spare cells at both levels, release 3.2 used ten of them for a fix in
metal alone, and release 4.0 stops each SRAM's clock on cycles without an
access. Releases 2.0, 1.1 and 1.0 run at 900 MHz.

<img src="doc/images/rtu_port_lowpower.png" width="420" alt="Routed partition of release 4.0: SRAM macros (amber), logic (green), M5 power straps (magenta), spare islands (cyan) and the seven SRAM clock gates (red) beside their macros' clock pins">

The picture shows the routed partition of release 4.0: its six SRAM macros
(amber), logic cells (green), M5 power straps (magenta), 29 spare islands
(cyan) and the seven SRAM clock gates (red), each beside its macro's clock
pins, all drawn larger than they are so that they show.
`doc/images/rtu_top_lowpower.png` shows the whole unit with the 56 gates;
the layouts of the earlier releases are in `doc/images/rtu_*_metal*.png`
(3.2), `rtu_*_spare.png` (3.1), `rtu_*_1ghz.png` (3.0), `rtu_*_compact.png`
(2.0) and `rtu_port.png` and `rtu_top.png` (1.0 and 1.1).

## Releases

Release 4.0 is release 3.2's function, the flow hash and the rounded-up
queue depth included, with each SRAM port's clock gated by its wrapper's
own chip enable (Altais-RTU plan, section 18). Both levels are laid out anew
in release 3.1's outlines with release 3.2's pins, shape for shape, and with
spare cells. The partition draws 25.68 mW and the unit 216.7 mW at TT in
the sustained workload, against goals of 34.0 mW and 285.0 mW (release 3.2:
41.29 mW and 342.0 mW). Release 4.0 is commit `811ac6a`, the record of
run R10 (`runs/release.rst`, sections 27 and 28).

- Run R10: at commit `3c13a07`, `make signoff RECORD=1` on a clean checkout
  with an empty build folder laid both low-power levels out and ended in
  SIGNOFF PASS at `rtu_port_lowpower` (28 passed) and `rtu_top_lowpower`
  (29 passed), with all 19 steps passing in 2,006 s.
- Release runs at `811ac6a`, on R10's build: `signoff run --release` ends
  in SIGNOFF PASS at `rtu_port_lowpower` (29 passed, the `record` check
  finding R10's figures) and `rtu_top_lowpower` (30 passed), and `make
  handoff` built every view of both levels; the handed-off LEFs have
  release 3.2's pins and sizes.
- Runs R8 and R9 came before it. R8 passed every check, but its pin placer
  had moved the pins with the new netlist, so its layouts are not released;
  R9 took release 3.2's pins and missed setup at the top by 5.0 ps on two
  header inputs (`runs/release.rst`, sections 24 to 26;
  `runs/rtu_lowpower.rst`, sections 8 and 9).
- The plan's section 18 was reviewed before the first layout run
  (`doc/design_review.rst`, V1 to V9); the runs before and after it, the
  SRAM gate checks and the top's probes are in `runs/rtu_lowpower.rst`, and
  the changes for chip integration in `doc/integration.rst`, section 20.
- Power, IR drop and timing through the SRAMs rest on the SRAMs'
  typical-only views and are estimates, the SRAMs' share of power (21.90 of
  25.68 mW in the partition) among them.

Releases 3.2 (commit `c2e9a66`, run R7), 3.1 (commit `37ef34c`, run R6), 3.0
(commit `37d25ea`, run R5), 2.0 (commit `e0b5082`, run R3), 1.1 (commit
`572ed22`, run R2) and 1.0 (commit `d301169`, run R1) are still built and
signed off from the same checkout:

- `make signoff-3.2` rebuilds release 3.1's spare levels, makes the fix in
  metal and signs off the metal levels. In run R7a, on a clean checkout of
  `bcc1894` with an empty build folder, the final DEFs of `rtu_port_spare`,
  `rtu_top_spare`, `rtu_port_metal` and `rtu_top_metal` rebuilt
  byte-identical to R7's and the verdicts were R7's: SIGNOFF PASS at
  `rtu_port_metal` and SIGNOFF OPEN at `rtu_top_metal` (open: `frozen` and
  the cell goals, the two `tool:` rows), 18 of 18 steps
  (`runs/rtu_lowpower.rst`, section 6).
- Release 4.0 changed one stage that release 3.1 uses, the spare stage
  (`flow/lib/spares.tcl`), by two settings that only the low-power top
  sets; release 3.1's spare stages, run again with the final script, gave
  byte-identical DEFs at both levels (`runs/rtu_lowpower.rst`, section 7).
- `make signoff-3.1`, `make signoff-3.0`, `make signoff-2.0`, `make
  signoff-1.1` and `make signoff-1.0` rebuild and sign off the earlier
  releases, whose scripts and settings release 4.0 leaves as they are.
- `RELEASE=3.2`, `RELEASE=3.1`, `RELEASE=3.0`, `RELEASE=2.0`, `RELEASE=1.1`
  or `RELEASE=1.0` selects an earlier release for every own check and for
  `make handoff`; the default is 4.0.

### Changes since release 3.2

| Item | Release 3.2 | Release 4.0 |
|---|---|---|
| SRAM clocks | every SRAM port clocked in every cycle, through a buffer of its own | each SRAM port clocked only on an access, through an LVT ICGx4 gate enabled by its wrapper's chip enable and held open by `scan_en` (7 a partition, 56 in the unit) |
| RTL, testbench | `eco/rtl_queue_depth.patch`; testbench of release 3.2 | `eco/rtl_lowpower.patch` after release 3.2's patches; the testbench of release 3.2, locked whole, unchanged |
| Layout | release 3.1's, with the fix in metal | both levels laid out anew in release 3.1's outlines with release 3.2's pins (`make pins-check`) |
| Top spare islands | every free place covered: 217 islands, 4,123 spares | bins within 10 um of logic and the die margin's ring: 190 islands, 3,610 spares |
| Top flow margins | | link inputs 15 ps more from placement on, last repair at 25 ps |
| Power, workload, TT | 41.29 mW, 342.0 mW | 25.68 mW, 216.7 mW |
| Sign-off levels | `rtu_port_metal`, `rtu_top_metal` | `rtu_port_lowpower`, `rtu_top_lowpower`, with a `power_mw` goal |
| Own checks | | SRAM gate bench and bound check with eight gate mutants (`make sram-gate`), pins against release 3.2's (`make pins-check`), power by cause (`make power-split`), slack at each SRAM (`make sram-paths`) |

## Targets and results

The table holds the specification's targets at 1 GHz and the power goals
of release 4.0 against the figures of run R10. Timing through the SRAMs,
and their share of power and IR drop, rest on the SRAMs' typical views, so
those figures are estimates.

| Target | Limit | rtu_port_lowpower | rtu_top_lowpower | Source |
|---|---|---|---|---|
| Clock | 1.0 ns at SS, 0.63 V, 100 C | 1.0 ns | 1.0 ns | limits |
| Power, workload at TT (goal) | 34.0 mW, 285.0 mW | 25.68 mW (estimate) | 216.7 mW with the partitions (estimate) | sign-off `power` and `goals` |
| Die area (goal) | 9,450 and 114,700 um2 | 9,447.8 um2 | 113,370.6 um2 | sign-off `goals` |
| Setup slack, func, SS | >= 0 | +18.0 ps | +24.6 ps; +6.8 ps flat | sign-off `slack`; `make flat-timing` |
| Achieved minimum period, SS | | 982.0 ps | 975.4 ps; 993.2 ps flat | the same |
| Hold slack, func, SS and FF | >= 0 | +34.9 ps, +11.5 ps | +36.4 ps, +12.1 ps; +35.9 ps, +12.0 ps flat | the same |
| Setup slack, shift, SS | >= 0 | +5,105.6 ps | +647.8 ps; +624.8 ps flat | the same |
| Worst path through an SRAM, SS; hold into one, FF | >= 0 | +125.9 ps; +22.1 ps | | `make sram-paths` |
| Static IR drop per rail | 3% (0.5% + 2.5%) | 0.22% VDD, 0.23% VSS | 1.19% VDD, 1.03% VSS | sign-off `ir` |
| Clock insertion at core_clk flops | <= 600 ps | 177.8 ps mean in the partition | 524.3 ps over all 36,765 flops | sign-off `clocks`; `make clock-report` |
| Clock skew at core_clk flops | <= 100 ps | 41.3 ps in the partition (budget 45 ps) | 71.4 ps over all flops | the same |
| SRAM clock pins' latency, SS | registers' mean less 30 ps, within 15 ps | 154.1 to 158.9 ps (mean 196.7 ps) | | flow report `7_eco_summary.txt` |
| Header accepted to route decision | <= 8 cycles | 6 | 6 | testbench `workload` run |
| Port choice in every status copy | <= 6 cycles | 5 | 5 | testbench `workload` run |
| Lookups per 1,000 cycles per port | >= 1000 | 1000 | 1000 | testbench `workload` run |
| SLVT instances | 0 | 0 | 0 | `make vt-report-final` |
| RVT share of cells | >= 30% | 84.3% (15,064 RVT, 2,799 LVT) | 67.2% (21,161 RVT, 10,329 LVT) | `make vt-report-final` |
| Spares' share and flops, reach from every logic cell | >= 1.5%, 16 and 32; <= 20 um, 40 um | 3.9%, 29 flops; 15.9 um, 15.1 um | 11.5%, 190 flops; 16.6 um, 15.8 um | `make floorplan-check` |
| Signal pins and LEF pin shapes | release 3.2's | the same | the same | `make pins-check` |
| Partition utilization: start, end | 52% start (requirements); 66%, 75% (compact targets) | 64.6%, 73.3% | | `make floorplan-check` |
| Synthesized logic cells | 1.5 x `cells` (66,000 and 36,000) | 12,403 | 14,588 | sign-off `size` |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | 28 of 30, 19 of 20; 8 of 8 gate mutants | sign-off `mutants`; `make sram-gate-mutants` |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| DRC markers, router markers | 0 | 0, 0 | 0, 0 | sign-off `drc`, `routing` |

The achieved minimum period is 1.0 ns less the worst setup slack at SS. The
flat figures time the top with its eight partitions from both levels'
routed netlists and extractions. The partition's start is measured by the
floorplan check; it is over the requirements' 52%, which the die goal of
the compact outline cannot hold (below). Distances are Manhattan, between
cell centres, on the final databases.

## Release 3.2 and release 4.0 compared

Figures of run R7 (release 3.2) and run R10 (release 4.0), both at 1 GHz.
Power and the figures through the SRAMs are estimates. The full table,
with the split of power by cause, is in `doc/plan.rst`, section 18.12, and
`doc/power_split.txt`.

| Figure | Release 3.2 (R7) | Release 4.0 (R10) |
|---|---|---|
| Partition power: total; SRAM clock pins; other SRAM pins and leakage; IR-analysis figure | 41.29; 18.83; 0.80; 17.82 mW | 25.68; 3.28; 0.80; 17.82 mW |
| Partition power: clock buffers and gates; registers; other logic, spares and leakage | 1.19; 2.11; 0.56 mW | 1.17; 2.10; 0.52 mW |
| Unit power: total; eight partitions; top's clock buffers, registers, other logic, spares | 342.0; 330.3; 3.21, 4.75, 3.45, 0.26 mW | 216.7; 205.4; 3.15, 4.75, 3.18, 0.23 mW |
| SRAM clock edges per 1,000 cycles: bank 0, banks 1 to 3, group table, link array write, read | 1,000 each | 617, 0, 339, 264, 0 |
| Setup slack, func, SS: partition, top, flat | +13.6, +25.1, +11.4 ps | +18.0, +24.6, +6.8 ps |
| Hold slack, func, SS: partition, top, flat | +36.1, +45.5, +36.1 ps | +34.9, +36.4, +35.9 ps |
| Hold slack, func, FF: partition, top, flat | +12.8, +12.3, +12.4 ps | +11.5, +12.1, +12.0 ps |
| Worst path through an SRAM, SS | +82.8 ps (link array read enable into its pin) | +125.9 ps (into the link array's pins) |
| Clock insertion and skew over all core_clk flops, SS | 514.6 ps, 60.8 ps | 524.3 ps, 71.4 ps |
| Partition clock, mean insertion and skew; SRAM clock pins' latency, SS | 171.7 ps, 47.2 ps; 138.1 to 166.8 ps | 177.8 ps, 41.3 ps; 154.1 to 158.9 ps |
| IR drop, partition VDD and VSS; top VDD and VSS | 0.34%, 0.34%; 1.91%, 1.64% | 0.22%, 0.23%; 1.19%, 1.03% |
| Placed cells and cell area: partition; top | 17,758, 2,872.2 um2; 31,953, 4,016.7 um2 | 17,863, 2,883.5 um2; 31,490, 3,991.4 um2 |
| RVT share: partition, top | 87.7%, 66.8% | 84.3%, 67.2% |
| Spares: partition; top | 696 (3.9%); 4,123 in 217 islands (12.9%) | 696 (3.9%); 3,610 in 190 islands (11.5%) |
| Signal pins and LEF pin shapes | | release 3.2's at both levels |
| Top global route overflow, before and after its repair | 4, 13 tracks | 1, 3 tracks |

## Closed and open

Closed at release 4.0: the SRAM clocks gated in all eight partitions; both
levels signed off at 1 GHz within the power goals (SIGNOFF PASS in run
R10, with the `power_mw` goals met), in release 3.1's outlines with release
3.2's pins; each final netlist proved equal to its RTL,
the gates as enables (`equiv` and `rtl`); the locked testbench unchanged,
its 12 runs passing in four states on the RTL, the synthesized netlists and
the final netlists; flat timing of the top with its eight partitions in
both modes at SS and FF; clock insertion and skew over every `core_clk`
flop; the floorplan, scan and spare checks on the placed and final
databases; the Vt report; the scan shift through all chains; the
four-state reset simulation; the SRAM gate bench, the check bound into the
design and the eight gate mutants; the pins against release 3.2's; the
power split by cause. Release 3.2 still rebuilds byte-identical with its
verdicts (R7a).

Open:

- `signoff/pending` holds `global_route_overflow_rtu_top_lowpower`: the
  top's global route ends 1 track over the adjusted capacity before its
  repair and 3 after it, at the corners of the partitions' pin edges, where
  the link layer turns out of the plain channels into the pin bands;
  detailed routing ends with no violation. The cause and thirteen means
  tried on release 3.1's top are in the plan, section 18.9; those that
  cleared it cost 8 to 70 ps of setup or stopped the stage. The row of
  release 3.1's top (`global_route_overflow_rtu_top_spare`) stands too.
- `signoff/pending` holds four project rows for the partitions in the
  compact outline (`start_utilization_rtu_port_compact`, `_1ghz`, `_spare`
  and `_lowpower`): the requirements start a partition at 52% utilization,
  but the locked die-area goal of 9,450 um2 cannot hold at that start, since
  even a die of exactly 9,450 um2 with no core margin would start at 58.1%.
  The partitions start at 64.5% to 64.6% (plan, sections 14.1 and 15.7;
  review findings P1 and Q5).
- `signoff/pending` holds two `tool:` rows for the top of release 3.2
  (`rtu_top_metal:frozen` and `rtu_top_metal:goals:cells_*`): the frozen
  check cannot judge a level whose layout is its start, and it stopped the
  same way with signoff 1.6d in run R7a, so release 3.2's top stays in
  SIGNOFF OPEN and `make metal-diff` stands in.
- The rows with keys without a colon are the project's own; the sign-off
  command does not judge them.
- The known weaknesses below stand.

## Known weaknesses

- Surviving mutants: two at the top (0 and 24, which load the egress
  next-entry register more often) change only the link array's read
  address on cycles whose read is unused, and with the read gate the array
  sees no edge then, so no test can see them; they stay open
  (`runs/mutant_survivors.rst`, sections 5 and 10). Top survivor 94 (every
  forwarding-table bank enabled on a lookup) now clocks three SRAMs more,
  which the SRAM gate check bound into the design catches outside the
  locked testbench. The partition's survivor (`e3_valid` without its reset)
  is proved equal from reset (`make mutant-proofs`).
- A gate stuck open changes no function, so the locked testbench cannot see
  it; only the SRAM gate checks and the power figure do.
- Power is judged in the sustained workload, whose destinations lie in one
  forwarding-table bank and which never reads the link array. A load that
  clocks every SRAM port in every cycle would draw at least 33.2 mW a
  partition, and about 34.7 mW with the SRAMs' other pins at that activity,
  over the goal (plan, section 18.8).
- The top's islands cover the die margin's whole ring and every bin within
  10 um of logic, because release 4.0's clock stage placed repeaters up to
  30 um from the placed logic; the top keeps 3,610 spares (11.5%), against
  4,123 in release 3.2, so most of the hoped-for saving did not come.
- The partition's registers spread over 45.3 ps in the flow's report (41.3
  ps by sign-off's measure, within the 45 ps budget), the registers behind
  release 2.0's delay buffers on the ready-input gates late on purpose.
- The top's flow keeps 15 ps more on its link inputs and its last repair 25
  ps, because sign-off counts the link budgets from the register nearest
  the mean arrival on the extracted top and read two header inputs 13 ps
  worse than the flow (run R9). Across the hierarchy the clock skew rose
  from 60.8 to 71.4 ps, within 100 ps.
- The spares cover a fix of a few gates anywhere, and a fix as large as the
  flow-hash fix of release 1.1 only where its paths have the slack to reach
  islands up to about 70 um away (plan, section 16.2).
- Flat timing reads the partition's header inputs about 40 ps worse than
  the partition alone (the top's tree ahead of the partition is derated on
  the capture side). Flat timing's +6.8 ps, on a status input into the
  top's west registers, is the tightest setup figure.
- Hold at FF is the closest figure at both levels (+11.5 ps in the
  partition, +12.1 ps at the top), with a minimum external delay of zero at
  every input.
- The SRAM macros have typical views only: setup and hold through them, and
  their share of power and drop, are estimates with a 10% derate.
- The sign-off bench takes at most 12 runs, so `hash_bits` and
  `hash_spread` run inside both `select` runs, and the depth tests of
  release 3.2 inside the `queues` and `select` runs; the SRAM gate check
  runs the `tables` and `queues` runs with a bound module, outside sign-off,
  and checks the shift rule in the wrapper bench only.
- Release 3.2's and 4.0's depth holds only in units of those releases: a
  ring that mixes releases weighs depths on two scales
  (`doc/integration.rst`, section 19).

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 kit and
the flow scripts of the machine image, and the tools that `tools/README.rst`
lists with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command, 11 to 15 minutes on this machine (clean clones of `5c50059` and `811ac6a`, with an empty HOME); see below |
| `make signoff` | release 4.0: the patched sources, both low-power levels to GDS and views, the sign-off command at each level and every own check; `RECORD=1` records the figures in `runs/signoff.csv` |
| `make signoff-3.2`, `make signoff-3.1`, `make signoff-3.0`, `make signoff-2.0`, `make signoff-1.1`, `make signoff-1.0` | the same for release 3.2 (the metal levels), release 3.1 (the spare levels), release 3.0 (the 1 GHz levels), release 2.0 (the compact levels), release 1.1 (release 1.0 and its ECO) and release 1.0 alone |
| `make handoff` | the hand-off views of both levels into `build/handoff` (`doc/integration.rst`, section 2), with the spare lists; `RELEASE=3.2`, `RELEASE=3.1`, `RELEASE=3.0`, `RELEASE=2.0`, `RELEASE=1.1` or `RELEASE=1.0` for the earlier releases |
| `make lowpower-layout`, `make metal-layout`, `make spare-layout`, `make speed-layout`, `make compact-layout` | both low-power, metal-fix, spare, 1 GHz or compact levels to GDS and views (`flow/README.rst`) |
| `make metal-plan`, `make metal-diff`, `make metal-masks` | the fix's planning run, its comparison with release 3.1 and the GDS layers that differ (`doc/metal_masks.txt`) |
| `make flat-timing`, `make clock-report`, `make floorplan-check`, `make vt-report-final`, `make scan-sim`, `make reset-sim`, `make bench-sim`, `make model-sim`, `make flow-hash-case`, `make depth-case`, `make depth-mutants`, `make sram-gate`, `make sram-gate-mutants`, `make pins-check`, `make power-split`, `make sram-paths`, `make mutant-proofs` | the project's own checks, on release 4.0 unless `RELEASE=` names another |
| `make images` | the layout pictures from the routed GDS, with the spare islands and the SRAM clock gates marked (release 3.2: the used spares and the fix's wires) |

CI runs the function checks of the low-power levels (lock, design files,
testbench, coverage and mutants), the lock of the twelve earlier
configurations, the low-power partition through its spare stage with its
equivalence proof on the netlist with the spares, the early sign-off of
both placed low-power levels, the floorplan, scan and spare check on that
placement with its refused cases, the pins of both placed levels against
release 3.2's, the Vt report, the scan, reset and
macro-model simulations on the placed netlists, the four-state testbench
runs on the patched RTL and its synthesized netlists, the hash runs on the
1.0 RTL, the depth runs on release 3.1's RTL and on five mutants of the new
line, the SRAM gate checks with their eight mutants, and the mutant proof.

CI leaves out what `make signoff` runs: the whole sign-off runs (power
among them), the clock trees and routing, the views and GDS, flat timing and
the clock report, the final floorplan and spare checks, the power split and
the testbench runs on the final netlists. It also leaves out everything of
releases 3.2, 3.1, 3.0, 2.0, 1.1 and 1.0 beyond their locks and the shared
function runs; release 3.2's fix stage left CI with this release. `make
signoff-3.2` to `make signoff-1.0` cover them.

Each stage saves its database under `build/LEVEL/`, and make restarts from
the stage whose inputs changed. `make restamp` dates every tracked file by a
record of its content in the build folder, so that a fresh checkout beside a
kept build folder redoes only the stages whose inputs changed in content
(`make signoff` does this first).

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets;
  section 14 derives release 2.0, section 15 release 3.0, section 16
  release 3.1's spare cells, section 17 release 3.2's fix in metal and
  section 18 release 4.0's SRAM clock gates.
- `doc/interface.rst`: ports, registers, formats and ordering rules.
- `doc/integration.rst`: notes for chip integration and the hand-off views;
  sections 16 to 20 for releases 2.0, 3.0, 3.1, 3.2 and 4.0.
- `doc/power_split.txt`: release 4.0's sign-off power by cause (generated by
  `scripts/power_split.py`).
- `doc/metal_masks.txt`: the GDS layers of release 3.2 that differ from
  release 3.1 (generated by `scripts/gds_layers.py`).
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: run records, the run table and the sign-off figures
  (`runs/signoff.csv`).
- `tools/README.rst`: the tools of each step and their versions.
