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
sides, and each M9 strap of that net over it gets the rails' via array (18 cuts). These are the three rail
positions inside each keep-out's inner band, at each of the three keep-out groups of each row: 18 joins and 99
via arrays on each of the three layouts. No M9, no via below M8 and no cell changes.

Judged on release 1.0's frozen block with the study's old feeds, so that the failing case is the same input:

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

FIXME: sign-off, DRC windows, study tables, timing, hand-off.
