# Altais-RTU

Altais-RTU is the unicast routing unit of a 64-port HPC switch, on ASAP7
without the SLVT implant, at 900 MHz. For eight switch ports it looks up each
parsed header in a 4,096-entry forwarding table, chooses an output port among
up to four adaptive candidates from the status of all 64 ports, keeps the
ports' egress queues with head-of-queue and lifetime discards, and exchanges
status with the switch's seven other units. Eight copies of one hardened
partition (`rtu_port`) stand in two rows around the top's own logic
(`rtu_top`), with 48 SRAM macros in all.

![Routing unit layout](doc/images/rtu_top.png)

## Targets and results

The table holds the specification's targets against the measured figures,
each with the run that made it. Timing through the SRAMs, and their share of
power and IR drop, rest on the SRAMs' typical views, so those figures are
estimates.

| Target | Limit | rtu_port | rtu_top | Run |
|---|---|---|---|---|
| Setup slack, func, SS | >= 0 | +19.5 ps | +52.8 ps (flat) | partition sign-off; `make flat-timing` on the routed top |
| Hold slack, func, SS and FF | >= 0 | +9.1 ps (FF) | +35.9 ps (SS), +11.6 ps (FF), flat | same |
| Static IR drop per rail | 3% (0.5% + 2.5%) | 0.37% | 2.28% VDD, 2.34% VSS | sign-off `ir` at each level |
| Clock insertion at core_clk flops | <= 600 ps | 167 ps in the partition | 536.2 ps across the hierarchy | partition sign-off; `make clock-report` |
| Clock skew at core_clk flops | <= 100 ps | 24.4 ps in the partition | 70.0 ps across the hierarchy | same |
| Header accepted to route decision | <= 8 cycles | 6 | 6 | testbench `workload` run |
| Port choice in every status copy | <= 6 cycles | 5 | 5 | testbench `workload` run |
| Lookups per 1,000 cycles per port | >= 1000 | 1000 | 1000 | testbench `workload` run |
| SLVT instances | 0 | 0 | 0 | `make vt-report-final` |
| RVT share of cells | >= 30% | 90.4% | 67.9% | `make vt-report-final` |
| Synthesized logic cells | ceilings 44,000 and 24,000 | 12,291 | 14,335 | sign-off `size`; plan, section 11 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28, 19 | 27, 19 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off `coverage` |

The partition's figures come from its whole sign-off run, which ends in
SIGNOFF PASS (`runs/rtu_port_backend.rst`, `runs/signoff.csv`). The top's
come from its routed layout, run T6 (`runs/rtu_top_backend.rst`).

## Status

The RTL is frozen at commit `d8cd600`, the last that changed it. The freeze
fixes these outlines.

| Level | Die (um) | Core (um) |
|---|---|---|
| `rtu_port` | 108.00 x 108.00 | 103.68 x 103.68, 2.16 from the die edge |
| `rtu_top` | 488.00 x 276.00 | 483.68 x 271.68, 2.16 from the die edge |

Both levels are routed to GDS with no router marker. The partition signs
off: its whole run ends in SIGNOFF PASS. The top's whole run on the previous
layout (run T5) failed only `ir`, at 2.57% against its 2.5% share, and the
committed layout (run T6) passes every check in runs by groups. A whole run
of T6 had passed 25 checks (every one but `mutants`, `drc`, `levels`,
`goals` and `record`, which were still running) when this revision was
committed, so the top, and with it the unit, is not yet signed off. No check
is known to miss, so `signoff/pending` is empty.

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 kit and
the flow scripts of the machine image, and the tools listed in
`tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks, coverage and mutants of both levels, the partition through global placement with its equivalence proof, early sign-off of both levels, the floorplan and scan check, the Vt report, and the scan shift and reset simulations |
| `make rtu_port-place`, `make rtu_top-place` | one level through placement; each stage has its own target (`flow/README.rst`) |
| `make signoff` | both levels to GDS, the sign-off command at each level, and the project's own checks |
| `make flat-timing`, `make clock-report`, `make floorplan-check`, `make vt-report-final`, `make scan-sim`, `make reset-sim` | the project's own checks |

Each stage saves its database under `build/LEVEL/` and make restarts from the
stage whose inputs changed. `make restamp` dates every tracked file by its last
commit, so that a fresh checkout beside a kept build folder redoes only the
stages whose inputs changed in content (`make signoff` does this first).

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, formats and ordering rules.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: run records and the sign-off figures (`runs/signoff.csv`).
