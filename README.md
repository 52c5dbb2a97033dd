# Altais-RTU

Altais-RTU is the unicast routing unit of a 64-port HPC switch, on ASAP7
without the SLVT implant. For eight switch ports it looks up each parsed
header in a forwarding table of 8,192 entries (4,096 before release 5.0),
chooses an output port among up to four adaptive candidates from the status
of all 64 ports, keeps the ports' egress queues with head-of-queue and
lifetime discards, and exchanges status with the switch's seven other
units. Eight copies of one hardened partition (`rtu_port`) stand in two
rows around the top's own logic (`rtu_top`), with 48 SRAM macros in all.
Release 5.0 puts the table in four 256x128 banks a partition, on a 473.04 x
401.76 um die with 103.68 x 170.64 um partitions. Releases 5.0, 4.0, 3.2,
3.1 and 3.0 run at 1 GHz; release 3.1 added spare cells at both levels,
release 3.2 used ten of them for a fix in metal alone, and release 4.0
stops each SRAM's clock on cycles without an access. Releases 2.0, 1.1 and
1.0 run at 900 MHz.

<img src="doc/images/rtu_port_8k.png" width="300" alt="Routed partition of release 5.0: four tall 256x128 banks along the south edge (amber), logic (green), M5 power straps (magenta), spare islands (cyan) and the seven SRAM clock gates (red)">

The picture shows the routed partition of release 5.0: its four 256x128
forwarding-table banks in two back-to-back pairs along the south edge, the
group table and link array in the band above (amber), logic cells (green),
M5 power straps (magenta), 66 spare islands (cyan) and the seven SRAM clock
gates (red), drawn larger than they are so that they show.
`doc/images/rtu_top_8k.png` shows the whole unit with the clock trunk
(yellow) from the south-west corner to the four columns; the layouts of the
earlier releases are in `doc/images/rtu_*_lowpower.png` (4.0),
`rtu_*_metal*.png` (3.2), `rtu_*_spare.png` (3.1), `rtu_*_1ghz.png` (3.0),
`rtu_*_compact.png` (2.0) and `rtu_port.png` and `rtu_top.png` (1.0 and
1.1).

## Releases

Release 5.0 is release 4.0's function, the SRAM clock gates, the flow hash
and the rounded-up queue depth included, with a forwarding table of 8,192
entries in four 256x128 banks a partition (Altais-RTU plan, section 19). A
configuration row takes four words, and the partition's write bus carries
it as two writes (Altais-RTU interface, sections 6.1, 11.1 and 11.4). Both
levels are laid out anew in outlines at the requirements' 52% start, with
spare cells. Release 5.0 is commit `b75221a`, the record of run R11
(`runs/release.rst`, sections 29 and 30).

- Run R11: at commit `27c98da`, `make signoff RECORD=1` on a clean checkout
  with an empty build folder laid both 8k levels out and ended in SIGNOFF
  PASS at `rtu_port_8k` (28 passed) and `rtu_top_8k` (29 passed),
  with all 19 steps passing in 1,672 s.
- Release runs at `b75221a`, on R11's build (the top laid out again from
  its clock stage, its final DEF equal to R11's): `signoff run --release`
  ends in SIGNOFF PASS at `rtu_port_8k` (29 passed, the `record` check
  finding R11's figures) and `rtu_top_8k` (30 passed), and `make handoff`
  built every view of both levels (REL9).
- The plan's section 19 was reviewed before the first layout run
  (`doc/design_review.rst`, W1 to W6); the layout runs N1 to N15 and the
  trunk probes H1 to H8 are in `runs/rtu_8k.rst`, and the changes for chip
  integration in `doc/integration.rst`, section 21.
- Power, IR drop and timing through the SRAMs rest on the SRAMs'
  typical-only views and are estimates.

Releases 4.0 (commit `811ac6a`, run R10), 3.2 (commit `c2e9a66`, run R7),
3.1 (commit `37ef34c`, run R6), 3.0 (commit `37d25ea`, run R5), 2.0 (commit
`e0b5082`, run R3), 1.1 (commit `572ed22`, run R2) and 1.0 (commit
`d301169`, run R1) are still built and signed off from the same checkout:

- `make signoff-4.0` rebuilds and signs off release 4.0's low-power levels.
  On a clean checkout of `a806ade` with an empty build folder, the final
  DEFs and synthesized netlists of both levels rebuilt byte-identical to
  run R10's, with SIGNOFF PASS at both (R10a, `runs/release.rst`, section
  31).
- `make spare-layout` rebuilt release 3.1's final DEFs byte-identical to
  run R7's from the same checkout (`runs/rtu_8k.rst`, section 6).
- `make signoff-3.2` rebuilds release 3.1's spare levels, makes the fix in
  metal and signs off the metal levels; release 3.2's top stays in SIGNOFF
  OPEN on the two `tool:` rows of `signoff/pending` (run R7a).
- `make signoff-3.1`, `make signoff-3.0`, `make signoff-2.0`, `make
  signoff-1.1` and `make signoff-1.0` rebuild and sign off the earlier
  releases.
- Release 5.0 changed stages that the earlier releases use, each by a
  setting that only the 8k levels set: the top's clock script (the trunk's
  cell and spacing, taps per column, tree cells, spare-flop taps), the top's
  floorplan script (the status pin band), release 4.0's partition clock
  script (the ready gates' floor and count) and the platform's macro list
  (the 256x128 bank's views).
- `RELEASE=4.0`, `RELEASE=3.2`, `RELEASE=3.1`, `RELEASE=3.0`,
  `RELEASE=2.0`, `RELEASE=1.1` or `RELEASE=1.0` selects an earlier release
  for every own check and for `make handoff`; the default is 5.0.

### Changes since release 4.0

| Item | Release 4.0 | Release 5.0 |
|---|---|---|
| Forwarding table | 4,096 entries, four 256x64 banks, 64-bit rows | 8,192 entries, four 256x128 banks (`fakeram_256x128`), 128-bit rows |
| Configuration | an LFT row in two words | an LFT row in four words, part rows dropped; two writes on the 64-bit partition bus (target code 5, then 0) |
| RTL, testbench | `eco/rtl_lowpower.patch`; release 3.2's testbench | `eco/rtl_8k.patch` and `eco/tb_8k.patch` after release 4.0's patches; new table tests in the `tables` and `backpressure` runs |
| Partition outline, start | 97.2 x 97.2 um, 64.6% | 103.68 x 170.64 um, 52.1% |
| Unit outline | 444.8 x 254.88 um | 473.04 x 401.76 um |
| Pins | release 3.2's | placed anew; partition pins 4 um clear of the corners, the top's status pins within 80 um of the central channel |
| Partition constraints | 1 GHz constraints | `constraints/rtu_port_8k_*.sdc`: the 256x128 derate, link inputs at least 30 ps after the top's registers |
| Clock trunk | BUFx12f every 100 um, one tap at the centre | BUFx12f every 200 um, a tap per column with trees of BUFx12f and BUFx16f, spare flops on taps of their own |
| Sign-off levels | `rtu_port_lowpower`, `rtu_top_lowpower` | `rtu_port_8k`, `rtu_top_8k` (no power goal) |
| Own checks | | table size tests on release 4.0's RTL, mutants of the new lines and the `cfg_ready` bound case (`make lid8k-case`, `lid8k-mutants`, `lid8k-bound-case`); SRAM gate checks on the 256x128 wrapper |

## Targets and results

The table holds the specification's targets at 1 GHz and release 5.0's die
goals against the figures of run R11. Timing through the SRAMs, and their
share of power and IR drop, rest on the SRAMs' typical views, so those
figures are estimates.

| Target | Limit | rtu_port_8k | rtu_top_8k | Source |
|---|---|---|---|---|
| Clock | 1.0 ns at SS, 0.63 V, 100 C | 1.0 ns | 1.0 ns | limits |
| Die area (goal) | 18,600 and 200,000 um2 | 17,692.0 um2 | 190,048.6 um2 | sign-off `goals` |
| Setup slack, func, SS | >= 0 | +12.6 ps | +1.1 ps; +20.5 ps flat | sign-off `slack`; `make flat-timing` |
| Achieved minimum period, SS | | 987.4 ps | 998.9 ps; 979.5 ps flat | the same |
| Hold slack, func, SS and FF | >= 0 | +22.7 ps, +12.3 ps | +38.0 ps, +11.1 ps; +21.3 ps, +11.4 ps flat | the same |
| Setup slack, shift, SS | >= 0 | +5,182.6 ps | +551.6 ps; +544.4 ps flat | the same |
| Worst path through an SRAM, SS; hold into one, FF | >= 0 | +77.5 ps; +18.4 ps | | `make sram-paths` |
| Static IR drop per rail | 3% (0.5% + 2.5%) | 0.18% VDD, 0.20% VSS | 1.13% VDD, 1.04% VSS | sign-off `ir` |
| Clock insertion at core_clk flops | <= 600 ps | 190.2 ps mean in the partition | 551.8 ps over all 41,777 flops | sign-off `clocks`; `make clock-report` |
| Clock skew at core_clk flops | <= 100 ps | 71.3 ps in the partition (budget 50 ps) | 91.7 ps over all flops | the same |
| Header accepted to route decision | <= 8 cycles | 6 | 6 | testbench `workload` run |
| Port choice in every status copy | <= 6 cycles | 5 | 5 | testbench `workload` run |
| Lookups per 1,000 cycles per port | >= 1000 | 1000 | 1000 | testbench `workload` run |
| SLVT instances | 0 | 0 | 0 | `make vt-report-final` |
| RVT share of cells | >= 30% | 85.9% (17,465 RVT, 2,860 LVT) | 64.2% (22,682 RVT, 12,656 LVT) | `make vt-report-final` |
| Spares' share and flops, reach from every logic cell | >= 1.5%, 16 and 32; <= 20 um, 40 um | 7.8%, 66 flops; 15.9 um, 16.1 um | 14.8%, 289 flops; 16.4 um, 15.8 um | `make floorplan-check` |
| Partition utilization: start, end | 52% start within one 2.16 um step | 52.1% (51.4% to 52.8%), 57.8% | | `make floorplan-check` |
| Plain channels at the top | <= 12 um | | 11.66 um; central channel 38.88 um | `make floorplan-check` |
| Synthesized logic cells | 1.5 x `cells` (66,000 and 36,000) | 13,486 | 14,602 | sign-off `size` |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | 28 of 30, 20 of 20; 11 gate mutants | sign-off `mutants`; `make sram-gate-mutants` |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| DRC markers, router markers | 0 | 0, 0 | 0, 0 | sign-off `drc`, `routing` |

The achieved minimum period is 1.0 ns less the worst setup slack at SS. The
flat figures time the top with its eight partitions from both levels'
routed netlists and extractions. The partition's start is measured by the
floorplan check from the synthesized cells and macros; the core one step
shorter or taller would start at 52.8% or 51.4%. Distances are Manhattan,
between cell centres, on the final databases.


## Release 4.0 and release 5.0 compared

Figures of run R10 (release 4.0) and run R11 (release 5.0), both at 1 GHz.
Power and the figures through the SRAMs are estimates. The full table is in
`doc/plan.rst`, section 19.11, with the split of power by cause in
`doc/power_split.txt` and `doc/power_split_8k.txt`.

| Figure | Release 4.0 (R10) | Release 5.0 (R11) |
|---|---|---|
| Die area: partition; unit | 9,447.8; 113,370.6 um2 | 17,692.0; 190,048.6 um2 |
| Core area: partition; unit; partition's macros | 8,626.7; 110,366.2; 3,441.0 um2 | 16,525.6; 186,288.1; 6,249.9 um2 |
| Partition utilization: start, end | 64.6%, 73.3% | 52.1%, 57.8% |
| Placed cells and register clock pins: partition; top | 17,863, 4,060; 31,490, 4,288 | 20,325, 4,674; 35,338, 4,388 |
| Setup slack, func, SS: partition, top, flat | +18.0, +24.6, +6.8 ps | +12.6, +1.1, +20.5 ps |
| Hold slack, func, FF: partition, top, flat | +11.5, +12.1, +12.0 ps | +12.3, +11.1, +11.4 ps |
| Worst path through an SRAM, SS; hold into one, FF | +125.9 ps; +22.1 ps | +77.5 ps; +18.4 ps |
| Clock insertion and skew over all core_clk flops, SS | 524.3 ps, 71.4 ps | 551.8 ps, 91.7 ps |
| Trunk to the latest partition pin; partition's mean latency and skew | 309.4 ps; 177.8 ps, 41.3 ps | 296.7 ps; 190.2 ps, 71.3 ps |
| IR drop: partition VDD, VSS; top VDD, VSS | 0.22%, 0.23%; 1.19%, 1.03% | 0.18%, 0.20%; 1.13%, 1.04% |
| Partition power: total; SRAM clock pins; SRAM IR-analysis figure; other SRAM pins and leakage | 25.68; 3.28; 17.82; 0.80 mW | 39.24; 3.26; 31.14; 0.81 mW |
| Partition power: clock buffers and gates; registers; other logic, spares and leakage | 1.17; 2.10; 0.52 mW | 1.34; 2.10; 0.61 mW |
| Unit power: total; eight partitions; top's clock buffers, registers, other logic, spares | 216.7; 205.4; 3.15, 4.75, 3.18, 0.23 mW | 328.5; 314.0; 4.31, 4.76, 5.09, 0.35 mW |
| RVT share: partition, top | 84.3%, 67.2% | 85.9%, 64.2% |
| Spares: partition; top | 696 (3.9%); 3,610 in 190 islands (11.5%) | 1,584 in 66 islands (7.8%); 5,491 in 289 islands (14.8%) |
| Top global route overflow, before and after its repair | 1, 3 tracks | 9, 9 tracks |

## Closed and open

Closed at release 5.0: the 8,192-entry table in all eight partitions; both
levels signed off at 1 GHz within the die goals (SIGNOFF PASS in run R11)
in outlines at the requirements' 52% start; each final netlist proved
equal to its RTL (`equiv` and `rtl`); the testbench patch of release 5.0
passing its 12 runs in four states on the RTL, the synthesized netlists and
the final netlists, failing on release 4.0's RTL on its own verdicts, and
catching the eleven mutants of the new lines; flat timing of the top with
its eight partitions in both modes at SS and FF; clock insertion and skew
over every `core_clk` flop; the floorplan, scan and spare checks on the
placed and final databases; the Vt report; the scan shift through all
chains; the four-state reset simulation; the SRAM gate checks on the
256x128 wrapper and bank select; the power split by cause.

Open:

- `signoff/pending` holds `global_route_overflow_rtu_top_8k`: the top's
  global route ends 9 tracks over the adjusted capacity before its repair
  and 9 after it, one track on each gcell edge where a plain channel meets
  the central channel's pin band, in gcells that a partition's edge cuts;
  detailed routing ends with no violation. The partitions' pins keep 4 um
  clear of their corners as planned, and wider channels and spare islands
  kept off the partitions did not clear it (plan, section 19.10). The rows
  of release 4.0's and 3.1's tops stand too.
- `signoff/pending` holds four project rows for the partitions in the
  compact outline (`start_utilization_rtu_port_compact`, `_1ghz`, `_spare`
  and `_lowpower`): the requirements start a partition at 52% utilization,
  but the locked die-area goal of 9,450 um2 cannot hold at that start. The
  partitions start at 64.5% to 64.6% (run R10: 64.6%). Release 5.0 starts at
  52.1%.
- `signoff/pending` holds two `tool:` rows for the top of release 3.2
  (`rtu_top_metal:frozen` and `rtu_top_metal:goals:cells_*`), so release
  3.2's top stays in SIGNOFF OPEN and `make metal-diff` stands in.
- The rows with keys without a colon are the project's own; the sign-off
  command does not judge them.
- The known weaknesses below stand.

## Known weaknesses

- The top's setup at sign-off is +1.1 ps, on `dec_ready` into the south
  row's partitions: the partition keeps 300 ps of the cycle for it, and the
  wire from the die's north edge crosses the taller north row. The top's
  flow keeps 15 ps more on the crossbar inputs, and flat timing reads
  +20.5 ps.
- The partition's ready-input gates take up to four delay buffers, so the
  registers behind them come up to about 55 ps after the mean: the
  partition's skew is 71.3 ps by sign-off's measure against the plan's 50 ps
  budget, its port registers' skew 45.0 ps against sign-off's 50 ps, and the
  unit's skew 91.7 ps against 100 ps.
- The link array's clock pins land 54 ps ahead of the registers' mean, past
  the plan's 30 ps within 15 ps, since the delayed registers raise the mean;
  the worst path through an SRAM keeps +77.5 ps at SS.
- The routed trunk came out 24% slower than the clock stage's estimate
  (8.6% in R10); insertion is 551.8 ps, 48 ps under the limit.
- The top keeps 5,491 spares (14.8%) and each partition 1,584 (7.8%), by the
  reach rules over the larger outlines.
- Surviving mutants: top survivors 0 and 24 change only the link array's
  read address on cycles without a read edge, and stay open
  (`runs/mutant_survivors.rst`, sections 5, 10 and 11); the partition's
  survivor is proved equal from reset (`make mutant-proofs`).
- Power is judged in the sustained workload, whose destinations lie in one
  forwarding-table bank and which never reads the link array; a load that
  clocks every SRAM port in every cycle draws more (plan, section 18.8).
- The SRAM macros have typical views only: setup and hold through them, and
  their share of power and drop, are estimates with a 10% derate.
- The sign-off bench takes at most 12 runs, so the release 5.0 table tests
  run inside the `tables` and `backpressure` runs, the tie-break tests
  inside both `select` runs, and the depth tests inside `queues` and
  `select`; the SRAM gate check runs outside sign-off.
- Releases from 3.2 weigh queue depths on release 3.2's scale, so a ring
  that mixes releases weighs depths on two scales (`doc/integration.rst`,
  section 19), and a configuration stream must use the row format of the
  units' release (section 21).

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 kit and
the flow scripts of the machine image, and the tools that `tools/README.rst`
lists with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command, 11 to 19 minutes on this machine (clean clones of `27c98da`, `07e91e9` and `b75221a` with an empty HOME, each beside other runs); see below |
| `make signoff` | release 5.0: the patched sources, both 8k levels to GDS and views, the sign-off command at each level and every own check; `RECORD=1` records the figures in `runs/signoff.csv` |
| `make signoff-4.0`, `make signoff-3.2`, `make signoff-3.1`, `make signoff-3.0`, `make signoff-2.0`, `make signoff-1.1`, `make signoff-1.0` | the same for release 4.0 (the low-power levels), release 3.2 (the metal levels), release 3.1 (the spare levels), release 3.0 (the 1 GHz levels), release 2.0 (the compact levels), release 1.1 (release 1.0 and its ECO) and release 1.0 alone |
| `make handoff` | the hand-off views of both levels into `build/handoff` (`doc/integration.rst`, section 2), with the spare lists; `RELEASE=4.0`, `RELEASE=3.2`, `RELEASE=3.1`, `RELEASE=3.0`, `RELEASE=2.0`, `RELEASE=1.1` or `RELEASE=1.0` for the earlier releases |
| `make 8k-layout`, `make lowpower-layout`, `make metal-layout`, `make spare-layout`, `make speed-layout`, `make compact-layout` | both 8k, low-power, metal-fix, spare, 1 GHz or compact levels to GDS and views (`flow/README.rst`) |
| `make metal-plan`, `make metal-diff`, `make metal-masks` | the fix's planning run, its comparison with release 3.1 and the GDS layers that differ (`doc/metal_masks.txt`) |
| `make flat-timing`, `make clock-report`, `make floorplan-check`, `make vt-report-final`, `make scan-sim`, `make reset-sim`, `make bench-sim`, `make model-sim`, `make flow-hash-case`, `make depth-case`, `make depth-mutants`, `make lid8k-case`, `make lid8k-mutants`, `make lid8k-bound-case`, `make sram-gate`, `make sram-gate-mutants`, `make pins-check` (4.0), `make power-split`, `make sram-paths`, `make mutant-proofs` | the project's own checks, on release 5.0 unless `RELEASE=` names another |
| `make images` | the layout pictures from the routed GDS, with the spare islands and the SRAM clock gates marked and release 5.0's clock trunk drawn (release 3.2: the used spares and the fix's wires) |

CI runs the function checks of the 8k levels (lock, design files,
testbench, coverage and mutants), the lock of the fourteen earlier
configurations, the 8k partition through its spare stage with its
equivalence proof on the netlist with the spares, the early sign-off of
both placed 8k levels, the floorplan, scan and spare check on that
placement with its refused cases, the Vt report, the scan, reset and
macro-model simulations on the placed netlists, the four-state testbench
runs on the patched RTL and its synthesized netlists, the hash runs on the
1.0 RTL, the depth runs on release 3.1's RTL and on five mutants of its new
line, the table runs on release 4.0's RTL with the eleven mutants of
release 5.0's new lines and the `cfg_ready` bound case, the SRAM gate
checks with their eleven mutants, and the mutant proof.

CI leaves out what `make signoff` runs: the whole sign-off runs (power
among them), the clock trees and routing, the views and GDS, flat timing and
the clock report, the final floorplan and spare checks, the power split,
the SRAM paths and the testbench runs on the final netlists. It also leaves
out everything of releases 4.0, 3.2, 3.1, 3.0, 2.0, 1.1 and 1.0 beyond
their locks and the shared function runs; release 4.0's pin check left CI
with this release. `make signoff-4.0` to `make signoff-1.0` cover them.

Each stage saves its database under `build/LEVEL/`, and make restarts from
the stage whose inputs changed. `make restamp` dates every tracked file by a
record of its content in the build folder, so that a fresh checkout beside a
kept build folder redoes only the stages whose inputs changed in content
(`make signoff` does this first).

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets;
  section 14 derives release 2.0, section 15 release 3.0, section 16
  release 3.1's spare cells, section 17 release 3.2's fix in metal,
  section 18 release 4.0's SRAM clock gates and section 19 release 5.0's
  8,192-LID table.
- `doc/interface.rst`: ports, registers, formats and ordering rules, with
  release 5.0's table and configuration rules given by release.
- `doc/integration.rst`: notes for chip integration and the hand-off views;
  sections 16 to 21 for releases 2.0, 3.0, 3.1, 3.2, 4.0 and 5.0.
- `doc/power_split.txt` and `doc/power_split_8k.txt`: release 4.0's and
  release 5.0's sign-off power by cause (generated by
  `scripts/power_split.py`).
- `doc/metal_masks.txt`: the GDS layers of release 3.2 that differ from
  release 3.1 (generated by `scripts/gds_layers.py`).
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: run records, the run table and the sign-off figures
  (`runs/signoff.csv`).
- `tools/README.rst`: the tools of each step and their versions.
