handoff-1.1: the hand-off views of the 1.1 GHz grade as the chip reads them
===========================================================================

The views were written by ``make handoff`` on the grade's layout grade-final (commit b54b579, build folder
``build/g5``, which the release clone rebuilds as ``build/table_xbar_1100``), from the extraction of its
``--record`` sign-off run (``runs/grade-1.1.rst``). They were read as a chip team would, with short scripts
kept outside the project (Python, KLayout's module for the GDS, and OpenSTA on the Liberty and on sign-off's
own timing inputs), and set beside that sign-off run. The Liberty, netlist and SDC files were read in full; of
the GDS its layer and cell tables, the top cell's placements and labels; of the SPEF files the headers, port
lists and net counts. No view was rebuilt for the reading. ``make handoff-1100`` in the release clone
(``runs/release-1.1.rst``) wrote the same views again: the Liberty, LEF, netlist and SDC files are byte-equal
to those read here, the SPEF files differ only in their ``*DATE`` line, and the GDS has the same geometry
(KLayout's layout comparison), its file differing only in its time stamps.

LEF. The grade's LEF is byte-equal to release 1.0's, written by the same step from release 1.0's rebuilt
layout: the same 1,706 signal pins and 59 supply pin shapes in the same places, ``SIZE 262.602 BY 109.35``,
``ORIGIN 0 0``, ``SYMMETRY X Y``, and every layer from M1 to M9 blocked over the die. The grade is therefore a
drop-in for release 1.0 at the chip's floorplan.

Liberty. Each of the SS, TT and FF views holds one cell, ``table_xbar``, in a library named
``table_xbar_1100_SS``, ``_TT`` or ``_FF`` (release 1.0's are ``table_xbar_SS`` and so on), with the die's area
of 28,715.529 um2, 1,706 pins, and 567 setup, 565 hold and 2,268 clock-to-output arcs. Each writing log
shows its own corner's libraries alone and an SDC of 909 ps without a driving cell. The worst arcs, at a 20 ps
transition:

====================================== ============== ============== ==============
Arc                                    SS             TT             FF
====================================== ============== ============== ==============
``key_*`` setup, min to max            -68.5 to 105.0 -65.9 to 49.8  -63.5 to 17.7
``key_*`` hold, min to max             99.8 to 185.5  89.1 to 143.6  85.8 to 123.3
``res_*`` clock to output, late        521.6 ps       370.2 ps       285.7 ps
``reg_*`` input setup / hold           296.9 / 67.7   198.9 / 55.2   143.4 / 46.0
``reg_rdata`` clock to output, late    394.4 ps       269.4 ps       200.6 ps
====================================== ============== ============== ==============

The FF view's clock to output is 0.55 times the SS view's on the results (235.9 ps less), so it does not
carry slow delays. ``clk`` loads 4.5 to 5.0 fF (12.8 fF in release 1.0, whose tree root was RVT). ``scan_en``
and ``reg_addr[1:0]`` have no arc, and ``rst_n`` and ``reg_rst_n`` a setup arc only, as in release 1.0.

Against sign-off's port paths at the same corners (SS / TT / FF): key input setup +68.2 / +201.3 / +274.8 ps
(``key_valid`` into its bus's next-lookup clock gate), key input hold +64.8 / +42.5 / +26.2 ps, result setup
+186.2 / +269.9 / +317.6 ps and hold +104.2 / +66.6 / +46.4 ps, register port hold +36.3 / +20.2 / +11.0 ps
(``reg_wdata[28]`` at FF). The Liberty gives the key inputs 14 to 24 ps more setup and hold margin than
sign-off proved, because sign-off derates its reference clock the pessimistic way; the outputs agree within
9 ps. No verdict changes. OpenSTA on sign-off's own timing inputs reproduced its worst slacks at every corner.

SDC. The ``func`` view has ``clk`` at 909 ps, 909 ps on both crossing bounds and on the resets, 400 ps on the
key inputs, 450 ps on the results and 363.6 ps on the scan ports; the ``shift`` view has both clocks at 10 ns,
4 ns on every port and 909 ps on the crossings. The port delays refer to a register's clock pin that the
writing session chose on its own delays, without parasitics: ``gen_bank[1].u_bank.expected_q[24]``, which on
sign-off's parasitics is clocked 11.0 / 8.6 / 6.4 ps after the mean arrival (1.0 to 3.8 ps in release 1.0). A
chip that reads the SDC's budgets at block level sees the key inputs and results up to 11 ps later than
sign-off did, well inside the margins above.

GDS. Byte-equal to the layout's ``8_final.gds``; 249 cells and 42 layers, none on 31/0 and none outside the
technology's layer map but the cells' own layout layers. The SRAMs and all 1,708 labels stand where release
1.0 has them.

Netlist. One module with the block's 21 ports (1,706 bits), equal to the LEF's pins; of the logic and register
cells 42,068 RVT, 5,509 LVT and 562 SLVT, and no cell that the late release bans.

SPEF. Each byte-equal to sign-off's extraction at its corner, design ``table_xbar``, 1,706 ports and 49,354
nets.

Not checked: the SPEF's RC values, chip-level timing on the views, arcs at other transitions and loads, and
the Liberty's minimum period at TT and FF. The library and cell name are the chip's choice of grade: both
grades' views name the cell ``table_xbar``, so a chip links one grade at a time.
