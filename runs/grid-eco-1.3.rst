grid-eco-1.3: the drop at 37.5 um along and 27.34 um across, and the supply grid ECO
=====================================================================================

With the chip's bump map moved 37.5 um along and 27.34 um across the rows, the bump shift study of release 1.2
read 4.95 % on VSS at bank 0 of release 1.0's frozen block (4.96 % on its ECO, 5.15 % on the grade), against
3 %. The record of that run put it down to bank 0's current running about 40 um down its three M9 straps to the
middle row's pad. The other cases do not fit that: at 0 um along and 27.34 um across one of those straps is fed
by the same pad and the drop is 1.63 %, and at 37.5 um along and 13.67 um across all three are fed from a pad
14 um further south and the drop is 1.79 %. This record finds the cause from sign-off's current and voltage
maps of the three cases, corrects the study, and judges the supply grid ECO that release 1.3 hands off.

Diagnosis
---------

All runs here are one power and drop run of sign-off on release 1.0's frozen block (final DEF 06c742b8), each
with the feed points that the study of commit 4a9a2de gave it. Bank 0 is the north bank at x 80.78 to 97.50
um, y 65.18 to 107.18 um, its keep-out 1 um wider; its VSS straps on M9 lie at x 83.68, 89.48 and 95.28 um.

================= ======================================================= =========== ============================
Map moved (um)    feed points on bank 0's VSS straps                      VSS drop    bank 0 VSS (worst pin)
================= ======================================================= =========== ============================
37.5, 27.34       all three, y 46.68 to 62.68 um (pad of the middle row)  4.948 %     34.6 mV
0, 27.34          only x 95.28, y 46.68 to 62.68 um                       1.634 %     11.4 mV
37.5, 13.67       all three, y 33.01 to 49.01 um                          1.789 %     12.5 mV
================= ======================================================= =========== ============================

In the failing case every other bank reads 5.5 to 8.4 mV. So the one bank whose straps are fed closest, 2.5 um
below its keep-out, reads three times the drop of the cases where they are fed further away.

The grid along that path is whole: each M9 strap is one shape from the die's south edge to its north edge, and
both nets pass the grid check. Along each strap the vias to M8 stand every 0.54 um over the rows (one on each
rail strap of the strap's net) and every 0.77 um over the SRAM (one on each SRAM strap of that net). At the
inner edge of each bank row there is a gap: the rail straps stop at the keep-out, so the last via below bank 0
is at y 63.72 um and the first over it at 65.23 um, 1.51 um with no via (1.68 um at the south row, 43.68 to
45.36 um).

Sign-off's drop solver meshes each strap into nodes at its vias and at its feed squares, and ``ir/VSS.current.csv``
holds the current of each resistor of that mesh. Sign-off makes each feed point a square as wide as the strap
(1.8 um), centred on the point. The study put the last point of each strap at the pad's north end, y 62.68 um,
so its square reached y 63.58 um, 0.9 um beyond the pad and into the last rail's via row at 63.18 um.

- Failing case: the mesh of each of bank 0's three straps has no resistor between its nodes at 63.72 um and
  65.23 um. The node at 63.72 um joins only nodes inside the last feed square. The part of the strap over the
  bank reaches the feeds through one resistor from its node at 106.70 um to one at 63.18 um, 43.5 um long,
  which carries 2.893, 2.901 and 2.890 mA on the three straps: the bank's ground current runs up the strap
  to the bank's far edge and back down in one resistor.
- 0 um along and 37.5 um / 13.67 um: the resistor between 63.72 and 65.23 um is there on every strap, and
  carries 2.878 mA and 2.359 mA on the strap at x 83.68 um.
- Moving the failing map by half a micron or one micron across gives 1.098 % (26.84 um), 1.189 % (27.84 um)
  and 1.225 % (28.34 um) on VSS. The 4.95 % is a peak well under a micron wide.

The cause is therefore not the current's path in the metal, which is whole and short, but the solver's mesh,
which came apart where a feed square ended inside a strap's via-free stretch. Two things of the project's own
made that possible, and both are mended:

- the study fed each strap up to 0.9 um beyond the pad. The study now puts its points half a strap width
  inside each end of the pad, so that sign-off's squares lie on the pad; at the failing position that alone
  gives 1.226 % (1.225 % on VSS and 0.871 % on VDD, bank 5);
- the grid leaves 1.5 um of every M9 strap with no via at the banks' inner edges. The grid ECO below fills it.

Runs of the three cases with the corrected feeds on the released frozen block: 1.226 % (37.5, 27.34), 1.453 %
(0, 27.34) and 2.009 % (37.5, 13.67, VDD at bank 6). On the ECO and on the grade, the failing position with the
corrected feeds reads 1.227 % and 1.261 % (VSS, bank 5).

The study corrected
-------------------

``scripts/bump_shift.py`` places each strap's feed points half a strap width inside the ends of the pad, and
leaves out a strap that the pad covers by less than the strap's width along it. The study now takes one period
along the rows in eighths (6.25 um) at each quarter of a row spacing across (0, 13.67, 27.34 and 41.01 um):
32 positions. The two positions that uncover a lone bank, 14.14 and 39.14 um along, are taken at each quarter
across too, and around every case above 2.5 % the cases at half the step (3.125 um along, 6.83 um across) are
added, in two rounds. The study's make target also failed to fail before: its last line piped the table into a
file, so a case over the limit left the target's status at zero, and the release 1.2 records that said the
released release commands fail the study were wrong about the command's status. The target now ends with the
table's own status.

The study was seen to fail on a bad input: ``tests/cases/bump_study_bad_grid.tcl`` writes a copy of release
1.0's frozen layout in which bank 0's VSS stacks from its M4 stripes stand on the lowest stripe only (162 of
165 cuts removed), and ``make check-bumps BUILD=build/bump_bad BUMP_STEPS="--x-steps 1 --y-steps 1"
BUMP_SHIFTS=37.5,13.66875 BUMP_REFINE=100`` on it ended with status 2:

::

      dx um   dy um   VDD %   VSS %  worst place
       0.00    0.00   0.927  25.424  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)  over the limit
      37.50   13.67   2.009  25.406  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)  over the limit
    make: *** [Makefile:324: check-bumps] Error 1

Where a case's time goes
------------------------

In a case of 15.3 minutes on one core, four cases side by side: reading the layout and extraction 1.7
minutes, the workload on the final netlist 6.8 (Verilator build 3.6, run 3.2), the power analysis 3.8, and the
grid check and drop of both rails 3.3. The power run is thus two thirds of a case, and it is the same in every
case of a layout. Sign-off has no setting that takes an earlier run's power, and each run empties its folder
first. Sharing it would mean running sign-off's drop script outside sign-off with other sources, which would no
longer be sign-off's drop, so each case stays a whole power and drop run.

The grid ECO
------------

``flow/grid_eco.tcl`` runs on each released final database. Every rail position that crosses an SRAM
keep-out clear of the SRAM and of the SRAM's own M8 straps (with the 0.04 um spacing of M8) gets its 0.22 um M8
strap back across the keep-out, on the rail's net and position, so that it joins the rail straps on both
sides, and each M9 strap of that net that lies wholly over the join gets the rails' via array (18 cuts). These
are the three rail positions inside each keep-out's inner band, at each of the three keep-out groups of each
row: 18 joins and 93 via arrays on each of the three layouts. No M9, no via below M8 and no cell changes.

The first drawing (commit d5dd3cc) also put a full via array under the six M9 straps that cross a join's
meeting with a rail strap, 99 arrays in all. Sign-off's DRC at ``--seed 3`` failed it (run grid-drc-s3-first): 22 V8.S.1-2 markers, where the new array stood beside the rail's own partial array under the
same strap at another cut offset, and 3 M8.S.5 markers in a window that held the join but not the rail strap
beyond it, where the new array's landing stood out of the join's end and cut its 0.22 um end edge into two
edges of 90 nm beside the rails' 50 nm gaps. Neither rule is one that stock blocks break. The drawing of
commit 9bca1e6 leaves those six straps with the rail's partial array as released; every one of the 93 new
arrays lies more than 60 nm from every array of the start. Every figure below but the first table's is of this drawing.

The joins were judged on release 1.0's frozen block with the study's old feeds, so that the failing case is
the same input (first drawing, 99 arrays):

================= ================ ================ ================================
Map moved (um)    released VSS     with the joins   worst of the two rails, joined
================= ================ ================ ================================
37.5, 27.34       4.948 %          1.294 %          1.294 % VSS, bank 0
0, 27.34          1.634 %          1.373 %          1.373 % VSS, bank 5
37.5, 13.67       1.789 %          1.656 %          1.939 % VDD, bank 6 (2.200 % before)
================= ================ ================ ================================

With the joins the mesh of bank 0's straps runs through 63.72, 64.26, 64.80 and 65.23 um in the failing case,
and the 43.5 um resistor carries 0.65 mA. The joins also carry current sideways along the banks' inner edges,
which takes 0.26 % off the drop at 0/27.34 and 0.26 % off VDD at 37.5/13.67.

The drawing of commit 9bca1e6 with the corrected feeds, in the study of ``table_xbar_grid`` (worst of the two
rails, against the released frozen block with the same feeds):

================= ========================== ========================
Map moved (um)    released, corrected feeds  grid ECO
================= ========================== ========================
37.5, 27.34       1.226 % VSS, bank 5        1.212 % VSS, bank 5
0, 27.34          1.453 % VSS                1.423 % VSS, bank 5
37.5, 13.67       2.009 % VDD, bank 6        1.778 % VDD, bank 6
================= ========================== ========================

Sign-off of the changed layouts
-------------------------------

The four start layouts, release 1.0's frozen block, its kit ECO, the grade and the derivative, were built from
an empty build folder on commit 13637e9 on a new machine, and their final DEFs (06c742b8..., 0a5c2876...,
b92b0e2a..., d9ce9eba...) and final netlists (4ffb412f..., bd96456a..., 672b6abe..., 2888f998...) equal release
1.2's record byte for byte. No input of their stages changed after that commit: later commits changed the grid
ECO's own script, the Makefile's recipes, scripts of the project's own checks and documents.

Each changed layout was built from clean on commit 9bca1e6 (``make gds-grid``, ``make gds-eco-grid``,
``make gds-1100-grid``, each after its start layout rebuilt byte-equal to its recorded DEF and netlist) and
signed off with ``signoff run signoff/NAME.toml ... --record`` at ``-j 2``. Final DEFs (sha256): ``table_xbar_grid`` 56955423b6ac1f3a..., ``table_xbar_eco_grid`` a4e3243014f2d694...,
``table_xbar_1100_grid`` f061a9c2668297ea....

``table_xbar_eco_grid`` (run eco-grid-final)::

    PASS  frozen       22 of 22 items passed, 538 s
    PASS  ir           2 of 2 items passed, 2889 s
            note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 29 pin shapes on M9
    PASS  slack        42 of 42 items passed, 3103 s
    PASS  drc          3 of 3 items passed, 7303 s
            note: the deck ran on 60 of the die's 297 windows; --seed draws others
            note: 111819 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PASS table_xbar_eco_grid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``table_xbar_grid`` (run grid-final)::

    PASS  frozen       22 of 22 items passed, 525 s
    PASS  slack        42 of 42 items passed, 3474 s
    PASS  ir           2 of 2 items passed, 4566 s
            note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 29 pin shapes on M9
    PASS  drc          3 of 3 items passed, 7293 s
            note: the deck ran on 60 of the die's 297 windows; --seed draws others
    SIGNOFF PASS table_xbar_grid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``table_xbar_1100_grid`` (run grade-grid-final): ``SIGNOFF PASS table_xbar_1100_grid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``; its frozen table passed 22 of 22 items with 0 changes each, and ``drc`` passed with 117,866 markers in rules that stock blocks break.

The frozen table's 22 items report 0 changes each: netlist, placement, base layers, clock tree, ports, pins,
pin order, outline, and M1 to M7 with V1 to V7. The kit ECO's 13.1 ps of setup margin is unchanged
(+13.107 ps before and after), and the extraction puts 0.006 % more capacitance on the signal nets (140.088 against 140.079 pF).

Before and after, each against its start (sign-off's figures of the released run and of the run above):

============================== ======================= ======================= =======================
Figure                         frozen block            kit ECO                 1.1 GHz grade
============================== ======================= ======================= =======================
drop at the drawn pins, VDD    0.91 % / 0.903 %        0.91 % / 0.906 %        1.94 % worse rail / 0.940 %
drop at the drawn pins, VSS    1.86 % / 1.697 %        1.86 % / 1.701 %        1.94 % worse rail / 1.771 %
study's worst (see below)      see below               see below               see below
setup func / shift at SS       +60.9 / +99.7 ps,       +13.1 / +112.5 ps,      +31.0 / +65.2 ps, now +31.0 / +65.2
                               unchanged               unchanged
hold at FF                     +6.9 ps, unchanged      +8.4 ps, unchanged      +11.0 / +11.0 ps
power in the workload          68.768 / 68.769 mW      69.061 / 69.062 mW      72.910 / 72.911 mW
signal wire capacitance        130.819 / 130.828 pF    140.079 / 140.088 pF    144.485 pF after
M8 area, each net              11,210.05 / 11,271.85   the same                the same
                               um2 (+61.80, +0.55 %)
M9 area, VDD and VSS           8,660.52 and 8,857.35   the same                the same
                               um2, unchanged
via arrays M8 to M9, VDD / VSS 7,768 / 8,135, then     the same                the same
                               7,816 / 8,180
DRC windows with changed       3 of 26 in the default  4 of 26 in the default  3 of 26 in the default draw
shapes read                    draw; see below         draw
M8.S.8 in the default draw     1,151 / 1,158           see below               1,142 after
============================== ======================= ======================= =======================

Figures before the slash are the start's (release 1.0's record and the release runs of the README, the
capacitance from ``--only parasitics`` runs on the start layouts of this session), after it the changed
layout's; M8 and M9 areas and via arrays are from ``scripts/supply_area.py`` on the DEFs (overlaps of one net
counted once).

The project's own checks
------------------------

On ``table_xbar_grid`` (``make check-grid`` without the study): utilization 48.00 %, densest bin 54.8 %, 17
scan chains (16 of 504 flops and one of 83) and their shift simulation (17 passed, 0 failed), SLVT 3.1 %
(1,506 of 48,915 cells), clock insertion at registers 405.3 to 436.5 ps and 43.4 ps of skew over registers
and SRAMs on the run's parasitics; every check passed.

On ``table_xbar_eco_grid``, the kit ECO's own checks against the frozen database: 0 banned instances, 516 of
48,097 logic cells changed (1.07 %: 483 resized, 33 moved, 431 added), no macro moved, 0 of 1,708 pins moved,
SLVT 1.5 % (735 of 49,346) with no banned cell, the 17 chains and their shift simulation (17 passed, 0 failed),
and clock insertion 408.8 to 440.8 ps with 43.3 ps of skew; every check passed, with the same figures as the
kit ECO's own database, since the grid ECO changes no cell.

On ``table_xbar_1100_grid`` (``make check-grid BLOCK=table_xbar_1100`` without the study): utilization
48.03 %, densest bin 54.5 %, the 17 chains and their shift simulation (17 passed, 0 failed), SLVT 1.2 % (562 of
48,139) with no banned cell, clock insertion at registers 278.2 to 322.0 ps and 51.4 ps of skew over registers
and SRAMs on the run's parasitics; every check passed.

DRC windows
-----------

Sign-off's DRC reads 60 of the die's 297 windows of 9.726 x 9.941 um, drawn from the top's name and the seed
and weighted by signal wiring, which the grid ECO leaves alone; the changed layouts are read in their start's
windows. The 111 changed shapes (18 joins, 93 via arrays) lie in 26 windows, the same on all three layouts,
whose M8, M9 and V8 are equal shape for shape (their special nets' M8 and M9 lines have one hash). Windows
read, by ``scripts/drc_windows.py START_DEF CHANGED_DEF DRC_FOLDERS``, each run ``signoff run
signoff/NAME.toml ... --only drc --seed N`` with its own ``--out`` on the drawing of commit 9bca1e6:

========== ===================== =============================================================================
Window     lower left (um)       read by
========== ===================== =============================================================================
col 8 r 4  77.81, 39.76          not read
col 9 r 4  87.53, 39.76          seed 3
col 10 r 4 97.26, 39.76          seed 3, seed 5
col 11 r 4 106.99, 39.76         seed 3
col 12 r 4 116.71, 39.76         not read
col 13 r 4 126.44, 39.76         not read
col 14 r 4 136.16, 39.76         not read
col 15 r 4 145.89, 39.76         not read
col 17 r 4 165.34, 39.76         grid-final, eco-grid-final and grade-grid-final (default draw), seed 2
col 18 r 4 175.07, 39.76         seed 2
col 19 r 4 184.79, 39.76         not read
col 20 r 4 194.52, 39.76         not read
col 21 r 4 204.25, 39.76         not read
col 8 r 6  77.81, 59.65          seed 3
col 9 r 6  87.53, 59.65          seed 6
col 10 r 6 97.26, 59.65          not read
col 11 r 6 106.99, 59.65         seed 2
col 12 r 6 116.71, 59.65         seed 5
col 13 r 6 126.44, 59.65         eco-grid-final (default draw)
col 14 r 6 136.16, 59.65         seed 5
col 15 r 6 145.89, 59.65         not read
col 17 r 6 165.34, 59.65         grid-final, eco-grid-final and grade-grid-final (default draw)
col 18 r 6 175.07, 59.65         seed 2
col 19 r 6 184.79, 59.65         not read
col 20 r 6 194.52, 59.65         grid-final, eco-grid-final and grade-grid-final (default draw)
col 21 r 6 204.25, 59.65         seed 6
========== ===================== =============================================================================

Seeds 2, 3, 5, 6 and 8 ran on ``table_xbar_grid``; every run above passed ``drc`` (0 violations; seed 3 also read
the windows in which the first drawing failed). 16 of the 26 windows have been read, 15 of them on
``table_xbar_grid``; 10 are open. Each run reads 60 windows weighted by signal wiring, and these windows, over
the SRAM keep-outs' inner bands, hold little of it: of 10 seeds tried on this layout, the draws read 0 to 4
changed windows each (seeds 4, 7 and 10 none new). Seeds 6 and 8 were chosen
because their window files, written at the start of a run, held windows not read before (columns 9 and 21 of
row 6, column 21 of row 4); runs of other seeds whose windows held none new were stopped and are not counted. The windows read on the frozen
block's layout hold the same M8, M9 and V8 as the other two layouts, but their signal wiring below differs
(the ECO's slightly, the grade's wholly), so a window read on one layout is not a read of the others.

M8.S.8, which sign-off counts among the rules that stock blocks break and does not judge, counted in
``drc/violations.txt`` of runs in the same windows (the same seed on the start and on the changed layout):

============================== ========== ========== =====================================================
Windows                        before     after      where the new markers lie
============================== ========== ========== =====================================================
default draw, frozen block     1,151      1,158      +7: gaps between the joins and the rail straps beside
                                                     them (0.05 um), and between the SRAM's M8 strap and
                                                     the lowest join (0.206 um)
seed 2, frozen block           1,241      1,248      +7, the same kind
seed 3, frozen block           1,063      1,073      +10, the same kind
default draw, kit ECO          1,163      1,173
============================== ========== ========== =====================================================

The count rises, against the requirement that it must not. Every join is a 0.22 um strap at a rail position,
0.05 um from the strap at the next position, as every rail is over the logic, and M8.S.8 asks 1 um beside any
M8 edge of 1 um or more: any M8 that fills a band of 1.5 um at the rails' 0.27 um pitch for both nets breaks it.
This is an open miss of the drawing (see the README). The "before" counts come from runs of the start layouts
with the same seed (``signoff run signoff/table_xbar.toml --only drc --seed N``), whose windows equal the
changed layout's run window for window; the default draw's "before" is release 1.0's record of the same
windows.

Bump shift study
----------------

Each case is one run of ``signoff run CASE.toml ... --only power,ir -j 1`` with the case's own ``--out``, the
cases that ``scripts/bump_shift.py`` writes for ``make check-grid-bumps`` (``make check-bumps`` for the
derivative), and the table is the script's ``--collect 3`` over the cases that have a report. Under the
machine's load of this session a case took 20 to 30 minutes; with three sign-offs and their DRC runs beside
them, only part of the study ran before this record was written. The full study of each layout is open: it is
part of ``make release-bumps`` (see the README).

``table_xbar_grid``, 12 of the 40 base positions (worst of the two rails at each):

::

      dx um   dy um   VDD %   VSS %  worst place
       0.00    0.00   0.919   1.695  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
       6.25    0.00   1.081   2.068  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      12.50    0.00   2.137   1.924  VDD gen_bank[1].u_bank.u_sram.u_ram (125.864, 86.352)
      18.75    0.00   1.385   1.915  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      25.00    0.00   0.945   2.092  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      31.25    0.00   1.093   1.600  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
      37.50    0.00   2.015   1.562  VDD gen_bank[6].u_bank.u_sram.u_ram (125.864, 23.328)
      43.75    0.00   1.585   1.553  VDD gen_bank[5].u_bank.u_sram.u_ram (89.144, 23.328)
       0.00   13.67   1.064   1.833  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
      37.50   13.67   1.778   1.686  VDD gen_bank[6].u_bank.u_sram.u_ram (125.864, 23.328)
       0.00   27.34   0.986   1.423  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      37.50   27.34   0.860   1.212  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)

``table_xbar_eco_grid`` and ``table_xbar_1100_grid``: no case of this drawing has run. The ECO's grid is the frozen
block's, and release 1.2's study read the ECO at most 0.01 % above the frozen block at its worst positions;
the grade draws 6 % more power and read up to 0.2 % above. Neither is a reading of those layouts.

The derivative (layout as released), 20 (10 of the 40 base positions and 10 at half the step) cases:

::

      dx um   dy um   VDD %   VSS %  worst place
       0.00    0.00   2.389   1.590  VDD u_xbar.gen_bank[4].u_bank.u_sram.u_ram (95.678, 23.328)
       6.25    0.00   2.063   1.908  VDD u_xbar.gen_bank[3].u_bank.u_sram.u_ram (187.856, 77.952)
      12.50    0.00   2.155   2.093  VDD u_xbar.gen_bank[0].u_bank.u_sram.u_ram (95.678, 77.952)
      15.62    0.00   2.164   2.068  VDD u_xbar.gen_bank[0].u_bank.u_sram.u_ram (95.678, 77.952)
      18.75    0.00   2.979   1.951  VDD u_xbar.gen_bank[1].u_bank.u_sram.u_ram (132.398, 77.952)
      21.88    0.00   2.130   2.012  VDD u_xbar.gen_bank[0].u_bank.u_sram.u_ram (95.678, 77.952)
      25.00    0.00   2.125   1.884  VDD u_xbar.gen_bank[0].u_bank.u_sram.u_ram (95.678, 77.952)
      31.25    0.00   2.295   2.012  VDD u_xbar.gen_bank[7].u_bank.u_sram.u_ram (187.856, 23.328)
      37.50    0.00   2.402   1.751  VDD u_xbar.gen_bank[4].u_bank.u_sram.u_ram (95.678, 23.328)
      40.62    0.00   2.447   1.627  VDD u_xbar.gen_bank[4].u_bank.u_sram.u_ram (95.678, 23.328)
      43.75    0.00   2.925   1.619  VDD u_xbar.gen_bank[5].u_bank.u_sram.u_ram (132.398, 23.328)
      46.88    0.00   2.411   1.618  VDD u_xbar.gen_bank[4].u_bank.u_sram.u_ram (95.678, 23.328)
      15.62    6.83   2.170   1.875  VDD u_xbar.gen_bank[0].u_bank.u_sram.u_ram (95.678, 77.952)
      18.75    6.83   2.953   1.883  VDD u_xbar.gen_bank[1].u_bank.u_sram.u_ram (132.398, 77.952)
      21.88    6.83   2.145   1.868  VDD u_xbar.gen_bank[3].u_bank.u_sram.u_ram (187.856, 77.952)
       0.00   13.67   2.173   1.649  VDD u_xbar.gen_bank[4].u_bank.u_sram.u_ram (95.678, 23.328)
       6.25   13.67   2.132   1.893  VDD u_xbar.gen_bank[3].u_bank.u_sram.u_ram (187.856, 77.952)
      40.62   47.84   2.109   1.842  VDD u_xbar.gen_bank[0].u_bank.u_sram.u_ram (95.678, 77.952)
      43.75   47.84   2.858   1.845  VDD u_xbar.gen_bank[1].u_bank.u_sram.u_ram (132.398, 77.952)
      46.88   47.84   2.075   1.846  VDD u_xbar.gen_bank[0].u_bank.u_sram.u_ram (95.678, 77.952)

The derivative's worst so far is 2.979 % on VDD at bank 1, map moved 18.75 um along, under the 3 % limit. It is
a narrow peak: 3.125 um either side along it reads 2.13 to 2.16 %, and half a step across 2.953 %; the same
shape repeats 25 um along (2.925 % at 43.75 um, bank 5). Its cause has not been read from the maps. If, like the
4.95 % case, it comes from a feed at a via-free stretch of a strap, the derivative has the same stretches and
no grid ECO. No case of the derivative is over 3 %, so its layout stays as released; its study is incomplete.

Hand-off views
--------------

``make handoff-grid`` and ``make handoff-eco-grid`` wrote the views of grid-final and eco-grid-final with the
parasitics of those runs; ``make handoff`` and ``make handoff-eco``, with ``SIGNOFF_OUT`` at ``--only
parasitics`` runs of the start layouts, wrote the start layouts' views with the same scripts. A short script
kept outside the project read each changed view against its start's (every line of the Liberty, LEF, netlist
and SDC files; of the GDS its shapes per layer; of the SPEF its net count and total capacitance), and the LEF
also against the one that release 1.0 to 1.2 handed off (written from the start by the hand-off script of
commit d5dd3cc):

- netlist and both SDC views: byte-equal to the start's, on both layouts;
- GDS: top cell ``table_xbar``; only M8 (+111 shapes: 18 joins and 93 via landings), V8 (+1,674 cuts, 93
  arrays of 18) and M9 (+93 via landings) differ;
- LEF: byte-equal between the changed layout and its start (the grid ECO adds no M9), and equal between the
  two layouts; against release 1.2's LEF, the supply pins are every M9 strap over the die's height (45 VDD
  and 46 VSS rectangles, against 31 and 30 rectangles on the strap pieces under the map at no
  shift) and M9 is blocked only
  between the straps (90 rectangles, against one over the die); size, signal pins and M1 to M8 are the same;
- Liberty SS, TT and FF: the same 3,408 arcs and line count; 43 to 50 lines of about 124,000 differ, in values
  only, by at most 0.14 ps (0.16 %), from the signal nets' extra capacitance to the new M8;
- SPEF: the same nets (50,133 on the frozen block, 50,564 on the ECO); total capacitance 0.006 % higher
  (130.828 against 130.819 pF, and 140.088 against 140.079 pF).

The grade's views, by ``make handoff-1100-grid`` against ``make handoff-1100`` on the start, read the same
way: netlist, both SDC views and the LEF byte-equal to the start's (the LEF also equal to the two layouts
above); GDS with the same M8, V8 and M9 changes and no other; SPEF with the same 49,354 nets and 0.004 % more
capacitance (144.485 against 144.480 pF). Its Liberty views differ more widely: at SS 43,002 of 122,234 lines
differ, in values only, by at most 0.16 ps; at TT and FF the writer chose one more table template (index sets
are chosen per arc), which renumbers every later template, so those two were compared only in their 3,408 arcs
and not value by value. Why the grade's SS values move in many arcs by hundredths of a picosecond while the
other two layouts' move in about 45 lines was not looked into.
