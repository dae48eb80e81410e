# table_xbar

`table_xbar` is the table mapping crossbar of one match-action stage of a switch. Each cycle it takes up to four 120-bit search keys, finds each key's entry in ten 256 x 64 SRAM banks through a per-table mapping of hash ways and key and action columns, and returns a hit, a 12-bit entry address and up to 256 bits of action data per key, in order, eight cycles later. It is built on ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) and hardened as one flat block. The chip holds 80 copies, so area is die cost.

![layout](doc/layout.png)

The picture shows the routed block of run flow6-final, drawn from its DEF and GDS by `flow/picture.py` (`make picture`), with standard cells shaded by the unit that their instance names. The SRAM field stands in the middle, five banks along each long edge with the bank slices in the pin channels, the hash units and mapping tables to its west and the result crossbar to its east.

## Targets and results

Release 1.0 is the layout of commit a88440a: run flow6-final for the frozen block and run eco6-final for its kit-update ECO (`runs/flow6.rst`). Every figure below comes from the release run, `make signoff RELEASE=1` from a fresh clone of that commit, which judged both configurations with `signoff run --release` (`runs/release-1.0.rst`).

| Target | Limit | Frozen block | ECO | Status |
|---|---|---|---|---|
| Size | about 48,000 cells and ten 256 x 64 SRAMs | 48,915 logic and register cells placed beside the ten SRAMs, taps, fill and decaps left out (40,402 synthesized) | 49,346 cells placed | met |
| Core clock at SS, 0.63 V, 100 C, 30 ps setup uncertainty, 5 % OCV | 1.0 ns | setup WNS +60.9 ps (func), +99.7 ps (shift), TNS 0 | setup WNS +13.1 ps (func), +112.5 ps (shift), TNS 0, at 10 % more M1 to M5 capacitance | met |
| Hold at FF, 8 ps uncertainty | 0 ps | hold WNS +6.9 ps | hold WNS +8.4 ps | met |
| Port budgets | 400 ps in, 450 ps out, 4 ns register port | sign-off sdc and slack checks pass, port skew 7.6 ps | sdc and slack checks pass, port skew 7.4 ps | met |
| Lookup latency without contention | at most 9 cycles | 8 cycles (bench figure latency_cycles) | same netlist function | met |
| Lookup rate on disjoint banks | 4 per ns | 4.0 per ns (bench figure lookups_per_ns) | same netlist function | met |
| Outline | 2.4:1 at 48 % starting utilization | 2.401, 48.00 %, die 262.60 x 109.35 um (28,716 um2) | unchanged | met |
| SLVT share of cells | at most 32 % | 3.1 % | 1.5 % | met |
| Static IR drop per rail, each SRAM at 3 mW, at the drawn supply pins | 3 % | VDD 0.91 %, VSS 1.86 % | VDD 0.91 %, VSS 1.86 % | met |
| Static IR drop with the bump map anywhere over the block | 3 % | 2.37 % (VDD, map moved 37.5 um along the rows), every one of 14 positions under 3 % (run bumps-flow6) | 2.38 % (run bumps-eco6) | met |
| Clock pin slew at TT (sign-off limit) | 60 ps | 31.8 ps | 32.5 ps | met |
| Kit update: banned cells | none | 1,001: 810 drive-1 SLVT logic cells, 183 drive-1 SLVT decaps and 9 three-group AOI and OAI cells (one cell is both) | 0 | met |
| Kit update: changed cells | at most 8 % of unbanned cells, no macro or pin moved | | 1.07 % of logic cells (516 of 48,097), no macro or pin moved | met |

Release 1.0 is **signed off**: the release run gave `SIGNOFF PASS table_xbar: 29 passed` (frozen, antenna, rebuilt, levels and faults not applicable) and `SIGNOFF PASS table_xbar_eco: 30 passed` (antenna, rebuilt, levels and faults not applicable), each under `--release` and with its record check passing. The command's own bump shift studies were stopped for time and run again by their own targets in the same clone (`runs/release-1.0.rst`). The project's own checks passed on both layouts: utilization, density (densest bin 54.8 %), scan chains, scan shift simulation, SLVT share, clock insertion and skew at registers and SRAMs, and the bump shift study, and for the ECO also banned and changed cells, moved macros and pins and the new extraction rules. Routed, the frozen block has 7,446 um2 of cell area (3,381 of the cells hold cells, 228 um2) and draws 68.8 mW in the workload. Paths and power that involve the SRAMs are estimates, because the SRAM has a typical timing view only. The hand-off views of both were built from the release run and read as a chip team would, and written again with every layer blocked over the die and the die's area in the timing views after that reading (`runs/handoff-1.0.rst`).

## Tools

The project needs the sign-off command `signoff`, and tools for synthesis, placement and routing, simulation and equivalence checking. `tools/README.rst` names them with their versions and the step each one runs. Pictures and the GDS merge use KLayout, and the testbench runs in Verilator.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage, mutants and the four-state reset check of the RTL, then synthesis through global placement with the placement and floorplan checks, equivalence of the placed netlist with the RTL, and the early sign-off of the constraints |
| `make gds` | the layout from synthesis to GDS, one database per stage under `build/table_xbar` |
| `make signoff` | the layout from a clean checkout, then side by side the frozen block's whole sign-off run with the project's own checks (utilization, density, scan chains, scan shift simulation, SLVT share, clock insertion and skew at registers and SRAMs, and the bump shift study) and the ECO with its sign-off (`make signoff-eco`); `RECORD=1` writes `runs/signoff.csv`, `RELEASE=1` judges the release bars |
| `make eco` | the kit update (banned cells, layer RC and extraction rules written by `flow/kit_update.tcl`) and the ECO of the frozen database by `flow/eco.tcl`, under `build/table_xbar_eco` |
| `make signoff-eco` | the ECO's sign-off (`signoff/table_xbar_eco.toml`, the same limits with the new extraction rules and a frozen table) and its own checks (banned cells, changed cells, moved macros and pins, the new extraction rules, SLVT share, scan chains and shift, clock tree, bump shift study) |
| `make check-bumps` | the bump shift study alone: the drop with the bump map moved over the block, one power and drop run of sign-off for each of fourteen positions |
| `make mutant-proof` | outside CI, the proof that the surviving control mutant changes no output, and that the same stuck-at in the first pass does (`runs/mutant_proof.rst`) |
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

Closed: the specification and design review (rows R1 to R9, F1 to F6, S1, S2 and L1), the reference model, the RTL at full size, the testbench with fourteen tests in twelve runs, the register port among them at 1.3, 2.0, 3.1, 5.3 and 8 ns (100 % line and branch coverage, 30 of 30 mutants caught overall), the proof that the one surviving control mutant changes no output (`make mutant-proof`), the four-state reset check, constraints by mode, the flow to GDS with scan and a supply grid that holds the drop wherever the chip's bumps land, the release sign-off of the frozen block and of the ECO for the kit update, and the hand-off views of both (`make handoff`, `make handoff-eco`).

Open:

- the control mutant `u_scheduler.lookup_late[0]` stuck at 0 in the second pass of the grant loop is caught by no test; `make mutant-proof` proves that it changes no output, and the mutant check's own proof of it finishes in some runs (20 of 20 in control logic) and not in others (19 of 20, as in the release run);
- the densest bin at placement is 54.8 %, 0.2 point under the 55 % cap, at the input buffers along the west edge, which the spreading after placement cannot move west of the core edge;
- the drawn M8 breaks the kit's M8.S.8 (1,151 markers in the sampled windows of the release run, 1,125 of them between the rail straps), because the rails' via landings on M8 stand 0.46 um apart under every M9 strap; the one drawing that meets the rule, M8 only under the M9 straps, read 3.44 % of drop, and sign-off does not judge the rule, since stock blocks break it too (`runs/flow6.rst`);
- the bump shift study covers one period of positions in steps of a quarter pitch along the rows and a quarter spacing across them, with two constructed worst cases, not every position;
- the drop assumes the chip's bump map keeps each rail's pads every 50 um along rows about 55 um apart; a sparser map needs the study run again (integration notes);
- the ECO's setup slack is 13.1 ps, the smallest margin of the release;
- results depend on the router's thread count (eight in `make`).
