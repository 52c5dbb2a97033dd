# Altais-RTU

Altais-RTU is the unicast routing unit of a 64-port HPC switch, on ASAP7
without the SLVT implant, at 900 MHz. For eight switch ports it looks up each
parsed header in a 4,096-entry forwarding table, chooses an output port among
up to four adaptive candidates from the status of all 64 ports, keeps the
ports' egress queues with head-of-queue and lifetime discards, and exchanges
status with the switch's seven other units. Eight copies of one hardened
partition (`rtu_port`) stand in two rows around the top's own logic
(`rtu_top`), with 48 SRAM macros in all, on a 488 x 276 um die.

<img src="doc/images/rtu_top.png" width="600" alt="Routed routing unit: eight partitions (slate) with their SRAM macros (amber) and logic (green), the top's logic in the central channel, and the M9 power straps (magenta outlines)">

The picture shows the routed unit: the eight partitions (slate) with their
SRAM macros (amber) and logic cells (green), the top's own logic in the
central channel, and the M9 power straps (magenta outlines). The partition
alone is in `doc/images/rtu_port.png`.

## Releases

Release 1.1 is commit `572ed22`, signed off at both levels. It changes the
flow hash's tie-break index so that every flow-field bit reaches it (review
finding F5), as an ECO on the routed layouts of release 1.0. The RTL and
testbench change is a patch in `eco/`, applied to a copy of the sources, and
the layouts change by scripted ECO stages on the release's databases.

- Run R2: at commit `de11fa8`, `make signoff RECORD=1` on a clean checkout
  with an empty build folder rebuilt release 1.0 to GDS, applied the ECO to
  both levels, and ended in SIGNOFF PASS at `rtu_port_eco` and `rtu_top_eco`
  in 60 minutes, with every own check passing and the `frozen` check
  holding every cell of release 1.0 in place.
- Commit `572ed22` adds R2's sign-off record (`runs/signoff.csv`), a CI
  change and documents to `de11fa8`, and no input of a layout stage or of
  sign-off besides the record.
- Release runs at `572ed22`, on R2's build folder: `signoff run
  signoff/rtu_port_eco.toml --release` and `signoff run
  signoff/rtu_top_eco.toml --release` both end in SIGNOFF PASS, with R2's
  figures repeated within 2%, and `make handoff` built every view of both
  levels from them.

Release 1.0 is commit `d301169` (run R1 and its release runs,
`runs/release.rst`). Its RTL, testbench base and stage scripts are unchanged,
so the same checkout still builds it: `make signoff-1.0` rebuilds and signs
off release 1.0 alone, and `RELEASE=1.0` selects it for the own checks and
`make handoff`. In R2's checkout at `f7206b4`, `make signoff-1.0` ended in
SIGNOFF PASS at `rtu_port` and `rtu_top`, with R1's figures repeated and
every own check passing (`runs/release.rst`, section 8).

### Changes since release 1.0

| Item | Change |
|---|---|
| Function | tie-break index `g = h[1:0] ^ h[3:2] ^ h[5:4] ^ h[7:6]` (`doc/interface.rst`, section 6.3) |
| RTL and testbench | `eco/rtl_flow_hash.patch` folds each hashed byte ahead of the E0 hash registers; `eco/tb_flow_hash.patch` changes the reference model and adds the runs `hash_bits` and `hash_spread`, which fail on the 1.0 RTL (`make flow-hash-case`) |
| Partition layout | 120 cells added (56 pin buffers, 56 fold gates, 8 hold buffers), none of release 1.0 moved or changed (`flow/rtu_port/eco_flow_hash.tcl`) |
| Top layout | 2 cells added on header wires that release 1.0 never timed (`flow/rtu_top/eco_flow_hash.tcl`) |
| Pins, outline, clock tree | unchanged at both levels |

The ECO runs are recorded in `runs/rtu_eco.rst`, the whole run R2 in
`runs/release.rst`, and the changes for chip integration in
`doc/integration.rst`, section 15.

## Targets and results

The table holds the specification's targets against the figures of run R2
(release 1.1). Timing through the SRAMs, and their share of power and IR
drop, rest on the SRAMs' typical views, so those figures are estimates.

| Target | Limit | rtu_port | rtu_top | Source |
|---|---|---|---|---|
| Setup slack, func, SS | >= 0 | +18.1 ps | +24.5 ps; +20.4 ps flat | sign-off `slack`; `make flat-timing` |
| Hold slack, func, SS and FF | >= 0 | +15.5 ps, +2.4 ps | +43.3 ps, +11.3 ps; +35.9 ps, +11.6 ps flat | same |
| Setup slack, shift, SS | >= 0 | +5,127.2 ps | +573.6 ps; +564.6 ps flat | same |
| Static IR drop per rail | 3% (0.5% + 2.5%) | 0.37% VDD, 0.36% VSS | 2.29% VDD, 2.35% VSS | sign-off `ir` |
| Clock insertion at core_clk flops | <= 600 ps | 166.8 ps in the partition | 519.4 ps over all 36,343 flops | sign-off `clocks`; `make clock-report` |
| Clock skew at core_clk flops | <= 100 ps | 24.4 ps in the partition | 48.6 ps over all flops | same |
| Header accepted to route decision | <= 8 cycles | 6 | 6 | testbench `workload` run |
| Port choice in every status copy | <= 6 cycles | 5 | 5 | testbench `workload` run |
| Lookups per 1,000 cycles per port | >= 1000 | 1000 | 1000 | testbench `workload` run |
| Tie-break spread of 256 flows | 64 each | 64, 64, 64, 64 | | testbench `hash_spread` |
| SLVT instances | 0 | 0 | 0 | `make vt-report-final` |
| RVT share of cells | >= 30% | 89.9% | 68.4% | `make vt-report-final` |
| Synthesized logic cells | 1.5 x `cells` (66,000 and 36,000) | 12,351 | 14,335 | sign-off `size` |
| Cells of release 1.0 moved | 0 | 0 | 0 | sign-off `frozen` |
| Cells added by the ECO | 168 and 4 | 120 | 2 | sign-off `frozen` |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| DRC markers, router markers | 0 | 0, 0 | 0, 0 | sign-off `drc`, `routing` |
| Power, workload at TT | | 37.1 mW | 305.9 mW with the partitions | sign-off `power` |

The size check allows 1.5 times the specification's `cells` setting (44,000
and 24,000), so its limits are 66,000 and 36,000 synthesized logic cells.
The flat figures time the top with its eight partitions from both levels'
routed netlists and extractions. The outlines are frozen with the RTL at
commit `d8cd600`: the partition is 108 x 108 um (core 103.68 um square) and
the top 488 x 276 um (core 2.16 um inside).

## Closed and open

Closed at release 1.1: both ECO levels signed off from one `make signoff` on a
clean checkout, with the `frozen` check holding release 1.0's cells, pins,
outline and clock tree; the ECO netlists proved equal to the patched RTL
(`equiv` with its synthesis, `rtl`); flat timing in both modes at SS and FF,
clock insertion and skew over every `core_clk` flop, the floorplan and scan
targets, the Vt report of the ECO netlists, the scan shift through all 73
chains, the four-state reset simulation, and all 12 testbench runs in four
states on the patched RTL, its synthesized and the ECO netlists.
`signoff/pending` is empty.

Open: nothing that a check reports. The known weaknesses below stand.

## Known weaknesses

- Surviving mutants: four at the top (two that load the egress next-entry
  register more often, two that enable an SRAM on a cycle whose read is
  unused) change only a macro's pins while its result is unused. No test at
  the ports sees them, and the equivalence checker, which compares macros at
  their pins, cannot prove them; they stay open (`runs/mutant_survivors.rst`).
  The partition's survivor (`e3_valid` without its reset) is proved equal
  from reset (`make mutant-proofs`).
- The header bits that release 1.0 left unread are timed from release 1.1
  on, and are the unit's tightest functional paths in flat timing
  (+20.4 ps at SS). In the partition alone their hold slack at FF is
  +2.4 ps, against a minimum external delay of zero.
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
| `make ci` | the test command, 18 minutes on this machine (clean clone of `d7220c3`): function checks, coverage and mutants of both release 1.1 levels (the lock alone for release 1.0), the partition through global placement with its equivalence proof, the ECO partition's early sign-off and floorplan check, the top's early sign-off, the floorplan and scan check, the Vt report, the scan, reset and macro-model simulations on the placed netlists, the four-state testbench runs on the patched RTL and its synthesis, the hash runs on the 1.0 RTL and the mutant proof, each check with its refused case |
| `make signoff` | release 1.0 to GDS, the ECO of both levels, the sign-off command at each ECO level and every own check; `RECORD=1` records the figures in `runs/signoff.csv` |
| `make signoff-1.0` | the same for release 1.0 alone |
| `make handoff` | the hand-off views of both levels into `build/handoff` (`doc/integration.rst`, section 2); `RELEASE=1.0` for release 1.0 |
| `make rtu_port-place`, `make rtu_top-place` | one level through placement; each stage has its own target (`flow/README.rst`) |
| `make flat-timing`, `make clock-report`, `make floorplan-check`, `make vt-report-final`, `make scan-sim`, `make reset-sim`, `make bench-sim`, `make model-sim`, `make flow-hash-case`, `make mutant-proofs` | the project's own checks, on release 1.1 unless `RELEASE=1.0` |
| `make eco-sources`, `make eco-layout` | the patched sources and the ECO levels (`flow/README.rst`, section 12) |
| `make images` | the layout pictures from the routed GDS |

CI leaves out what `make signoff` runs: the whole sign-off runs, the routing
of the top and its ECO round, flat timing and the clock report, and the
testbench runs on the final netlists. It also leaves out the function checks
of release 1.0 beyond its lock (its RTL is frozen, and the patched testbench
is checked on release 1.1), and the early run of the placed 1.0 partition,
whose constraints the ECO partition's early run reads.

Each stage saves its database under `build/LEVEL/`, and make restarts from
the stage whose inputs changed. `make restamp` dates every tracked file by a
record of its content in the build folder, so that a fresh checkout beside a
kept build folder redoes only the stages whose inputs changed in content
(`make signoff` does this first).

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, formats and ordering rules.
- `doc/integration.rst`: notes for chip integration and the hand-off views.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: run records, the run table and the sign-off figures
  (`runs/signoff.csv`).
- `tools/README.rst`: the tools of each step and their versions.
