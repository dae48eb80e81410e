handoff-1.2: the eight-bank derivative's hand-off views as the chip reads them
==============================================================================

``make handoff-8bank`` wrote the views of run derivative-final (layout of commit 02f3a96) under
``build/table_xbar_8bank/handoff``, with the parasitics of its ``--record`` sign-off run
(``runs/derivative-8bank.rst``). They were read with short scripts kept outside the project (Python on the
text views) and set beside that sign-off run. The Liberty, LEF, netlist and SDC files were read in full; of
the GDS its hash; of the SPEF files their headers and net counts.

Names. Every view names the cell ``table_xbar_8bank``: the GDS top cell, the LEF macro, the Liberty cell in
libraries ``table_xbar_8bank_SS``, ``_TT`` and ``_FF``, the netlist module and the SPEF design. A chip that
holds both sizes links each from its own views.

LEF. ``SIZE 242.838 BY 100.98``, ``SYMMETRY X Y``, 1,706 signal pins on M4 and M6 and the supply pins on M9
under the chip's bump map at no shift (26 shapes of VDD and 27 of VSS), every layer from M1 to M9 blocked
over the die.

Liberty. Each of the SS, TT and FF views holds one cell with the die's area of 24,521.781 um2, 1,706 pins,
and 567 setup, 565 hold and 2,268 clock-to-output arcs, as in release 1.0's and the grade's views. Each
writing log shows its own corner's 15 libraries and no other, and an SDC without a driving cell. The results'
clock to output at the smallest table entry is 522.7 ps at SS, 363.3 ps at TT and 273.3 ps at FF (0.52 times
SS), and ``reg_rdata``'s 390.7, 267.2 and 197.7 ps, so the fast view does not carry slow delays.

SDC. The ``func`` view has ``clk`` at 1,000 ps and ``reg_clk`` at 8,000 ps, with the crossing bounds and port
budgets of release 1.0; the ``shift`` view has both clocks at 10 ns.

GDS, netlist, SPEF. The GDS is byte-equal to the layout's ``8_final.gds``. The netlist's one module has the
block's 21 ports and eight ``fakeram_256x64`` instances; of its logic and register cells 977 are SLVT and
none is a cell that the late release bans. Each SPEF is byte-equal to sign-off's extraction at its corner.

Both sizes in one chip. A chip netlist with one ``table_xbar`` and one ``table_xbar_8bank``, each instance
wired to ports of its own, was elaborated by the simulator together with release 1.0's final netlist, the
derivative's hand-off netlist, the kit's cell models and the SRAM model: both cells resolved, each as its own
module, and the run ended with the netlist's message and exit 0. The same files without the derivative's
netlist stopped with "no module ... is named table_xbar_8bank" and exit 1.

Not checked: the SPEF's RC values, chip-level timing on the views, arcs at other transitions and loads, and
the Liberty's minimum period at TT and FF.
