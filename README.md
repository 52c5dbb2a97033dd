# Altais-RTU

Altais-RTU is the unicast routing unit of a 64-port HPC switch, on ASAP7
without the SLVT implant. For eight switch ports it looks up each parsed
header in a forwarding table of 8,192 entries, chooses an output port among
up to four adaptive candidates from the status of all 64 ports, keeps the
ports' egress queues with head-of-queue and lifetime discards, and exchanges
status with the switch's seven other units. Eight copies of one hardened
partition (`rtu_port_8k`, 103.68 x 170.64 um, four 256x128 forwarding-table
banks, a group table and a link array) stand in two rows around the top's
own logic (`rtu_top_8k`, 473.04 x 401.76 um), with 48 SRAM macros in all.
The core clock `core_clk` runs at 1 GHz beside the 100 MHz `tick_clk` of
the chip reference, and each SRAM port is clocked only on an access.

<img src="doc/images/rtu_port_8k.png" width="300" alt="Routed partition of release 5.0: four tall 256x128 banks along the south edge (amber), logic (green), M5 power straps (magenta), spare islands (cyan) and the seven SRAM clock gates (red)">

The picture shows the routed partition: its four forwarding-table banks in
two back-to-back pairs along the south edge, the group table and link array
in the band above (amber), logic cells (green), M5 power straps (magenta),
66 spare islands (cyan) and the seven SRAM clock gates (red), drawn larger
than they are. `doc/images/rtu_top_8k.png` shows the whole unit with its
clock trunk.

Release 5.0 is commit `b75221a`. Its figures are those of run R11 (`make
signoff RECORD=1` on a clean checkout of `27c98da`), and its release runs
REL9 at `b75221a` passed (`doc/releases.rst`, section 2).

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

## Open

`signoff/pending` holds the rows below; each is described with its run in
`doc/releases.rst`, section 4.

| Row | Release | Figure |
|---|---|---|
| `global_route_overflow_rtu_top_8k` | 5.0 | top global route 9 tracks over before and after its repair (R11); detailed routing clean |
| `global_route_overflow_rtu_top_lowpower` | 4.0 | 1 and 3 tracks over (R10); detailed routing clean |
| `global_route_overflow_rtu_top_spare` | 3.1, 3.2 | 4 and 13 tracks over (R6); detailed routing clean |
| `start_utilization_rtu_port_lowpower` | 4.0 | partition starts at 64.6% against 52% (R10); the 9,450 um2 die goal cannot hold 52% |
| `start_utilization_rtu_port_spare` | 3.1 | partition starts at 64.5% (R6), as above |
| `start_utilization_rtu_port_1ghz` | 3.0 | partition starts at 64.5% (R5), as above |
| `start_utilization_rtu_port_compact` | 2.0 | partition starts at 64.5% (R3), as above |
| `rtu_top_metal:frozen` | 3.2 | `tool:` the frozen check stops on a final layout equal to its start (R7a, and again in R7b with signoff 1.6d); `make metal-diff` stands in (0 of 161,061 cells changed) |
| `rtu_top_metal:goals:cells_*` | 3.2 | `tool:` the cell goals read that check; release 3.2's top stays in SIGNOFF OPEN |

The known weaknesses of release 5.0 are listed in `doc/releases.rst`,
section 4.1: among them the top's setup of +1.1 ps on `dec_ready`, the
partition's skew of 71.3 ps against the plan's 50 ps budget, the routed
trunk 24% slower than its estimate, top mutant survivors 0 and 24, and
SRAM figures that rest on typical-only views.

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 kit
and the flow scripts of the machine image, and the tools that
`tools/README.rst` lists with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command, 14 minutes on this machine with its three lanes side by side (clean clone of `a95e6f8`, 860 s); what it runs and leaves out is in `doc/releases.rst`, section 6 |
| `make signoff` | release 5.0: the patched sources, both levels to GDS and views, the sign-off command at each level and every own check; `RECORD=1` records the figures in `runs/signoff.csv` |
| `make handoff` | the hand-off views of both levels into `build/handoff` (`doc/integration.rst`, section 2), with the spare lists |
| `make 8k-layout` | both levels to GDS and views (`flow/README.rst`) |
| `make images` | the layout pictures from the routed GDS |

The project's own checks run on release 5.0 unless `RELEASE=` names
another: `make flat-timing`, `clock-report`, `floorplan-check`,
`vt-report-final`, `scan-sim`, `reset-sim`, `bench-sim`, `model-sim`,
`lid8k-case`, `lid8k-mutants`, `lid8k-bound-case`, `sram-gate`,
`sram-gate-mutants`, `power-split`, `sram-paths` and `mutant-proofs`, with
`flow-hash-case`, `depth-case`, `depth-mutants`, `pins-check` (4.0) and the
metal fix's `metal-plan`, `metal-diff` and `metal-masks` (3.2).

Releases 4.0, 3.2, 3.1, 3.0, 2.0, 1.1 and 1.0 are still built and signed
off from this checkout by `make signoff-4.0` to `make signoff-1.0`, and
`RELEASE=` selects one for the own checks and `make handoff`
(`doc/releases.rst`, sections 1 and 5).

Each stage saves its database under `build/LEVEL/`, and make restarts from
the stage whose inputs changed. `make restamp` dates every tracked file by
a record of its content in the build folder, so that a fresh checkout
beside a kept build folder redoes only the stages whose inputs changed
(`make signoff` does this first).

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets;
  sections 14 to 19 derive releases 2.0 to 5.0.
- `doc/interface.rst`: ports, registers, formats and ordering rules, given
  by release where they differ.
- `doc/integration.rst`: notes for chip integration and the hand-off views;
  sections 15 to 21 for releases 1.1 to 5.0.
- `doc/releases.rst`: the releases, their runs and rebuilds, open items and
  known weaknesses, and what CI runs.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/power_split.txt`, `doc/power_split_8k.txt`: sign-off power by cause
  for releases 4.0 and 5.0 (generated by `scripts/power_split.py`).
- `doc/metal_masks.txt`: the GDS layers of release 3.2 that differ from
  release 3.1 (generated by `scripts/gds_layers.py`).
- `runs/`: run records, the run table and the sign-off figures
  (`runs/signoff.csv`); `runs/release.rst` holds every release's runs.
- `tools/README.rst`: the tools of each step and their versions.
