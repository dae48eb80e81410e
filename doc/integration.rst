Integration notes
=================

``table_xbar`` is delivered as a hard macro for one match-action stage. The chip places 80 copies, one in each of the 20 stages of four pipelines. A stage takes either the ten-bank block or the eight-bank derivative ``table_xbar_8bank``, a cell of its own with the same ports, registers, timing budgets and clocks in a smaller die. Each copy of a cell is the same layout, so the notes below hold for every copy.

Views
-----

Release 1.3 hands off release 1.0's frozen block, its ECO and the 1.1 GHz grade with the supply grid ECO (plan, Supply grid ECO of the ten-bank layouts), and the derivative as released. ``make handoff-grid``, ``make handoff-eco-grid`` and ``make handoff-1100-grid`` write the views of the three changed layouts under ``build/table_xbar_grid/handoff``, ``build/table_xbar_eco_grid/handoff`` and ``build/table_xbar_1100_grid/handoff`` after their sign-off (``make signoff-grid``, ``make signoff-eco-grid``, ``make signoff-1100-grid``), whose extraction gives the parasitics, with the late kit release's rules for the last two. ``make handoff-8bank`` writes those of the eight-bank derivative under ``build/table_xbar_8bank/handoff`` after ``make signoff-8bank``. The views of the released start layouts (``make handoff``, ``make handoff-eco``, ``make handoff-1100``) are still built, but are not handed off in release 1.3. The views are not committed.

============================== ====================================== =======================================================
Chip                           Views                                  Library names
============================== ====================================== =======================================================
1.0 GHz, kit before the update frozen block with the grid ECO         ``table_xbar_SS``, ``table_xbar_TT``, ``table_xbar_FF``
                               (``handoff-grid``)
1.0 GHz, late kit release      ECO with the grid ECO                  ``table_xbar_SS``, ``table_xbar_TT``, ``table_xbar_FF``
                               (``handoff-eco-grid``)
1.1 GHz, late kit release      grade with the grid ECO                ``table_xbar_1100_SS``, ``_TT``, ``_FF``
                               (``handoff-1100-grid``)
1.0 GHz, late kit, eight banks derivative (``handoff-8bank``)         ``table_xbar_8bank_SS``, ``_TT``, ``_FF``
============================== ====================================== =======================================================

The first three keep release 1.0's outline, pins and SRAM places, and their LEFs are equal: the grade drops into a 1.0 GHz chip's floorplan unchanged. Their cell is ``table_xbar`` in every view, so a chip links the views of one grade only. The derivative's cell is ``table_xbar_8bank`` in every view (GDS top cell, LEF macro, Liberty cell, netlist module and SPEF design), with a die of 242.84 x 100.98 um, so a chip can hold both sizes, each linked from its own views. The grade is built and timed on the late kit release alone, and is signed off like release 1.0 (see the README). The grid ECO changes the GDS, SPEF and Liberty of the three ten-bank layouts, not their netlists. Their LEFs are equal to each other and differ from those of release 1.2 in the supply pins and the M9 obstruction only, since release 1.3's LEF offers every M9 strap as a pin (Supply).

============== ===================================================================================
View           Content
============== ===================================================================================
GDS            the routed block with the standard cells merged; the SRAMs are referenced by name
LEF            the block's abstract, pins on M4 and M6, every M9 strap a supply pin of its net over the die's height, M1 to M8 blocked over the die and M9 between the straps
Liberty        one timing view of the ``func`` mode for each of the SS, TT and FF corners, each written in its own session without the ports' driving cell, with the die's area
netlist        the final Verilog netlist with scan inserted
SPEF           extracted parasitics for each corner (ASAP7 has one set of RC rules, so the files are equal)
SDC            the constraints of the ``func`` and ``shift`` modes
============== ===================================================================================

The timing model leaves out exceptions given with ``-through`` or ``-to``, so it can be tighter than the block. The written SDC refers its port delays to a register clock pin inside the block and serves at block level only. The SRAM timing views are typical only, so every figure that involves an SRAM path is an estimate and carries a 10 % derate.

Ten banks or eight
------------------

The derivative holds eight banks (bank numbers 0 to 7) where the block holds ten, and is otherwise driven exactly as the block. Its ID register reads 0x58420008, and its BANK_ROLE has bits 7:0. A stage can take the derivative when the tables that are searched in one cycle fit in eight banks, counting key and action banks together: the rate of four lookups per cycle then holds, as the derivative's workload run shows with four tables of 2, 2, 1 and 3 banks. A stage whose tables need nine or ten banks between them takes the ten-bank block, because on eight banks two of its buses meet in a bank every cycle, both slip, and one of the two slipped lookups returns ``res_error``.

Software written for the ten-bank block needs the bank count from the ID register. On the derivative, a table that names bank 8 or 9 is not legal and every lookup of it returns ``res_error``. An entry write to bank 8 or 9 is acknowledged and changes nothing, and an entry read of them returns zero. No counter records either, so a driver that loads entries into banks 8 and 9 loses them without any error.

Placement and pins
------------------

The block must not be rotated, because its SRAM supply stripes and pins run on M4 in the kit's preferred direction. It may be mirrored about either axis (the LEF's ``SYMMETRY X Y``). Mirroring about the vertical axis swaps the west and east edges, which the chip's floorplan must then follow. Key buses, the register port, clocks, resets, ``scan_en`` and ``scan_in`` enter on the west edge. Results and ``scan_out`` leave on the east edge, so the block fits a data flow from the key extractor on its west to the action units on its east. The block uses M1 to M7 for signals and M8 and M9 for its grid, so chip wiring must not cross it except for the chip grid's connections to its M9 straps.

Supply
------

VDD and VSS are fed over the block's M9 straps, which run north-south over the whole die at a 5.8 um pitch with the nets alternating. The chip has one bump map for all copies: rows 54.675 um apart, a bump every 25 um along a row with VDD and VSS alternating, so that each rail has a pad every 50 um, the rows staggered by one pitch, so that the nets swap from one row to the next, and 16 um pads. Release 1.0's die is two row spacings tall, and the LEF's supply pins lie on the straps under this map with its rows 27.34 um and 82.01 um from the south edge. The derivative's die is 1.85 row spacings tall, and its supply pins lie under the map at the same rows. A copy can sit under the map at any offset, so the bump shift study (``make check-bumps``) moves the map over the block to 22 positions: over one period along the rows (50 um) in steps of 6.25 um, by a quarter, a half and three quarters of a row spacing across the rows (13.67, 27.34 and 41.01 um) in steps of 12.5 um along, and to 14.14 um and 39.14 um along, where the lone banks are uncovered. Moved half a spacing across, the map has a row over the middle of the die and the other two over its north and south edges, where only half of each pad lies over the die.

Over the fourteen positions up to a quarter spacing across, the block's own static drop stayed at most 2.37 % per rail (2.38 % on the ECO database, 2.47 % on the 1.1 GHz grade, which draws more) with each SRAM at 3 mW (runs bumps-flow6, bumps-eco6 and bumps-grade). The eight positions at half and three quarters of a spacing across (runs bumps-ext-flow6, bumps-ext-eco6 and bumps-ext-grade) break the 3 % limit on the released layouts at one of them: with the map moved 37.5 um along and 27.34 um across, the drop on VSS reaches 4.95 % at bank 0 (4.96 % on the ECO database, 5.15 % on the grade), whose VSS straps then meet a pad only in the middle row. At the other seven it stayed at most 2.36 % (2.37 % on the ECO database, 2.44 % on the grade). Copies of the ten-bank layouts can therefore not sit anywhere under the map: the chip's floorplan must keep them away from that offset, or their grid must change. The eight-bank derivative, whose supply pins are drawn under the map at no shift with its rows 27.34 um and 82.01 um from the south edge, stayed under the limit at all 22 positions, at most 2.89 % on VDD (map moved 43.75 um along) and 1.93 % on VSS (run derivative-final's study), so its copies may sit anywhere under the map. A sparser map, or pads that reach only some of the straps, needs the study run again with that map. The chip's grid adds its own drop between the bumps and these straps, so the chip's budget for that part is the chip's limit less the block's share.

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
