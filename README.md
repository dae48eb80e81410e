# table_xbar

`table_xbar` is the table mapping crossbar of one match-action stage of a switch. Each cycle it takes up to four 120-bit search keys, finds each key's entry in ten 256 x 64 SRAM banks through a per-table mapping of hash ways and key and action columns, and returns a hit, a 12-bit entry address and up to 256 bits of action data per key, in order, eight cycles later. It is built on ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) and hardened as one flat block. The chip holds 80 copies, so area is die cost, and stages whose tables fit in eight banks take the eight-bank derivative `table_xbar_8bank`, 15 % smaller.

![layout](doc/layout.png)

The picture shows the routed block of run flow6-final, drawn from its DEF and GDS by `flow/picture.py` (`make picture`), with standard cells shaded by the unit that their instance names. The SRAM field stands in the middle, five banks along each long edge with the bank slices in the pin channels, the hash units and mapping tables to its west and the result crossbar to its east.

## Targets and results

Three configurations share this repository. Release 1.0 runs at 1.0 GHz: the layout of commit a88440a, run flow6-final for the frozen block and eco6-final for its kit-update ECO (`runs/flow6.rst`), signed off again unchanged on a GDS without the SRAM keep-outs' rectangles (runs flow6-gds and eco6-gds at commit b54b579, `runs/flow6-gds.rst`). The 1.1 GHz grade is the same RTL laid out again on the late kit release in release 1.0's outline and pins: run grade-final, the layout of commit b54b579 (`runs/grade-1.1.rst`). The eight-bank derivative is the same RTL with `NUM_BANKS` = 8 under its own top, laid out on the late kit release in an outline of its own: run derivative-final, the layout of commit 02f3a96 (`runs/derivative-8bank.rst`). Release 1.0's figures come from its release run, `make signoff RELEASE=1` in a fresh clone of commit a88440a (`runs/release-1.0.rst`), which the release runs of commits 357d1a3 and f26286f repeated with every record check passing; the grade's come from the release run of commit f26286f (`runs/release-1.1.rst`), except for the testbench, which now runs the grade's core clock at exactly 0.909 ns and whose figures were recorded again by `signoff run --record` on grade-final (commit a76d57c); the derivative's come from its `--record` sign-off run on derivative-final (commit fd5e175) and its own checks on that layout. The release run of commit 6db9f73, `make release` in a fresh clone, rebuilt all four layouts byte-equal and passed every sign-off under `--release` with its record check (`runs/release-1.2.rst`). The bump shift study of every configuration was extended to 22 positions of the chip's map in this release (`runs/bumps-1.2.rst`).

| Target | Limit | 1.0 GHz frozen block | 1.0 GHz ECO | 1.1 GHz grade | 1.0 GHz eight-bank derivative | Status |
|---|---|---|---|---|---|---|
| Size | about 48,000 cells and ten 256 x 64 SRAMs; the derivative about 43,500 cells and eight; sign-off's size check allows 1.5 times the planned cells in the synthesized netlist, buffers and ties aside (72,000; 65,250) | 48,915 logic and register cells placed beside the ten SRAMs, taps, fill and decaps left out (40,402 synthesized, 40,375 against the size check's 72,000) | 49,346 cells placed (its start's synthesized netlist) | 48,139 cells placed (40,602 synthesized, 40,555 against 72,000) | 43,057 cells placed beside eight SRAMs (36,736 synthesized, 36,704 against 65,250) | met (size check: `runs/size-limits.rst`) |
| Core clock at SS, 0.63 V, 100 C, 30 ps setup uncertainty, 5 % OCV | 1.0 ns; 0.909 ns for the grade | setup WNS +60.9 ps (func), +99.7 ps (shift), TNS 0 | setup WNS +13.1 ps (func), +112.5 ps (shift), TNS 0, at 10 % more M1 to M5 capacitance | setup WNS +31.0 ps (func), +65.2 ps (shift), TNS 0, on the late release | setup WNS +43.4 ps (func), +95.8 ps (shift), TNS 0, on the late release | met |
| Hold at FF, 8 ps uncertainty | 0 ps | hold WNS +6.9 ps | hold WNS +8.4 ps | hold WNS +11.0 ps | hold WNS +10.0 ps | met |
| Port budgets | 400 ps in, 450 ps out, 4 ns register port; crossings within one core period | sign-off sdc and slack checks pass, port skew 7.6 ps | sdc and slack checks pass, port skew 7.4 ps | sdc and slack checks pass; crossings bounded by 909 ps, register read path +65.2 ps | sdc and slack checks pass, port skew 8.7 ps | met |
| Lookup latency without contention | at most 9 cycles | 8 cycles (bench figure latency_cycles) | same netlist function | 8 cycles | 8 cycles | met |
| Lookup rate on disjoint banks | 4 per ns; 4.4 for the grade | 4.0 per ns (bench figure lookups_per_ns) | same netlist function | 4.4 per ns | 4.0 per ns on four tables of 2, 2, 1 and 3 banks | met |
| Outline | 2.4:1 at 48 % starting utilization; the grade in release 1.0's die; the derivative's die at most 25,000 um2 | 2.401, 48.00 %, die 262.60 x 109.35 um (28,716 um2) | unchanged | same die, pins and SRAM places (LEF byte-equal), 48.03 % | 2.405, 48.00 %, die 242.84 x 100.98 um (24,522 um2, 14.6 % under release 1.0's) | met |
| SLVT share of cells | at most 32 %, no drive-1 SLVT on the late release | 3.1 % | 1.5 % | 1.2 %, no banned cell | 1.0 %, no banned cell | met |
| Static IR drop per rail, each SRAM at 3 mW, at the drawn supply pins | 3 % | VDD 0.91 %, VSS 1.86 % | VDD 0.91 %, VSS 1.86 % | 1.94 % on the worse rail | VDD 2.40 %, VSS 1.74 % | met |
| Static IR drop with the chip's bump map anywhere over the block | 3 % | 4.95 % in release 1.2's study (VSS, bank 0, map moved 37.5 um along and 27.34 um across), at most 2.37 % at its other 21 positions (runs bumps-flow6 and bumps-ext-flow6); that study's feeds were wrong at that position, and with the corrected feeds it reads 1.226 % there (release 1.3, `runs/grid-eco-1.3.rst`); the corrected study was not run on the released layout | 4.96 % in release 1.2's study, 1.227 % at that position with the corrected feeds | 5.15 % in release 1.2's study, 1.261 % at that position with the corrected feeds | with the corrected feeds, at most 2.98 % (VDD, bank 1, map moved 18.75 um along) at the 20 (10 of the 40 base positions and 10 at half the step) cases run so far, none over 3 % | superseded for the ten-bank layouts by release 1.3's grid ECO (below); **open** for the derivative: corrected study incomplete |
| Clock pin slew at TT (sign-off limit) | 60 ps | 31.8 ps | 32.5 ps | 33.5 ps | 30.5 ps | met |
| Kit update: banned cells | none on the late release | 1,001 (the frozen block predates the ban) | 0 | 0 | 0 | met |
| Kit update: changed cells | at most 8 % of unbanned cells, no macro or pin moved | | 1.07 % of logic cells (516 of 48,097), no macro or pin moved | not applicable (no frozen database) | not applicable (no frozen database) | met |
| Testbench at each configuration's core clock | every run passes, every register transfer acknowledged within the specification's least and greatest time (plan, Transfer time) | 12 of 12 runs at 1.0 ns, 100 % line and branch coverage, 30 of 30 mutants caught | 12 of 12 runs on its netlists | 12 of 12 runs at 0.909 ns, 100 % line and branch coverage, 30 of 30 mutants caught | 12 of 12 runs at 1.0 ns with every table on banks 0 to 7, 100 % line and branch coverage, 30 of 30 mutants caught | met |

Release 1.0 is **signed off** by the sign-off command: its release run gave `SIGNOFF PASS table_xbar: 29 passed` and `SIGNOFF PASS table_xbar_eco: 30 passed`, each under `--release` with its record check passing, and every own check passed on both layouts (`runs/release-1.0.rst`) with the bump shift study of that time; the release runs of commits 357d1a3 and f26286f gave the same verdicts, the second with the corrected bench (`runs/release-1.1.rst`). A clean rebuild after the configuration's files became variables gave byte-equal netlists and DEFs and passed both record checks, and after the GDS lost the keep-outs' rectangles on a layer that the layer map does not name, both were signed off again with `--record` (runs flow6-gds and eco6-gds). Routed, the frozen block has 7,446 um2 of cell area and draws 68.8 mW in the workload. The hand-off views of both are read in `runs/handoff-1.0.rst`. The bump shift study over the chip's map, now 22 positions, fails on both at one position (37.5 um along, 27.34 um across): VSS drop 4.95 % on the frozen block and 4.96 % on the ECO, at bank 0 (`runs/bumps-1.2.rst`). Their layouts are kept as released, so that offset under the map is open (see Open below).

The 1.1 GHz grade is **signed off** by the sign-off command: its release run gave `SIGNOFF PASS table_xbar_1100: 29 passed` under `--release` with its record check passing, and every own check passed on its layout (`runs/release-1.1.rst`); `signoff run --record` on grade-final, with the bench's core clock now at exactly 0.909 ns, gave `SIGNOFF PASS table_xbar_1100: 28 passed` and moved only the workload window (2,850.6 to 4,668.6 ns) and power (72.91 mW, from 72.88), committed as a76d57c. The two release commands, `make signoff RELEASE=1` and `make signoff-1100 RELEASE=1`, ran side by side in a fresh clone and ended on their own with exit 0 after 112 and 108 minutes, their rebuilt layouts byte-equal to the recorded ones. Its timing, layout, power grid, DRC, LVS, equivalence, constraints, bench, coverage and mutants pass, and so do the project's own checks (utilization 48.03 %, densest bin 54.5 %, scan chains and shift, SLVT and banned cells, clock insertion 278 to 329 ps with 51.4 ps of skew, and the bump shift study of that time). Routed, it has 7,408.6 um2 of cell area and draws 72.9 mW in the workload. Its hand-off views are read in `runs/handoff-1.1.rst`; its LEF is byte-equal to release 1.0's. Paths and power that involve the SRAMs are estimates in both grades, because the SRAM has a typical timing view only. At the new study position 37.5 um along and 27.34 um across, its VSS drop is 5.15 % at bank 0, over the limit (`runs/bumps-1.2.rst`).

The eight-bank derivative is **signed off** by the sign-off command: `signoff run signoff/table_xbar_8bank.toml --record` on derivative-final gave `SIGNOFF PASS table_xbar_8bank: 28 passed` (`runs/derivative-8bank.rst`). Its timing, layout, power grid, DRC, LVS, equivalence, constraints, bench, coverage and mutants pass, and so do the project's own checks: utilization 48.00 %, densest bin 46.4 % after the first global placement and 54.0 % after placement, 17 scan chains and their shift simulation on its own netlist, SLVT 1.0 % with no banned cell, clock insertion 357 to 409 ps with 51.4 ps of skew over registers and SRAMs, and the bump shift study at all 22 positions under 3 % (worst 2.89 % on VDD). Routed, it has 6,723.2 um2 of cell area and draws 55.9 mW in its workload. Its hand-off views, named `table_xbar_8bank`, and a chip netlist holding one cell of each size are read in `runs/handoff-1.2.rst`. In the release run of commit 6db9f73 (`make release` in a fresh clone, all three configurations side by side), `make signoff-8bank RELEASE=1` ended on its own with exit 0 after 2 hours 49 minutes: its layout rebuilt byte-equal, `SIGNOFF PASS table_xbar_8bank: 29 passed` under `--release` with its record check, every own check passing and its bump study equal row for row to derivative-final's (`runs/release-1.2.rst`).

![layout of the 1.1 GHz grade](doc/layout-1100.png)

The grade's routed block of run grade-final, drawn the same way (`make picture-1100`): the same die, SRAM places and pins as release 1.0, with the units in the same bands.

![layout of the eight-bank derivative](doc/layout-8bank.png)

The derivative's routed block of run derivative-final, drawn the same way (`make picture-8bank`): four banks along each long edge as two mirrored pairs, the key crossbar in the first pair's channel, the entry queue and merge units in the second's, the west band wider than release 1.0's and the result crossbar to the east.

The bench of release 1.0 failed the grade on one run, `+test=entry +reg_period_ns=1.3` (a stress run at a register period outside the port's range of 8 ns or more), whose entry acknowledge bound left out the register controller's wait for the previous acknowledge to fall and was loose elsewhere (design review rows B1 to B5). The specification now adds up a register transfer's time from its stated steps (plan, section Transfer time), and the bench checks every register transfer of every run against the least and greatest edge that those steps give, computed from the transfer's own clock edges; with it the run passes at both core clocks, and `make transfer-time-proof` shows the check failing, with its own message, on copies of the RTL and model whose controller starts a cycle late, whose core acknowledge rises a cycle late, whose register domain sees the acknowledge a cycle early, or whose queue head waits a grant cycle longer.

## Release 1.3: the supply grid ECO of the ten-bank layouts

Release 1.2's bump shift study read 4.95 % of VSS drop at bank 0 of release 1.0's frozen block (4.96 % on its ECO, 5.15 % on the grade) with the chip's bump map moved 37.5 um along and 27.34 um across. Sign-off's current map showed the cause (`runs/grid-eco-1.3.rst`, Diagnosis): the study fed each M9 strap to 0.9 um beyond the pad, and where that feed square ended inside a 1.5 um stretch of strap without a via at bank 0's keep-out edge, the drop solver's network of the strap came apart and the bank's current took a 43 um detour through one resistor. The study now feeds points half a strap width inside each pad, which alone gives 1.226 % at that position on the released frozen block (1.227 % on the ECO, 1.261 % on the grade), and takes more positions (plan, Supply grid ECO of the ten-bank layouts). The grid ECO, `flow/grid_eco.tcl` on each released final database, fills the via-free stretches of the three ten-bank layouts with 18 M8 joins across the SRAM keep-outs and 93 via arrays to M9, and changes nothing else; every input of the released builds is byte-equal to release 1.2's. Release 1.3 hands off the three changed layouts and the derivative as released. Figures from the runs of commit 9bca1e6's drawing (runs grid-final, eco-grid-final and grade-grid-final):

| Target | Limit | frozen block with the grid ECO (`table_xbar_grid`) | kit ECO with the grid ECO (`table_xbar_eco_grid`) | 1.1 GHz grade with the grid ECO (`table_xbar_1100_grid`) | Status |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS table_xbar_grid: 29 passed` (`--record`) | `SIGNOFF PASS table_xbar_eco_grid: 29 passed` (`--record`) | `SIGNOFF PASS table_xbar_1100_grid: 29 passed` (`--record`) | met |
| Frozen against the released final DEF | netlist, placement, base layers, clock tree, ports, pins, pin order, outline, M1 to M7 with their cuts | 22 of 22 items, 0 changes | 22 of 22 items, 0 changes | 22 of 22 items, 0 changes | met |
| Setup at SS / hold at FF | 0 ps | +60.9 (func), +99.7 (shift) / +6.9 ps, as released | +13.1 (func), +112.5 (shift) / +8.4 ps, as released | +31.0 (func), +65.2 (shift) / +11.0 ps, as released | met |
| Static IR drop at the drawn pins, each SRAM at 3 mW | 3 % | VDD 0.90 %, VSS 1.70 % (1.86 % released) | VDD 0.91 %, VSS 1.70 % (1.86 % released) | VDD 0.94 %, VSS 1.77 % (1.94 % released, worse rail) | met |
| Static IR drop with the chip's bump map anywhere over the block | 3 % | at most 2.14 % (VDD, bank 1, map moved 12.5 um along and 0 um across) at the 12 positions run of 40; the failing position of release 1.2 reads 1.21 % | not run on this drawing | not run on this drawing | **open**: study incomplete |
| Supply metal | M8, M9 and V8 only | M8 +61.8 um2 a net (+0.55 %), M9 unchanged, +48 VDD and +45 VSS via arrays | the same | the same | met |
| Power in the workload | | 68.77 mW (68.77 released) | 69.06 mW (69.06 released) | 72.91 mW (72.91 released) | |
| DRC in every window that holds a changed shape | every one of 26 read | 15 of 26 read (default draw, seeds 2, 3, 5, 6, 8), all passing | 4 of 26 in its default draw | 3 of 26 in the default draw | **open**: 10 windows unread |
| M8.S.8 in the same windows | must not rise | 1,151 to 1,158 (default draw), 1,241 to 1,248 (seed 2), 1,063 to 1,073 (seed 3) | 1,173 after, 1,163 before (default draw) | 1,142 after (default draw; the start was not counted) | **missed** |
| Kit ECO's own checks | | | 0 banned cells, 1.07 % of logic cells changed, no macro or pin moved, SLVT 1.5 %, 17 chains and shift, clock skew 43.3 ps | | met |

Release 1.3 is **not signed off as a release**: all three changed layouts are signed off, but the items below are open. The three changed layouts each gave SIGNOFF PASS with `--record` (`SIGNOFF PASS table_xbar_grid: 29 passed`, `table_xbar_eco_grid: 29 passed`, `table_xbar_1100_grid: 29 passed`), the `[frozen]` check among them, and every project check but the bump study passed on each (own checks of `make check-grid`, and on the kit ECO's the ECO's own checks against the frozen database). Their setup and hold equal the released figures to 0.1 ps, the kit ECO's 13.1 ps margin among them. Open: the bump shift study on every changed layout and the derivative (a partial run, under 3 % so far everywhere); 10 of the 26 DRC windows that hold a changed shape, which no run has read; the kit's M8.S.8, which rises by 7 to 10 markers in the windows read, against the requirement that it must not; and the release run, which has not run. It is started in a fresh clone with the lock beside it, by `make release-layouts`, then `make release-signoff` and then `make release-bumps`, each a target that ends on its own; the sign-offs run four side by side (about 9 GB each) and the studies four side by side at three cases each (about 3 GB a case), sized for 15 cores and 47 GB, and whether each ends within a working session has not been shown. The hand-off views of the three changed layouts were read against their starts' (`runs/grid-eco-1.3.rst`, Hand-off views): only GDS (M8, V8, M9), Liberty (at most 0.16 ps where compared value by value) and SPEF (at most 0.006 % more capacitance) differ, and the LEF now offers every M9 strap as a supply pin (integration notes, Supply). The released start layouts were rebuilt from a clean build folder on commit 13637e9, and their netlists and DEFs equal the recorded ones byte for byte; no input of their builds changed after it.

## Tools

The project needs the sign-off command `signoff`, and tools for synthesis, placement and routing, simulation and equivalence checking. `tools/README.rst` names them with their versions and the step each one runs. Pictures and the GDS merge use KLayout, and the testbench runs in Verilator.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage, mutants and the four-state reset check of the RTL for release 1.0 and for the derivative, then synthesis through global placement with the placement and floorplan checks, equivalence of the placed netlist with the RTL, the early sign-off of the constraints, and the grade's and the derivative's utilization after synthesis |
| `make gds` | the layout from synthesis to GDS, one database per stage under `build/table_xbar` |
| `make signoff` | the layout from a clean checkout, then side by side the frozen block's whole sign-off run with the project's own checks (utilization, density, scan chains, scan shift simulation, SLVT share, clock insertion and skew at registers and SRAMs, and the bump shift study) and the ECO with its sign-off (`make signoff-eco`); `RECORD=1` writes `runs/signoff.csv`, `RELEASE=1` judges the release bars |
| `make eco` | the kit update (banned cells, layer RC and extraction rules written by `flow/kit_update.tcl`) and the ECO of the frozen database by `flow/eco.tcl`, under `build/table_xbar_eco` |
| `make signoff-eco` | the ECO's sign-off (`signoff/table_xbar_eco.toml`, the same limits with the new extraction rules and a frozen table) and its own checks (banned cells, changed cells, moved macros and pins, the new extraction rules, SLVT share, scan chains and shift, clock tree, bump shift study) |
| `make check-bumps` | the bump shift study alone: the drop with the chip's bump map moved over the block, one power and drop run of sign-off for each of 22 positions, `BUMP_JOBS` at a time (by default from the cores and memory, for four studies side by side) |
| `make mutant-proof` | outside CI, the proof that the surviving control mutant changes no output, and that the same stuck-at in the first pass does (`runs/mutant_proof.rst`) |
| `make transfer-time-proof` | outside CI, the bench's twelve runs at 1.0 and 0.909 ns on the RTL and on four copies of the RTL and model with one register transfer timing change alike in both; the unchanged copy must pass every run and each changed copy must fail the transfer time check at both clocks (`runs/release-1.1.rst`) |
| `make handoff`, `make handoff-eco` | after the matching sign-off run, the hand-off views of the frozen block or of the ECO: GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and the SDC of both modes |
| `make gds-1100`, `make picture-1100`, `make signoff-1100`, `make handoff-1100` | the same for the 1.1 GHz grade, under `build/table_xbar_1100` with its own design file, constraints and late-release kit files (`flow/table_xbar_1100/config.mk`); `make signoff-1100` runs the grade's sign-off and the project's own checks on it, `RECORD=1` and `RELEASE=1` as above |
| `make check-utilization-1100` | in CI, the grade's synthesis and its starting utilization in release 1.0's core |
| `make gds-8bank`, `make picture-8bank`, `make signoff-8bank`, `make handoff-8bank` | the same for the eight-bank derivative, under `build/table_xbar_8bank` with its own design file, constraints, settings and late-release kit files (`flow/table_xbar_8bank/config.mk`) |
| `make check-utilization-8bank`, `make bench-8bank`, `make reset-xcheck-8bank` | in CI, the derivative's synthesis and starting utilization, and its bench, coverage, mutants and reset check |
| `make release-layouts`, `make release-signoff`, `make release-bumps` | release 1.3's release run, three targets that each end on their own: the four released start layouts and the three grid ECOs built, each on its share of the cores; the three grid ECOs and the derivative signed off side by side under `RELEASE=1` with their own checks but the bump study; and their four bump shift studies side by side, `RELEASE_BUMP_JOBS` cases each. Logs in `build/release-*.log` |
| `make gds-grid`, `make signoff-grid`, `make handoff-grid` | the grid ECO of release 1.0's frozen block (`flow/grid_eco.tcl`) under `build/table_xbar_grid`, its sign-off (`signoff/table_xbar_grid.toml`) with its own checks and bump study, and its hand-off views; `-eco-grid` and `-1100-grid` do the same for the kit ECO and the grade (`check-grid-cells` adds the kit ECO's own checks) |
| `make path-slack` | setup slack at SS between named groups of cells on a sign-off run's extraction (`SIGNOFF_OUT`), by default the derivative's compare to merge and merge to action read paths |
| `make release-floorplan` | writes release 1.0's die, core, SRAM places and pins into the grade's settings from release 1.0's floorplan |

Stages are redone when the content of their inputs changes. `build/` is a working folder and is never committed.

## Contents

| Folder | Content |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface, the design review and the integration notes |
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | the reference model and the self-checking testbench |
| `constraints/` | the constraints of the `func` and `shift` modes |
| `flow/` | the layout flow by stage, with the block's settings in `flow/table_xbar/`, the grade's in `flow/table_xbar_1100/` and the derivative's in `flow/table_xbar_8bank/` |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and the records of the runs that decided something |
| `tools/` | everything that names a particular tool |

## Status

The RTL was frozen again at commit 59f0453 after the second review of the specification (`runs/rtl_freeze.rst`), and the 1.1 GHz grade uses it unchanged. The eight-bank derivative adds only its own top, `rtl/table_xbar_8bank.sv`; every other RTL file is byte-equal to release 1.1's (commit 5f234ed). An RTL change from here on needs a reason from a report, a review or a failing test.

Closed: the specification and design review (rows R1 to R9, F1 to F6, S1, S2, L1, G1 to G5, B1 to B5 and D1 to D6), the reference model, the RTL at full size, the testbench with fourteen tests in twelve runs, the register port among them at its 8 ns period and, as stress runs outside the port's range (plan, Clocks, resets and modes), at 1.3, 2.0, 3.1 and 5.3 ns, with every register transfer's time checked against the specification (100 % line and branch coverage and 30 of 30 mutants caught at both core clocks), the bad inputs that the transfer time check is seen to fail on (`make transfer-time-proof`), the proof that the one surviving control mutant changes no output (`make mutant-proof`), the four-state reset check, constraints by mode, the flow to GDS with scan and a supply grid that holds the drop at the drawn pins, the release sign-off of the frozen block and of the ECO for the kit update, the hand-off views of both, for the 1.1 GHz grade its configuration, plan, layout, timing closure at 909 ps, release sign-off and hand-off views, and for the eight-bank derivative its top, configuration, plan, bench runs on eight banks (100 % coverage, 30 of 30 mutants), layout in 24,522 um2, sign-off with `--record`, own checks, bump shift study at 22 positions with the feeds of that time and hand-off views; for release 1.3, the diagnosis of release 1.2's 4.95 % case, the corrected bump shift study seen to fail on a bad input, the grid ECO of the three ten-bank layouts with the sign-off of the frozen block's and the kit ECO's changed layouts, their own checks and hand-off views, the derivative's compare to merge and merge to action read slacks on sign-off's extraction, and the LEF that offers every M9 strap as a supply pin. The released configurations' synthesized netlists, floorplan and power grid databases rebuilt byte-equal after the last shared flow change, their pictures redraw byte-equal, and their 24 bench logs at 1.0 and 0.909 ns are equal line for line to those before the bench took the derivative's defines. Sign-off's size check passes on all seven configurations at the planned cell counts of the locked limits (48,000 for the ten-bank layouts, 43,500 for the derivative), on the synthesized netlists of their last sign-off (`runs/size-limits.rst`).

Open:

- the control mutant `u_scheduler.lookup_late[0]` stuck at 0 in the second pass of the grant loop is caught by no test; `make mutant-proof` proves that it changes no output, and the mutant check's own proof of it finishes in some runs (20 of 20 in control logic) and not in others (19 of 20, as in the release run);
- the densest bin at placement is 54.8 % in release 1.0 and 54.5 % in the grade, at the south edge of the west band and at the input buffers along the west edge, which the spreading after placement cannot move west of the core edge;
- the drawn M8 breaks the kit's M8.S.8 (1,151 markers in the sampled windows of the release run, 1,125 of them between the rail straps), because the rails' via landings on M8 stand 0.46 um apart under every M9 strap; the one drawing that meets the rule, M8 only under the M9 straps, read 3.44 % of drop, and sign-off does not judge the rule, since stock blocks break it too (`runs/flow6.rst`);
- release 1.2's study read 4.95 to 5.15 % of VSS drop on the three ten-bank layouts at one position, because its feed squares reached past the pad into a via-free stretch; with the corrected feeds the released layouts read 1.23 to 1.26 % there, but the corrected study has not been run on the released layouts, which release 1.3 replaces with the grid ECO
- the corrected bump shift study (32 positions, 8 lone-bank positions and the cases at half the step around every case above 2.5 %) has run only in part: 12 of 40 base positions on `table_xbar_grid` (worst 2.14 %), none on `table_xbar_eco_grid` and `table_xbar_1100_grid`, and 20 (10 of the 40 base positions and 10 at half the step) cases on the derivative (worst 2.98 % on VDD at bank 1, a narrow peak whose cause has not been read from the maps); where copies may sit is therefore not yet shown for any layout of release 1.3
- sign-off's DRC has read 16 of the 26 windows that hold a changed M8, M9 or V8 shape (15 on `table_xbar_grid`); the other 10 are open, since each seed's draw of 60 windows weighted by signal wiring reads 0 to 4 of them
- the grid ECO's joins raise the kit's M8.S.8 count in the windows read (1,151 to 1,158 in the default draw, +7 and +10 at seeds 2 and 3), which the requirements say must not rise: any M8 join at the rails' 0.27 um pitch stands 0.05 um from its neighbours, and M8.S.8 asks 1 um; sign-off does not judge the rule (stock blocks break it), and no drawing that fills the via-free stretches without it was found
- release 1.3's release run (`make release-layouts`, `make release-signoff`, `make release-bumps` in a fresh clone) has not run
- the drop assumes the chip's bump map as the integration notes give it (rows 54.675 um apart, each rail's pads every 50 um along a row, 16 um pads); another map needs the study run again;
- the 1.0 GHz ECO's setup slack is 13.1 ps, the smallest margin of release 1.0;
- the grade's SDC view refers its port budgets to a register clocked up to 11 ps after the mean arrival on sign-off's parasitics (`runs/handoff-1.1.rst`);
- the transfer time check does not time a register transfer with a core or port reset asserted during it, the first transfer after one that a port reset cut off, or an entry operation queued while the queue may hold an operation of such a transfer (56 of 6,884 transfers in release 1.0's sign-off bench runs, 55 of 7,202 in the grade's and 56 of 7,141 in the derivative's, all in the reset runs); each run prints its counts;
- the derivative's bench checks tables, entry operations, ID and BANK_ROLE for banks at and above the bank count in runs of its own (`absent_banks`, `aliases`), which release 1.0's and the grade's run lists do not hold, since those lists had to stay unchanged; on eight banks, action words 2 and 3 are reached only in way 0, since no legal eight-bank table has four action words in two ways;
- the derivative's workload reads less key data than release 1.0's, so its power is not a like-for-like comparison with release 1.0's;
- in the release run of commit 6db9f73 the release commands of release 1.0 and the grade passed their sign-offs with record checks and every own check but the bump study, which was stopped when it started, because their layouts fail it at one position and its twelve cases at a time would have outrun the working session; `make release` therefore ended with status 2 (`runs/release-1.2.rst`);
- results depend on the router's thread count (eight in `make`).
