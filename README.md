# table_xbar

`table_xbar` is the table mapping crossbar of one match-action stage of a switch. Each cycle it takes up to four 120-bit search keys, finds each key's entry in ten 256 x 64 SRAM banks through a per-table mapping of hash ways and key and action columns, and returns a hit, a 12-bit entry address and up to 256 bits of action data per key, in order, eight cycles later. It is built on ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) and hardened as one flat block. The chip holds 80 copies, so area is die cost.

![layout](doc/layout.png)

The picture shows the routed block of run flow2-run6 (signal metals M2 to M7 and the SRAM outlines), drawn from its GDS by `flow/picture.py`. The SRAM field stands in the middle, five banks along each long edge, with the west band to its left and the result crossbar to its right.

## Targets and results

Figures come from run flow2-run6: the layout of commit bf43511, signed off whole with the configuration of commit 26b4b05 (record in `runs/flow2-run6.rst`). The bench figures and mutant counts are those of the same run's bench and of the mutant run made after the bench cases of commit a534a84.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps setup uncertainty, 5 % OCV | 1.0 ns | setup WNS +32.2 ps (func), +87.0 ps (shift) | met |
| Hold at FF, 8 ps uncertainty | 0 ps | hold WNS +11.5 ps | met |
| Port budgets | 400 ps in, 450 ps out, 4 ns register port | sign-off sdc and slack checks pass | met |
| Lookup latency without contention | at most 9 cycles | 8 cycles (bench figure latency_cycles) | met |
| Lookup rate on disjoint banks | 4 per ns | 4.0 per ns (bench figure lookups_per_ns) | met |
| Outline | 2.4:1 at 48 % starting utilization | 2.401, 48.00 %, die 261.9 x 109.1 um | met |
| SLVT share of cells | at most 32 % | 2.2 % | met |
| Static IR drop per rail, each SRAM at 3 mW | 3 % | VDD 0.99 %, VSS 1.15 % | met |
| Clock pin slew at TT (sign-off) | 60 ps | 97.7 ps at 77 pins | open |
| ECO after the kit update | see the specification | not started | open |

The block is **not signed off**. The last whole sign-off run gave SIGNOFF FAIL with 27 checks passed and two failed: clock slew at 77 register clock pins on one leaf net, and the missing record of figures in `runs/signoff.csv`. Both stand in `signoff/pending` with their figures. Synthesis gives 39,939 cells and 5,931 um2 of standard cells at `NUM_BANKS` = 10, and the routed block has 7,292 um2 of cells in a die of 28,568 um2. Power in the workload is 68.7 mW. SRAM figures are estimates, because the SRAM has a typical timing view only.

## Tools

The project needs the sign-off command `signoff`, and tools for synthesis, placement and routing, simulation and equivalence checking. `tools/README.rst` names them with their versions and the step each one runs. Pictures and the GDS merge use KLayout, and the testbench runs in Verilator.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage, mutants and the four-state reset check of the RTL, then synthesis through global placement with the placement and floorplan checks, equivalence of the placed netlist with the RTL, and the early sign-off of the constraints |
| `make gds` | the layout from synthesis to GDS, one database per stage under `build/table_xbar` |
| `make signoff` | the layout from a clean checkout, the whole sign-off run and the project's own checks (utilization, density, scan chains, scan shift simulation, SLVT share) |

Stages are redone when the content of their inputs changes. `build/` is a working folder and is never committed.

## Contents

| Folder | Content |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, the design review and the integration notes |
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | the constraints of the `func` and `shift` modes |
| `flow/` | the layout flow by stage, with the block's settings in `flow/table_xbar/` |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and the records of the runs that decided something |
| `tools/` | everything that names a particular tool |

## Status

Closed: the specification and review, the reference model, the RTL at full size, the testbench with 12 runs (100 % line and branch coverage, 30 of 30 mutants caught overall and 19 of 20 in control logic), constraints by mode, the flow to GDS with scan, and a whole sign-off run with every function, logic, layout, deck and timing slack check passing.

Open:

- clock pin slew at TT on one leaf of the clock tree, which also carries two SRAM clock pins;
- the record of sign-off figures in `runs/signoff.csv`;
- RTL freeze, hand-off views and the ECO for the kit update;
- the control mutant that survives (`u_scheduler.lookup_late[0]` stuck at 0 inside the grant loop) changes no output, which a SAT proof on a copy of the grant loop showed; that proof is not part of the project.
