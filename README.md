# table_xbar

`table_xbar` is the table mapping crossbar of one match-action stage of a switch. Each cycle it takes up to four 120-bit search keys, finds each key's entry in ten 256 x 64 SRAM banks through a per-table mapping of hash ways and key and action columns, and returns a hit, a 12-bit entry address and up to 256 bits of action data per key, in order, eight cycles later. It is built on ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) and hardened as one flat block. The chip holds 80 copies, so area is die cost.

![layout](doc/layout.png)

The picture shows the routed block of run flow3-final, drawn from its DEF and GDS by `flow/picture.py` (`make picture`), with standard cells shaded by the unit that their instance names. The SRAM field stands in the middle, five banks along each long edge with the bank slices in the pin channels, the hash units and mapping tables to its west and the result crossbar to its east.

## Targets and results

Figures come from run flow3-final, the layout of commit 8283093, signed off whole twice: once with `--record`, which wrote `runs/signoff.csv`, and once more with the open items cleared, at commit 5237258 (record in `runs/flow3-final.rst`).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps setup uncertainty, 5 % OCV | 1.0 ns | setup WNS +40.4 ps (func), +95.1 ps (shift), TNS 0 | met |
| Hold at FF, 8 ps uncertainty | 0 ps | hold WNS +12.7 ps | met |
| Port budgets | 400 ps in, 450 ps out, 4 ns register port | sign-off sdc and slack checks pass, port skew 10.6 ps | met |
| Lookup latency without contention | at most 9 cycles | 8 cycles (bench figure latency_cycles) | met |
| Lookup rate on disjoint banks | 4 per ns | 4.0 per ns (bench figure lookups_per_ns) | met |
| Outline | 2.4:1 at 48 % starting utilization | 2.401, 48.00 %, die 261.90 x 109.08 um | met |
| SLVT share of cells | at most 32 % | 2.7 % | met |
| Static IR drop per rail, each SRAM at 3 mW | 3 % | VDD 0.99 %, VSS 1.15 % | met |
| Clock pin slew at TT (sign-off limit) | 60 ps | 31.2 ps | met |
| ECO after the kit update | no banned cell, every target met at 10 % more M1 to M5 capacitance, no macro or pin moved, at most 8 % of unbanned cells changed | not started | open |

The block is **signed off**: the second whole run gave `SIGNOFF PASS table_xbar: 29 passed` (frozen, antenna, rebuilt, levels and faults not applicable), and the project's own checks of utilization, density, scan chains, scan shift simulation and SLVT share passed on the same layout. The own check of insertion delay and skew at the registers and SRAMs, added afterwards, passes on it too (clk skew 45.0 ps over 8,052 registers and 10 SRAMs). `signoff/pending` is empty. `make signoff` in a fresh clone of commit 9da54fc then rebuilt the block from RTL to GDS and gave `SIGNOFF PASS table_xbar: 29 passed` again with the same figures, and its own checks passed, in 39 minutes. Synthesis gives 39,939 cells and 5,931 um2 of standard cells at `NUM_BANKS` = 10. The routed block has 48,093 cells with 7,313 um2 of cell area (2,810 of them hold cells, 194 um2) in a die of 28,568 um2. Power in the workload is 68.7 mW. Paths and power that involve the SRAMs are estimates, because the SRAM has a typical timing view only, and the IR drop rests on an assumed bump map (see the integration notes).

## Tools

The project needs the sign-off command `signoff`, and tools for synthesis, placement and routing, simulation and equivalence checking. `tools/README.rst` names them with their versions and the step each one runs. Pictures and the GDS merge use KLayout, and the testbench runs in Verilator.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage, mutants and the four-state reset check of the RTL, then synthesis through global placement with the placement and floorplan checks, equivalence of the placed netlist with the RTL, and the early sign-off of the constraints |
| `make gds` | the layout from synthesis to GDS, one database per stage under `build/table_xbar` |
| `make signoff` | the layout from a clean checkout, the whole sign-off run and the project's own checks (utilization, density, scan chains, scan shift simulation, SLVT share, clock insertion and skew at registers and SRAMs) |
| `make handoff` | after `make signoff`, the hand-off views: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and the SDC of both modes |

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

The RTL is frozen at commit 29750b1 (`runs/rtl_freeze.rst`). An RTL change from here on needs a reason from a report, a review or a failing test.

Closed: the specification and design review, the reference model, the RTL at full size, the testbench with 12 runs (100 % line and branch coverage, 30 of 30 mutants caught overall and 19 of 20 in control logic), the four-state reset check, constraints by mode, the flow to GDS with scan and the planned power grid, the hand-off views (`make handoff`), and a whole sign-off run that passes (see above).

Open:

- the ECO for the kit update (banned drive-1 SLVT cells and three-group AOI and OAI cells, 10 % more M1 to M5 wire capacitance) has not been started, and its sign-off limits are not locked yet;
- the control mutant that survives (`u_scheduler.lookup_late[0]` stuck at 0 inside the grant loop) changes no output, which a SAT proof on a copy of the grant loop showed; that proof is not kept in the project;
- the densest bin at placement is 54.9 %, 0.1 point under the 55 % cap, because of the input buffers along the west edge;
- the bump map under the M9 pins is assumed and must be confirmed at chip integration;
- the kit's M8 spacing rule M8.S.8 is broken by the drawn M8 straps; sign-off does not judge it, because stock blocks break it too.
