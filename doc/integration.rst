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

VDD and VSS are fed over the block's M9 straps, which run north-south over the whole die at a 5.8 um pitch with the nets alternating. The chip has one bump map for all copies: rows 54.675 um apart, a bump every 25 um along a row with VDD and VSS alternating, so that each rail has a pad every 50 um, the rows staggered by one pitch, so that the nets swap from one row to the next, and 16 um pads. Release 1.0's die is two row spacings tall, and the derivative's 1.85.

The LEF of release 1.3 offers the chip every M9 strap as a pin of its net over the die's whole height (45 VDD and 46 VSS shapes on the ten-bank die), and blocks M9 only between the straps; M1 to M8 stay blocked over the die. The chip joins its bumps to the straps under its pads, and the bump shift study feeds exactly that: under each pad, every M9 strap of the pad's net that the pad covers by at least the strap's width, at points half a strap width inside the pad's ends. The LEF therefore offers the chip what the study feeds, and nothing the study does not feed is metal that the LEF hides. The grid ECO of release 1.3 adds no M9, so this holds for the changed layouts too. Release 1.0 to 1.2 handed off LEFs whose supply pins were only the strap pieces under the map at no shift, with the rest of M9 blocked; a chip that read those must take release 1.3's LEF to place copies at other offsets.

A copy can sit under the map at any offset. The bump shift study (``make check-bumps``, and ``make check-grid-bumps`` for the grid ECO layouts) moves the map over one period along the rows (50 um) in eighth steps at each quarter of a row spacing across (0, 13.67, 27.34 and 41.01 um), to 14.14 um and 39.14 um along at each quarter across, where the lone banks are uncovered, and to the cases at half the step around every case above 2.5 %. Each case is one power and drop run of sign-off with each SRAM at 3 mW.

Where copies may sit. Release 1.2's study, with feeds that reached past each pad, read 4.95 to 5.15 % at one position on the three ten-bank layouts; that figure came from the drop solver's network coming apart at a via-free stretch of bank 0's straps, not from the metal, and with the corrected feeds the released layouts read 1.23 to 1.26 % there (run record grid-eco-1.3, Diagnosis). Release 1.3's grid ECO fills those stretches. With the corrected study, the cases run so far on the frozen block with the grid ECO read at most 2.14 % (12 of its 40 base positions), and those on the eight-bank derivative at most 2.98 % on VDD at bank 1 with the map moved 18.75 um along (20 (10 of the 40 base positions and 10 at half the step) cases); no case of either is over 3 %. The study of the kit ECO's and the grade's changed layouts has not run, and neither study is complete, so release 1.3 does not yet show that copies may sit at every offset under the map: until the studies are complete, a chip should take the positions in the run record's tables as the only ones read. Each layout's study ends with a table of every case, and a case over 3 % fails its make target.

A sparser map, or pads that reach only some of the straps, needs the study run again with that map. The chip's grid adds its own drop between the bumps and these straps, so the chip's budget for that part is the chip's limit less the block's share.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz (1.1 GHz in the grade) and ``reg_clk`` at 125 MHz at most, a period of 8 ns or more. They are asynchronous. Inside the block, only single control levels pass through two-flop synchronizers, and the register port's address and data cross as buses that are held stable while a synchronized level says they may be read:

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

Both resets are asserted asynchronously and released synchronously inside the block. At power-up both must be asserted together for at least four cycles of each clock. Later, either can be asserted alone for any length. A core reset disables every table and sets ``RESET_FLAG``. Software clears the flag, reloads the mapping and BANK_ROLE, rewrites the entries it wrote after STATUS bit 0 last read 1, and reads the flag again, repeating the reload while it is set.

Test
----

Scan has 16 chains in the core domain (``scan_in[15:0]`` to ``scan_out[15:0]``) and one in the register domain (``scan_in[16]`` to ``scan_out[16]``), shifted at 100 MHz with ``scan_en`` high. The scan flops have only an inverted output and each drives the next flop's scan input from it, so a bit leaves a chain inverted once for every flop it passed. Shifting never writes an SRAM.

Timing across the hierarchy
---------------------------

The block is one flat level, so flat timing across a hierarchy does not arise inside it. At the chip, the block is timed from its Liberty views. Paths from the chip's registers into the block's port registers are covered by the port budgets above.
