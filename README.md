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

## Release 1.0

Release 1.0 is commit `d301169`, signed off at both levels.

- Run R1: at commit `0b7caff`, `make signoff RECORD=1` on a clean checkout
  with an empty build folder rebuilt both levels from the RTL to GDS in
  57 minutes and ended in SIGNOFF PASS at `rtu_port` and at `rtu_top`, with
  every own check passing.
- Commit `d301169` adds R1's sign-off record (`runs/signoff.csv`), the
  hand-off target and documents to `0b7caff`, and no input of a layout stage
  or of sign-off besides the record.
- Release runs at `d301169`, on R1's build folder: `signoff run
  signoff/rtu_port.toml --release` and `signoff run signoff/rtu_top.toml
  --release` both end in SIGNOFF PASS, with R1's figures repeated within 2%,
  and `make handoff` built every view of both levels from them.

The runs are recorded in `runs/release.rst` and the run table
(`runs/README.rst`). The figures below are those of run R1.

## Targets and results

The table holds the specification's targets against the figures of run R1.
Timing through the SRAMs, and their share of power and IR drop, rest on the
SRAMs' typical views, so those figures are estimates.

| Target | Limit | rtu_port | rtu_top | Source |
|---|---|---|---|---|
| Setup slack, func, SS | >= 0 | +19.5 ps | +84.4 ps; +52.8 ps flat | sign-off `slack`; `make flat-timing` |
| Hold slack, func, SS and FF | >= 0 | +24.1 ps, +9.1 ps | +43.3 ps, +11.3 ps; +35.9 ps, +11.6 ps flat | same |
| Setup slack, shift, SS | >= 0 | +5,189.5 ps | +573.6 ps; +564.6 ps flat | same |
| Static IR drop per rail | 3% (0.5% + 2.5%) | 0.37% VDD, 0.36% VSS | 2.29% VDD, 2.34% VSS | sign-off `ir` |
| Clock insertion at core_clk flops | <= 600 ps | 166.6 ps in the partition | 519.4 ps over all 36,343 flops | sign-off `clocks`; `make clock-report` |
| Clock skew at core_clk flops | <= 100 ps | 24.4 ps in the partition | 48.7 ps over all flops | same |
| Header accepted to route decision | <= 8 cycles | 6 | 6 | testbench `workload` run |
| Port choice in every status copy | <= 6 cycles | 5 | 5 | testbench `workload` run |
| Lookups per 1,000 cycles per port | >= 1000 | 1000 | 1000 | testbench `workload` run |
| SLVT instances | 0 | 0 | 0 | `make vt-report-final` |
| RVT share of cells | >= 30% | 90.4% | 68.4% | `make vt-report-final` |
| Synthesized logic cells | 1.5 x `cells` (66,000 and 36,000) | 12,291 | 14,335 | sign-off `size` |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| DRC markers, router markers | 0 | 0, 0 | 0, 0 | sign-off `drc`, `routing` |
| Power, workload at TT | | 37.0 mW | 305.4 mW with the partitions | sign-off `power` |

The size check allows 1.5 times the specification's `cells` setting (44,000
and 24,000), so its limits are 66,000 and 36,000 synthesized logic cells.
The flat figures time the top with its eight partitions from both levels'
routed netlists and extractions. The outlines are frozen with the RTL at
commit `d8cd600`, the last that changed it: the partition is 108 x 108 um
(core 103.68 um square) and the top 488 x 276 um (core 2.16 um inside).

## Closed and open

Closed at release 1.0: both levels signed off from one `make signoff` on a
clean checkout (SIGNOFF PASS at both), flat timing in both modes at SS and
FF, clock insertion and skew over every `core_clk` flop, the floorplan and
scan targets, the Vt report of the final netlists, the scan shift through all
73 chains, the four-state reset simulation, and all 12 testbench runs in four
states on the RTL, the synthesized and the final netlists with pessimistic
SRAM models. `signoff/pending` is empty.

Open: nothing that a check reports. The known weaknesses below stand.

## Known weaknesses

- Flow hash tie-break: the flow hash is the XOR of ten bytes, but the
  tie-break reads only `h[1:0]`, so the other bits of the flow fields never
  reach it. Two flows whose `dest_qp` differ only in bits 2 to 7 of a byte
  always take the same candidate in a tie. The RTL stays as specified for
  this release (`doc/design_review.rst`, F5).
- The SRAM macros have typical views only: setup and hold through them, and
  their share of power and drop, are estimates with a 10% derate.
- Surviving mutants of the sign-off mutation run (partition: a lost reset on
  the lookup's `e3_valid`; top: two that load the egress next-entry register
  more often, two that enable an SRAM on a cycle whose read is unused) are
  judged equivalent at the ports, not proved (`runs/release.rst`).

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 kit and
the flow scripts of the machine image, and the tools that `tools/README.rst`
lists with their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants of both levels, the partition through global placement with its equivalence proof, early sign-off of both levels, the floorplan and scan check, the Vt report, the scan, reset, macro-model and four-state testbench simulations, each with its refused case |
| `make signoff` | both levels to GDS, the sign-off command at each level and every own check; `RECORD=1` records the figures in `runs/signoff.csv` |
| `make handoff` | the hand-off views of both levels into `build/handoff` (`doc/integration.rst`, section 2) |
| `make rtu_port-place`, `make rtu_top-place` | one level through placement; each stage has its own target (`flow/README.rst`) |
| `make flat-timing`, `make clock-report`, `make floorplan-check`, `make vt-report-final`, `make scan-sim`, `make reset-sim`, `make bench-sim`, `make model-sim` | the project's own checks |
| `make images` | the layout pictures from the routed GDS |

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
