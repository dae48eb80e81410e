# table_xbar

`table_xbar` is the table mapping crossbar of one match-action stage of a switch. Each cycle it takes up to four 120-bit search keys, finds each key's entry in ten 256 x 64 SRAM banks through a per-table mapping of hash ways and key and action columns, and returns a hit, a 12-bit entry address and up to 256 bits of action data per key, in order, eight cycles later. It is built on ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) and hardened as one flat block. The chip holds 80 copies, so area is die cost.

![layout](doc/layout.png)

The picture shows the routed block of run flow5-final, drawn from its DEF and GDS by `flow/picture.py` (`make picture`), with standard cells shaded by the unit that their instance names. The SRAM field stands in the middle, five banks along each long edge with the bank slices in the pin channels, the hash units and mapping tables to its west and the result crossbar to its east.

## Targets and results

Figures of the frozen block come from run flow5-final, the layout of commit ccdd52f, whose whole sign-off run with `--record` wrote `runs/signoff.csv` (records in `runs/flow4.rst`). Figures of the ECO come from the ECO of that layout at commit 32ce496 and its own sign-off run (`runs/eco-final.rst`).

| Target | Limit | Frozen block | ECO | Status |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 30 ps setup uncertainty, 5 % OCV | 1.0 ns | setup WNS +45.0 ps (func), +71.6 ps (shift), TNS 0 | setup WNS +21.3 ps (func), +106.8 ps (shift), TNS 0, at 10 % more M1 to M5 capacitance | met |
| Hold at FF, 8 ps uncertainty | 0 ps | hold WNS +6.3 ps | hold WNS +10.6 ps | met |
| Port budgets | 400 ps in, 450 ps out, 4 ns register port | sign-off sdc and slack checks pass, port skew 13.2 ps | sdc and slack checks pass, port skew 13.4 ps | met |
| Lookup latency without contention | at most 9 cycles | 8 cycles (bench figure latency_cycles) | same netlist function | met |
| Lookup rate on disjoint banks | 4 per ns | 4.0 per ns (bench figure lookups_per_ns) | same netlist function | met |
| Outline | 2.4:1 at 48 % starting utilization | 2.401, 48.00 %, die 262.60 x 109.35 um | unchanged | met |
| SLVT share of cells | at most 32 % | 2.8 % | 1.3 % | met |
| Static IR drop per rail, each SRAM at 3 mW | 3 % | VDD 1.06 %, VSS 1.12 % | VDD 1.06 %, VSS 1.12 % | met |
| Clock pin slew at TT (sign-off limit) | 60 ps | 30.5 ps | 31.0 ps | met |
| Kit update: banned cells | none | 989: 831 drive-1 SLVT logic cells, 150 drive-1 SLVT decaps and 8 three-group AOI and OAI cells | 0 | met |
| Kit update: changed cells | at most 8 % of unbanned cells, no macro or pin moved | | 3.60 % of logic cells (1,718 of 47,713), no macro or pin moved | met |

The frozen block is **signed off**: the whole run with `--record` gave `SIGNOFF PASS table_xbar: 28 passed`, and a second whole run on the same layout with the committed record gave `SIGNOFF PASS table_xbar: 29 passed` (frozen, antenna, rebuilt, levels and faults not applicable), and the project's own checks of utilization, density, scan chains, scan shift simulation, SLVT share and clock insertion and skew passed on the same layout. The ECO database is **signed off** too: its whole run with `--record` gave `SIGNOFF PASS table_xbar_eco: 29 passed`, and the second run gave `SIGNOFF PASS table_xbar_eco: 30 passed` (antenna, rebuilt, levels and faults not applicable), with the frozen table of ports, pins, pin order, outline and clock tree passing against the frozen layout, and its own checks (no banned instance, changed cells, no macro or pin moved, the new extraction rules at exactly 1.10 on M1 to M5 nets, SLVT share, scan chains and shift, clock tree) passed. Synthesis gives 40,402 cells and 5,856 um2 of standard cells at `NUM_BANKS` = 10. The routed block has 48,552 cells with 7,394 um2 of cell area (3,358 of them hold cells, 226 um2) in a die of 28,716 um2. Power in the workload is 69.1 mW. Paths and power that involve the SRAMs are estimates, because the SRAM has a typical timing view only, and the IR drop rests on an assumed bump map (see the integration notes).

## Tools

The project needs the sign-off command `signoff`, and tools for synthesis, placement and routing, simulation and equivalence checking. `tools/README.rst` names them with their versions and the step each one runs. Pictures and the GDS merge use KLayout, and the testbench runs in Verilator.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage, mutants and the four-state reset check of the RTL, then synthesis through global placement with the placement and floorplan checks, equivalence of the placed netlist with the RTL, and the early sign-off of the constraints |
| `make gds` | the layout from synthesis to GDS, one database per stage under `build/table_xbar` |
| `make signoff` | the layout from a clean checkout, the whole sign-off run and the project's own checks (utilization, density, scan chains, scan shift simulation, SLVT share, clock insertion and skew at registers and SRAMs), then the ECO and its sign-off (`make signoff-eco`) |
| `make eco` | the kit update (banned cells, layer RC and extraction rules written by `flow/kit_update.tcl`) and the ECO of the frozen database by `flow/eco.tcl`, under `build/table_xbar_eco` |
| `make signoff-eco` | the ECO's sign-off (`signoff/table_xbar_eco.toml`, the same limits with the new extraction rules and a frozen table) and its own checks (banned cells, changed cells, moved macros and pins, the new extraction rules, SLVT share, scan chains and shift, clock tree) |
| `make handoff`, `make handoff-eco` | after the matching sign-off run, the hand-off views of the frozen block or of the ECO: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and the SDC of both modes |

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

The RTL was frozen again at commit 59f0453 after the second review of the specification (`runs/rtl_freeze.rst`). An RTL change from here on needs a reason from a report, a review or a failing test.

Closed: the specification and design review (rows R1 to R9, F1 to F6, S1 and S2), the reference model, the RTL at full size, the testbench with 12 runs (100 % line and branch coverage, 30 of 30 mutants caught overall and 19 of 20 in control logic), the four-state reset check, constraints by mode, the flow to GDS with scan and the planned power grid, a whole sign-off run of the frozen block that passes, the ECO for the kit update with its own signed-off run, and the hand-off views of both (`make handoff`, `make handoff-eco`).

Open:

- the control mutant that survives (`u_scheduler.lookup_late[0]` stuck at 0 inside the grant loop) changes no output, which a SAT proof on a copy of the grant loop showed; that proof is not kept in the project;
- the densest bin at placement is 54.8 %, 0.2 point under the 55 % cap, at the input buffers along the west edge, which the spreading after placement cannot move west of the core edge;
- the static drop depends on one M9 strap at bank 0 meeting the pad of an assumed bump, so the offset of the M9 straps is fixed by hand for this outline (`runs/flow4.rst`); the bump map must be confirmed at chip integration, and a different one needs the pins and the offset chosen again;
- the testbench holds twelve runs at most, so the register port runs at 5.3 ns with a phase offset, at 8 ns and at 1.3 to 2 ns, but no longer at 3.1 ns or at 8 ns in the `registers` run;
- the kit's M8 spacing rule M8.S.8 is broken by the drawn M8 straps; sign-off does not judge it, because stock blocks break it too;
- the ECO's results depend on the router's thread count (eight in `make`), as do the frozen block's.
