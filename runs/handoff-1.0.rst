handoff-1.0: the hand-off views of release 1.0 as the chip reads them
=====================================================================

The views were written by ``make handoff`` and ``make handoff-eco`` in the clone of commit a88440a that ran
the release sign-off (``runs/release-1.0.rst``). The frozen block's views under ``build/table_xbar/handoff``
belong to run flow6-final, and the ECO's under ``build/table_xbar_eco/handoff`` to run eco6-final. They were
read as a chip team would, with short scripts kept outside the project (KLayout's Python module for the GDS
and the obstruction areas), and set beside the sign-off runs of the same clone (``report.json`` and the
``func`` mode's timing tables and path reports at each corner). No view was rebuilt. The LEF, Liberty,
netlist and SDC files were read in full. Of the GDS files, the cell and layer tables, the top cell's shapes
and its labels were read, and of the SPEF files the headers, port lists and nets. Each GDS is byte-equal to
its database's ``8_final.gds`` and has the hash that sign-off recorded, and each SPEF is byte-equal to
sign-off's own extraction for that corner.

Two findings of the first reading mattered to the chip, and the views were written again from the same
runs after ``flow/handoff.tcl`` changed (commit 9602479). The LEF's obstructions had been drawn shape by shape
and left a quarter of M5 and more than a third of M7 open over the block, so a chip router that honours only
the LEF could have routed there. The Liberty gave the block an area of 14,325.6 um2 (14,370.4 um2 for the
ECO), the area of its instances, where the die is 28,715.5 um2, so a chip that sums Liberty areas would have
counted half of each copy. The LEF now blocks every layer in use over the whole die, states ``ORIGIN 0 0``
and ``SYMMETRY X Y`` (mirrored about either axis, never rotated), and each Liberty view gives the die's area,
28,715.529 um2, in both configurations. The rest of this record is the first reading; the obstruction table
below describes the LEF as first written, and nothing else in the views changed.

The LEF holds one macro, ``table_xbar``, ``CLASS BLOCK``, ``FOREIGN table_xbar 0 0``, ``SIZE 262.602 BY
109.35``, with no ``SITE`` statement and, as first written, no ``SYMMETRY`` or ``ORIGIN`` statement either. Its 1,706 signal pins
equal the ports of ``rtl/table_xbar.sv`` in name, width and direction, with none missing or extra. Each is
one shape at the die edge, 84 x 24 nm on M4 or 69 x 32 nm on M6:

======================================================== ====== ========= ========== ======
Pins                                                     Bits   Direction M4 / M6    Edge
======================================================== ====== ========= ========== ======
``key_valid``, ``key_table``, ``key_data``               500    input     289 / 211  west
``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``           4      input     1 / 3      west
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``  50     input     32 / 18    west
``reg_ack``, ``reg_rdata``                               33     output    17 / 16    west
``scan_en``, ``scan_in``                                 18     input     10 / 8     west
``res_*`` (valid, hit, error, entry, action)             1,084  output    635 / 449  east
``scan_out``                                             17     output    10 / 7     east
======================================================== ====== ========= ========== ======

``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) are ``INOUT`` pins on M9 only, 30 and 29 shapes in ten
pads each, 16 um tall, in two rows centred at y = 27.34 um and 82.01 um. Along a row the pads alternate
between the nets about every 25 um and the rows are staggered, as the integration notes assume. Every pad is
clipped to the M9 straps under it, and the single M9 obstruction covers all of them, so the chip can reach
them only from above.

The obstructions hold 16,401 shapes on M1 to M9, and 17,654 more on the six threshold implant layers. Their
cover of the die is given below, with the area left open more than 2.16 um inside the die edge in pieces that
hold a 1 um square:

====== ================= ========= ===================================================================
Layer  Shapes (ECO)      Covered   Open inside, frozen / ECO
====== ================= ========= ===================================================================
M1     19 (19)           90.7 %    1,084 / 1,084 um2
M2     654 (663)         94.4 %    604 / 598 um2
M3     2,065 (2,091)     91.5 %    813 / 819 um2
M4     342 (335)         96.4 %    359 / 346 um2
M5     6,207 (6,324)     75.1 %    5,675 / 5,606 um2, 4,064 um2 of it over the SRAMs
M6     1,420 (1,410)     89.2 %    2,317 / 2,315 um2
M7     5,575 (5,548)     62.4 %    9,377 / 9,362 um2, 3,110 um2 of it over the SRAMs
M8     118 (118)         96.0 %    none, only strips about 2 um deep along the south and north edges
M9     1 (1)             97.9 %    none, only strips 1.58 um and 4.02 um wide along the west and east edges
====== ================= ========= ===================================================================

No opening runs straight across the die on M2 to M6. On M7 a column 1.3 um wide at x = 0.54 um does, and
M7's largest opening (5,725 um2) and M5's (3,468 um2) reach the die edge, so chip wiring can enter them. The
integration notes forbid chip wiring over the block except the grid's connections to the M9 straps. The LEF
as first written did not enforce that rule; as written now, it blocks M1 to M9 over the whole die. The ECO changes the cover of no layer by more
than 0.3 point.

There are three Liberty views, ``table_xbar_SS``, ``table_xbar_TT`` and ``table_xbar_FF`` (the ECO's have the
same names), each with one cell, ``is_macro_cell``, ``timing_model_type : extracted``. Units are 1 ps, 1 fF,
1 V, 1 mA, 1 kohm and 1 pW. There is no ``operating_conditions`` group, only ``nom_voltage`` and
``nom_temperature``, which are 0.63 V and 100 C at SS, 0.70 V and 25 C at TT, and 0.77 V and 0 C at FF. There
is no power data. The pins equal the LEF's in name and direction in all six views, with ``VDD`` and ``VSS`` as
``pg_pin``. The key buses and ``scan_in[15:0]`` carry setup and hold arcs to ``clk``, and the register port's
inputs and ``scan_in[16]`` to ``reg_clk``. ``rst_n`` and ``reg_rst_n`` carry only a setup arc, which is their
1 ns bound, and no hold or removal arc. ``scan_en`` is held at 0 in the ``func`` mode and ``reg_addr[1:0]``
is unread, so these have no arc. Each output has two rising-edge arcs to its clock, the late one plain and the
early one with ``sdf_cond : "1'b1"``, as the view's comment says. A chip timer must keep both as parallel
arcs to see the early clock-to-output at all.

At SS the input pins take 0.5 to 4.7 fF, except ``clk`` (12.8 fF), ``reg_clk`` (11.2 fF), ``rst_n`` (6.0 fF
in the frozen block) and the ``scan_in`` pins, which take 6.6 to 26.7 fF (up to 20.9 fF in the ECO), the
largest being ``scan_in[5]`` and ``scan_in[10]``. The inputs' ``max_transition`` is at most 320 ps and as low
as 199.7 ps on a scan input at FF. All 1,134 outputs carry ``max_capacitance`` (23.04 to 92.16 fF) and a
320 ps ``max_transition``.

The clock pins carry the insertion delay of the block's tree, a minimum pulse width and a minimum period.
Sign-off's mean clock arrival at the port registers includes the delay of the BUFx4 that the constraints put
on every input, which the Liberty leaves out. That delay, taken from the path reports, is given beside it:

=========== ====== ==================== ============== ========== ==================== ===============
Clock       Corner Tree path, min..max  Mean arrival   Driver     Minimum period       Pulse high / low
=========== ====== ==================== ============== ========== ==================== ===============
``clk``     SS     363.7..430.8         416.7 / 420.5  28 to 32   939.5 / 987.0        119.9 / 128.0
            TT     261.8..312.0         292.6 / 295.0  19 to 22   722.0 / 745.8        79.5 / 88.3
            FF     201.3..244.6         223.9 / 225.7  15 to 18   670.6 / 691.0        60.4 / 70.7
``reg_clk`` SS     176.7..192.1         211.4 / 212.7  23 to 27   567.6 / 579.2        83.2 / 92.1
            TT     128.1..138.2         146.5 / 147.4  16 to 19   391.4 / 398.9        56.8 / 58.7
            FF     98.5..107.3          110.0 / 110.6  12 to 14   291.7 / 297.1        40.6 / 41.6
=========== ====== ==================== ============== ========== ==================== ===============

Figures are in ps, frozen / ECO where two are given. The tree paths are the rising ones of the frozen block
at 20 ps of clock transition, and the ECO's lie within 3 ps of them. The minimum period of ``clk`` is the
period less the setup slack at that corner, within 2 ps of sign-off's (60.9 ps at SS for the frozen block and
13.1 ps for the ECO).

The next two tables give the Liberty's port arcs for each group and corner, with the worst pin of the group
read at 20 ps of clock and data transition and, for outputs, 5 fF beyond the pin's own load. Beside them stand
sign-off's worst slacks on the same ports in the ``func`` mode, against the budgets of 400 ps in, 450 ps out,
4 ns on the register port and 40 % of the period on scan. All figures are in ps, frozen / ECO.

========================== ====== =================== =================== =================== ===================
Inputs                     Corner Setup arc           Hold arc            Sign-off setup      Sign-off hold
========================== ====== =================== =================== =================== ===================
``key_*``                  SS     5.9 / 14.2          286.9 / 285.4       142.9 / 164.4       65.9 / 66.9
                           TT     -10.9 / -6.5        208.5 / 209.1       282.0 / 276.4       41.0 / 43.3
                           FF     -21.0 / -17.5       167.5 / 167.9       361.0 / 357.0       22.3 / 24.3
``reg_*`` inputs           SS     260.1 / 273.0       128.0 / 129.0       3,508.9 / 3,491.8   35.2 / 32.7
                           TT     165.6 / 173.9       94.5 / 95.1         3,661.7 / 3,652.5   17.1 / 17.4
                           FF     117.1 / 122.8       73.0 / 73.4         3,744.8 / 3,738.5   10.3 / 10.6
``scan_in[15:0]``          SS     -25.1 / -3.1        312.9 / 301.0       155.7 / 126.1       64.6 / 76.7
                           TT     -15.1 / -0.1        206.5 / 208.6       276.3 / 259.2       51.0 / 52.3
                           FF     -12.0 / -1.9        163.6 / 165.1       345.6 / 334.4       31.0 / 32.2
``scan_in[16]``            SS     -80.5 / -80.5       148.5 / 148.7       4,627.1 / 4,620.7   28.8 / 28.4
                           TT     -57.0 / -56.7       105.2 / 105.0       4,672.0 / 4,669.5   14.9 / 16.8
                           FF     -43.2 / -42.8       81.4 / 81.0         4,698.7 / 4,697.1   6.9 / 8.4
========================== ====== =================== =================== =================== ===================

========================== ====== =================== =================== =================== ===================
Outputs                    Corner Clock to out, late  Clock to out, early Sign-off setup      Sign-off hold
========================== ====== =================== =================== =================== ===================
``res_*``                  SS     639.2 / 648.7       518.0 / 523.7       267.8 / 263.6       126.2 / 131.3
                           TT     440.3 / 445.8       366.3 / 370.2       357.8 / 353.2       82.7 / 83.4
                           FF     329.2 / 333.1       278.6 / 281.4       407.2 / 403.7       57.6 / 57.8
``reg_ack``, ``reg_rdata`` SS     445.8 / 457.5       342.3 / 345.8       3,699.1 / 3,691.3   145.0 / 150.0
                           TT     308.3 / 315.9       242.8 / 245.1       3,789.1 / 3,782.3   100.5 / 102.0
                           FF     228.8 / 234.5       184.9 / 186.6       3,839.7 / 3,834.2   73.5 / 74.6
``scan_out[15:0]``         SS     610.2 / 615.7       521.0 / 525.8       347.9 / 347.5       129.1 / 133.5
                           TT     425.3 / 429.2       367.7 / 371.0       423.1 / 420.2       84.1 / 84.3
                           FF     321.1 / 323.9       279.2 / 281.9       465.4 / 463.2       58.4 / 58.5
``scan_out[16]``           SS     694.9 / 659.3       649.5 / 615.8       4,239.4 / 4,279.2   436.7 / 406.5
                           TT     471.6 / 450.4       445.3 / 425.8       4,418.5 / 4,441.2   292.7 / 273.3
                           FF     343.7 / 330.7       325.6 / 314.4       4,519.8 / 4,533.9   207.1 / 195.8
========================== ====== =================== =================== =================== ===================

The FF view's clock-to-output is about half the SS view's in every group (329.2 against 639.2 ps on
``res_*``), and each log shows only its own corner's libraries read, so the fast view does not carry the slow
numbers. Sign-off's timing tables keep the worst path of each endpoint only, so a port path that ends where an
internal path is worse does not show. ``key_valid`` in the ECO is one such port, which is why the ECO's
``key_*`` setup figure is larger than the frozen block's.

The arcs agree with sign-off once its mean arrival is taken without the driver. For example, ``key_data`` at
FF gives 223.9 - 16.5 - 8 - 167.5 = 31.9 ps of hold slack, where sign-off found 22.3 ps. Computed this way,
the output arcs land within 12 ps of sign-off's setup and hold slack at every corner for ``res_*``,
``scan_out[15:0]`` and the register port, and within 22 ps for ``scan_out[16]``. The input arcs give 11 to
57 ps more setup slack than sign-off (most on ``scan_in[15:0]`` at SS) and up to 30 ps more hold slack on
``key_*``, while ``scan_in`` and the register port's inputs stay within 6 ps of sign-off's hold at FF. Sign-off
times an input port from the reference register's clock, derated late for setup and early for hold, against
the capturing register's clock derated the other way, and the port paths in its reports have 0 ps of
reconvergence pessimism removed. The gaps are of that size, 5 % each way on the insertion delay, so the chip's
timer will see somewhat more margin on the inputs than sign-off proved. No gap reverses a verdict.

The tightest port is ``scan_in[16]``, with 6.9 ps of hold at FF in sign-off (8.4 ps in the ECO) and 7.3 ps
computed from its arc. The sessions that wrote the Liberty views time the block without the ports' driving
cell, and their logs end with these worst slacks, in ps:

=========== ================= ================= =================
Session     SS setup / hold   TT setup / hold   FF setup / hold
=========== ================= ================= =================
frozen      60.57 / 7.08      277.99 / 2.31     329.39 / -1.41
ECO         13.01 / 7.90      254.25 / 3.15     308.98 / -0.54
=========== ================= ================= =================

The setup figures are within 2 ps of sign-off's. The hold figures are 8 to 22 ps below sign-off's (28.8, 14.9
and 6.9 ps for the frozen block), which is about the driver delay that the session takes out of an input's
data path. The logs name no path, so the port is not known. The negative slack lies in the writing session
only, since the views hold arcs and no slack.

The netlist has one module, ``table_xbar``, whose 21 ports (1,706 bits) equal the RTL top and the LEF. It
holds 130,652 instances (131,224 in the ECO), made up of 48,915 logic and register cells (49,346), the ten
``fakeram_256x64`` as ``gen_bank[0..9].u_bank.u_sram.u_ram``, 3,857 taps, 49,513 decaps (49,262) and 28,357
fill cells (28,749). Every other master is a cell of the kit's LEFs, and there is no ``assign``. The frozen
netlist holds 1,001 instances of 30 masters on the late kit release's banned list, and the ECO's none. The
netlist declares 49,691 wires besides the ports, 51,397 nets in all, where sign-off's LVS counts 51,399.

The SPEF comes as one file per corner, and the three files of each configuration are byte-equal, as the
integration notes say for ASAP7's single set of RC rules. Each names design ``table_xbar``, lists the 1,706
ports and holds 50,133 nets (50,564 in the ECO) with 130.8 pF of total capacitance (140.1 pF), which are
sign-off's count of loaded nets and its wire capacitance figure. The ECO's files differ from the frozen ones
because they come from the late release's extraction rules.

The SDC of the ``func`` mode sets ``clk`` at 1,000 ps and ``reg_clk`` at 8,000 ps with 30 ps of setup and
8 ps of hold uncertainty, propagated, and ``set_case_analysis 0`` on ``scan_en``. It gives 400 ps of input
delay on the 517 core inputs (key buses, ``scan_en`` and ``scan_in[15:0]``), 4,000 ps on the register port's
50 inputs and 3,200 ps on ``scan_in[16]``. Output delays are 450 ps on the 1,084 result bits, 400 ps on
``scan_out[15:0]``, 4,000 ps on ``reg_ack`` and ``reg_rdata`` and 3,200 ps on ``scan_out[16]``, with 0 ps
minimum on every port. The file keeps the BUFx4 driver, the 5 fF load and the derates (0.95 and 1.05, with
0.90 and 1.10 on the SRAM), and has three ``set_max_delay`` of 1,000 ps, for the two crossings and for the two
resets, each with a hold false path. The ``shift`` mode sets both clocks at 10,000 ps, ``set_case_analysis 1``
on ``scan_en`` and 4,000 ps on every port. The written files of the frozen block and the ECO are byte-equal.
Their port delays refer to ``gen_bank[0].u_bank.expected_q[0]$_DFF_P_/CLK`` and
``u_reg_bridge.hold_addr[3]$_DFF_P_/CLK``, which the writing session chose on its own delays and which differ
from the registers that sign-off chose at each corner. On sign-off's parasitics they sit 1.0 to 3.8 ps (ECO
1.5 to 4.6 ps) and at most 0.3 ps from the mean arrival of their clocks.

The GDS has one top cell, ``table_xbar``, 284 cells (264 in the ECO), a database unit of 0.25 nm and 43
layers. Its die box on 235/0 runs from 0, 0 to 262.602, 109.35 um, although the kit's layer map names 235/5
as the die area. ``fakeram_256x64`` is an empty cell, referenced ten times by name and not drawn, five of
them mirrored, at the same places in both. The top cell carries 1,708 pin labels. It also holds ten
rectangles on 31/0, a layer that the kit's map does not name, each 1 um wider than an SRAM on every side.

Between the frozen block and the ECO, the LEF's macro, class, size and all 1,708 pins are identical shape for
shape. Only the obstructions differ, by the shape counts in the table above and on the implant layers (SLVTN
shapes 1,179 to 644, LVTN 2,876 to 3,309), as the threshold swaps of the kit update require. The Liberty pins
and names are the same, and the group figures in the tables above move by 13 ps or less except on the scan
ports (up to 36 ps on ``scan_out[16]``). The Liberty area, as first written, grew by 44.8 um2, and the SDC files are equal. The
GDS keeps the SRAM places and the labels.

Not read or not checked:

- No chip-level timing was run on the Liberty views. The slack arithmetic above stands in for it, and it
  reads each arc at one transition and load.
- The ``shift`` mode has no Liberty view, so scan timing at the chip rests on the SDC alone.
- Whether a chip router accepts the M9 supply pins under an M9 obstruction, and reaches the 84 x 24 nm and
  69 x 32 nm signal pins, was not tried.
- The GDS was not run through DRC here, and its pin shapes were compared with the LEF by label count only.
  Sign-off's LVS checks every label on its pin.
- The 1,264 netlist nets without a SPEF entry were not listed.
- Which input gave the negative hold slack in the FF sessions is not known.
