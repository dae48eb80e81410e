Integration notes
=================

``table_xbar`` is delivered as a hard macro for one match-action stage. The chip places 80 copies, one in each of the 20 stages of four pipelines. Each copy is the same layout, so the notes below hold for every copy.

Views
-----

``make handoff`` writes the views of the frozen block under ``build/table_xbar/handoff`` after ``make signoff``, whose extraction gives the parasitics. ``make handoff-eco`` writes those of the ECO database under ``build/table_xbar_eco/handoff`` after its sign-off, with the parasitics of the late kit release's extraction rules. ``make handoff-1100`` writes those of the 1.1 GHz grade under ``build/table_xbar_1100/handoff`` after ``make signoff-1100``, also with the late release's parasitics. The views are not committed.

================================ ============================ ==========================================================
Chip                             Views                        Library names
================================ ============================ ==========================================================
1.0 GHz, kit before the update   frozen block (``handoff``)   ``table_xbar_SS``, ``table_xbar_TT``, ``table_xbar_FF``
1.0 GHz, late kit release        ECO (``handoff-eco``)        ``table_xbar_SS``, ``table_xbar_TT``, ``table_xbar_FF``
1.1 GHz, late kit release        grade (``handoff-1100``)     ``table_xbar_1100_SS``, ``_TT``, ``_FF``
================================ ============================ ==========================================================

All three keep release 1.0's outline, pins and SRAM places, and their LEFs are equal, since every layer is blocked over the die: the grade drops into a 1.0 GHz chip's floorplan unchanged. The cell is ``table_xbar`` in every view, so a chip links the views of one grade only. The grade is built and timed on the late kit release alone, and is signed off like release 1.0 (see the README).

============== ===================================================================================
View           Content
============== ===================================================================================
GDS            the routed block with the standard cells merged; the SRAMs are referenced by name
LEF            the block's abstract, pins on M4 and M6, supply pins on M9, every layer from M1 to M9 blocked over the die
Liberty        one timing view of the ``func`` mode for each of the SS, TT and FF corners, each written in its own session without the ports' driving cell, with the die's area
netlist        the final Verilog netlist with scan inserted
SPEF           extracted parasitics for each corner (ASAP7 has one set of RC rules, so the files are equal)
SDC            the constraints of the ``func`` and ``shift`` modes
============== ===================================================================================

The timing model leaves out exceptions given with ``-through`` or ``-to``, so it can be tighter than the block. The written SDC refers its port delays to a register clock pin inside the block and serves at block level only. The SRAM timing views are typical only, so every figure that involves an SRAM path is an estimate and carries a 10 % derate.

Placement and pins
------------------

The block must not be rotated, because its SRAM supply stripes and pins run on M4 in the kit's preferred direction. It may be mirrored about either axis (the LEF's ``SYMMETRY X Y``). Mirroring about the vertical axis swaps the west and east edges, which the chip's floorplan must then follow. Key buses, the register port, clocks, resets, ``scan_en`` and ``scan_in`` enter on the west edge. Results and ``scan_out`` leave on the east edge, so the block fits a data flow from the key extractor on its west to the action units on its east. The block uses M1 to M7 for signals and M8 and M9 for its grid, so chip wiring must not cross it except for the chip grid's connections to its M9 straps.

Supply
------

VDD and VSS are fed over the block's M9 straps, which run north-south over the whole die at a 5.8 um pitch with the nets alternating. The LEF's supply pins lie on those straps under one assumed bump map (two rows at a quarter and three quarters of the block's height, a bump every 25 um along a row with VDD and VSS alternating, the rows staggered, and 16 um pads), but the grid does not depend on it. With the same map moved over the block along and across the rows, over one period in both directions, the block's own static drop stayed at most 2.37 % (2.38 % on the ECO database, 2.47 % on the 1.1 GHz grade, which draws more) per rail with each SRAM at 3 mW (run bumps-flow6, bumps-eco6 for the ECO database and bumps-grade for the grade). Copies may therefore sit anywhere under the chip's bump grid, as long as it keeps that kind of map: each rail's pads every 50 um along a row, rows about 55 um apart, and pads of at least 16 um over the M9 straps. A sparser map, or pads that reach only some of the straps, needs the study (``make check-bumps``) run again with that map. The chip's grid adds its own drop between the bumps and these straps, so the chip's budget for that part is the chip's limit less the block's share.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz (1.1 GHz in the grade) and ``reg_clk`` at 125 MHz. They are asynchronous. Inside the block, only single control levels pass through two-flop synchronizers, and the register port's address and data cross as buses that are held stable while a synchronized level says they may be read:

=============================== ================ ======================================================================================================================
Signal                          Direction        How it crosses
=============================== ================ ======================================================================================================================
request level                   port to core     two-flop synchronizer in the core domain
address, write flag, write data port to core     held stable from before the request rises until the acknowledge returns, and read only behind the synchronized request
acknowledge level               core to port     two-flop synchronizer in the register domain
read data                       core to port     held stable while the acknowledge is high, and loaded only behind the synchronized acknowledge
core reset released             core to port     two-flop synchronizer in the register domain, so that no transfer starts while the core is in reset
``rst_n``, ``reg_rst_n``        into each domain asserted asynchronously, released through a reset synchronizer of the domain
=============================== ================ ======================================================================================================================

Port budgets are given against the mean clock arrival at the block's port registers: 400 ps on key inputs, 450 ps on result outputs and 4 ns each way on the register port, in both grades. The grade bounds its crossings by its own period, 909 ps. The chip's clock tree must therefore balance to the block's clock pin, with the block's insertion delay taken from its Liberty view.

Both resets are asserted asynchronously and released synchronously inside the block. At power-up both must be asserted together for at least four cycles of each clock. Later, either can be asserted alone for any length. A core reset disables every table and sets ``RESET_FLAG``. Software clears the flag, reloads the mapping and BANK_ROLE, and reads the flag again, repeating the reload while it is set.

Test
----

Scan has 16 chains in the core domain (``scan_in[15:0]`` to ``scan_out[15:0]``) and one in the register domain (``scan_in[16]`` to ``scan_out[16]``), shifted at 100 MHz with ``scan_en`` high. The scan flops have only an inverted output and each drives the next flop's scan input from it, so a bit leaves a chain inverted once for every flop it passed. Shifting never writes an SRAM.

Timing across the hierarchy
---------------------------

The block is one flat level, so flat timing across a hierarchy does not arise inside it. At the chip, the block is timed from its Liberty views. Paths from the chip's registers into the block's port registers are covered by the port budgets above.
