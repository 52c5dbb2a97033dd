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

The table holds the specification's targets against the figures measured so
far, each with the run that made it. Figures that rest on the SRAMs' typical
views are estimates.

| Target | Limit | rtu_port | rtu_top | Run |
|---|---|---|---|---|
| Setup slack, func, SS | >= 0 | +19.5 ps | see status | sign-off of the routed partition (`runs/rtu_port_backend.rst`) |
| Hold slack, func, FF | >= 0 | +9.1 ps | see status | same |
| Static IR drop per rail | 3% (0.5% + 2.5%) | 0.37% | 0.92% (estimate) | partition sign-off; top estimate at the bump feed points on the placed top |
| Clock insertion at core_clk flops | <= 600 ps | 167 ps (own tree) | see status | partition sign-off |
| Clock skew across the hierarchy | <= 100 ps | 24.4 ps (own tree) | see status | partition sign-off |
| Header accepted to route decision | <= 8 cycles | 6 | 6 | testbench `workload` run |
| Port choice in every status copy | <= 6 cycles | 5 | 5 | testbench `workload` run |
| Lookups per 1,000 cycles per port | >= 1000 | 1000 | 1000 | testbench `workload` run |
| SLVT instances | 0 | 0 | 0 | Vt report of the placed netlists |
| RVT share of cells | >= 30% | 89.8% | 83.4% | Vt report of the placed netlists |
| Synthesized logic cells | 44,000 / 24,000 (ceilings) | 12,291 | 14,335 | first synthesis (`doc/plan.rst`, section 11) |

## Status

The partition is routed and its whole sign-off run passes every check except
those listed in `signoff/pending`. The top is being taken through its clock
tree and routing. Neither level is signed off yet. Open items with their
figures stand in `signoff/pending`.

## Building and testing

The project needs the installed sign-off command `signoff`, the ASAP7 kit and
the flow scripts of the machine image, and the tools listed in
`tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | the test command: function checks and mutants of both levels, the partition through global placement with its equivalence proof, early sign-off of both levels, the floorplan and scan check, the Vt report, and the scan shift and reset simulations |
| `make rtu_port-place`, `make rtu_top-place` | one level through placement; each stage has its own target (`flow/README.rst`) |
| `make floorplan-check`, `make vt-report`, `make scan-sim`, `make reset-sim` | the project's own checks |

Each stage saves its database under `build/LEVEL/` and make restarts from the
stage whose inputs changed.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, registers, formats and ordering rules.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `runs/`: run records and the sign-off figures (`runs/signoff.csv`).
