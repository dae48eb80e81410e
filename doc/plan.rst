Table mapping crossbar
======================

``table_xbar`` is the table mapping crossbar of one match-action stage. Each cycle it takes up to four search keys, one on each of four key buses, finds each key's entry in ten single-port SRAM banks through a per-table mapping, and returns on the same bus a hit flag, a 12-bit entry address and up to 256 bits of action data. Results leave in key order on each bus, eight cycles after the key, or nine while the bus is slipped. The block is built on ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) and is hardened as one flat level. A chip holds 80 copies, so area is the main cost after timing.

The bank count is the parameter ``NUM_BANKS`` of the top (8 to 10, 10 as built, 8 in the eight-bank derivative). Fewer banks reduce capacity. The rate of four lookups per cycle holds as long as the tables searched in one cycle fit in the banks, key and action banks together.

This document is the specification. Ports and registers are listed in the Interface document, the design review in the Design review document.

Pipeline
--------

A lookup passes eight register stages, E0 to E7. Its key is sampled by the capture register at edge t (E0) and its result is launched by the output register at edge t+7, so the receiver samples the result at edge t+8. The latency is 8 cycles. A lookup on a slipped bus runs every stage one cycle later (latency 9).

======== ============== ==============================================================================================
Register Stage          Work in the cycle before the edge
======== ============== ==============================================================================================
E0       capture        key, valid and table ID registered at the ports, with a one-entry skid per bus
E1       hash           mapping entry of the table read, key masked to the table's width, one row per way hashed,
                        bank masks and legality decoded
E2       grant          scheduler grants key banks for SRAM edge E3 and action banks for SRAM edge E6
E3       key read       key words, rows and entry operations cross to the banks, each granted SRAM captures its row,
                        and the expected key word is registered beside the bank
E4       compare        SRAM word against the expected word, registered beside the bank
E5       merge          compares ANDed across each way's key columns, first hitting way chosen, entry address and
                        action row formed
E6       action read    action row crosses to the hitting way's action banks, which capture it
E7       result         SRAM data passes the result crossbar into the output registers
======== ============== ==============================================================================================

Key read, compare, merge and action read are in sequence because the action row depends on which way hit. The stages that carry data across the die (E3, E6, E7) have a whole cycle for wire. The result stage is the longest, budgeted at about 770 ps at SS: SRAM clock to data with derate 252 ps, 290 um of buffered M6 235 ps, fan-out and a 10:1 select 200 ps, setup and uncertainty 80 ps.

Tables and entries
------------------

The block holds 16 logical tables. A logical table is a grid of banks whose rows are hash ways (1 to 4) and whose columns are key words (1 or 2) followed by action words (0, 1, 2 or 4). Its mapping entry holds:

================ ======================================================================================
Field            Meaning
================ ======================================================================================
enable           lookups of a disabled table return a miss
key_words        1 or 2 key words per entry (56 or 120 key bits)
ways             1 to 4 hash ways
action_words     0, 1, 2 or 4 action words per entry
version          7-bit table version, stored in every entry
row_size         rows per way, 32, 64, 128 or 256
row_base         first row of the table in its banks, aligned to row_size (lower bits ignored)
bank(w, slot)    bank number of each cell: way w (0 to 3), slot 0 and 1 for key words, 2 to 5 for action words
================ ======================================================================================

The register layout is given in the Interface document. A cell is used when its way is below ``ways`` and its slot is a key slot below ``key_words`` or an action slot 2+k with k below ``action_words``. Each bank holds either key words or action data, for every table that uses it. Its role is its bit in the BANK_ROLE register (1 for action data). A table is legal when every used cell names a bank below ``NUM_BANKS``, no two used cells name the same bank, every used key cell names a key bank and every used action cell names an action bank. Two tables may share a bank in disjoint row ranges. The mapping does not check that the row ranges are disjoint.

The role rule keeps lookups that were granted in different cycles off each other's banks. A key bank is only read at the SRAM edge that its lookup was granted for, and an action bank only three edges after it. Without the rule, one table looked up in consecutive cycles would hold a shared bank for action reads at every edge, and a lookup of a table keyed in that bank would find it taken both at its own edge and at the edge after its deferral, and would be lost.

Entry format
^^^^^^^^^^^^

Each entry occupies one row in each bank of its way. A two-word key keeps key bits 63:0 in its first key word. The entry's last key word holds the valid bit in bit 63, the version in bits 62:56 and, in bits 55:0, key bits 119:64 for a two-word key or key bits 55:0 for a one-word key. Key bits above the table's width (bits 119:56 for a one-word key) are ignored by the hash and the compare. Action words are stored as they are returned.

The expected word of key slot c is formed from the lookup's key in the same layout, with the valid bit set and the table's version. An entry hits in way w when, for every key slot c below ``key_words``, the word at the way's row in bank(w, c) equals the expected word of slot c.

Hash
^^^^

The hash is an H3 family, one fixed 120 x 8 bit matrix per way. Bit j of the hash of way w is the exclusive OR of the masked key ANDed with the 120-bit row Q(w, j). The masked key is the key with bits 119:56 cleared for a one-word key. Q is generated by a 32-bit xorshift generator with seed ``32'h2545F491``. Each step sets x = x ^ (x << 13), then x = x ^ (x >> 17), then x = x ^ (x << 5), all modulo 2^32. For w from 0 to 3, for j from 0 to 7, for k from 0 to 3, one step is taken and x is placed in bits 32k+31:32k of Q(w, j). Bits above 119 are dropped. The first row, Q(0, 0), is ``120'h17462664e1b3ac8b9a74abe124b63a``.

The row of way w is ``(row_base & ~(row_size - 1)) | (hash(w) & (row_size - 1))``.

Results
^^^^^^^

When several ways hit, the lowest way wins. The result of a hit in way w at row r has:

- ``res_hit`` set and ``res_error`` clear;
- ``res_entry`` equal to bank(w, 0) in bits 11:8 and r in bits 7:0;
- in action slot k (bits 64k+63:64k of the bus's 256 bits) the word at row r of bank(w, 2+k) for k below ``action_words``, and zero in the other slots.

A miss has ``res_hit``, ``res_error``, ``res_entry`` and ``res_action`` all zero. A lookup of a disabled table is a miss and uses no bank. A lookup of an enabled table that is not legal uses no bank and returns ``res_error`` set with the other fields zero. A lookup that is not served (see below) returns the same. Every lookup gives exactly one result, with ``res_valid`` high for one cycle. While ``res_valid`` is low, the other result outputs of that bus hold the last result. After a core reset ``res_hit`` and ``res_error`` are zero, and ``res_entry`` and ``res_action`` are undefined until the first result.

A lookup uses the mapping, BANK_ROLE included, as it stands when the lookup enters E1, and keeps it to its result.

Bank scheduling
---------------

Each bank does one thing at each SRAM edge: a key read, an action read, an entry operation, or nothing. SRAM edge s is the E3 edge of the lookups granted for it. The grant for edge s is decided in the cycle that ends at edge s-1 (the grant cycle for s) and registered at E2.

A lookup granted for edge s reads its key banks at s and holds the action banks of all its ways for edge s+3, because the hitting way is not known at the grant. It takes all of its banks or none. Only the hitting way's action banks are read at s+3. A missed lookup reads no action bank.

The grant cycle for edge s serves, in this order, each taking only the banks that the earlier ones left free:

1. the action reads and entry operations claimed for s by earlier grant cycles;
2. the head of the entry queue, if it has lost 16 grant cycles, which claims its bank for s+3;
3. the lookups of slipped buses, lower bus first;
4. the other lookups, lower bus first;
5. the head of the entry queue, for s.

A lookup of step 3 or 4 fits when its key banks are free at s and its action banks are free at s+3. A lookup of step 4 that does not fit is deferred: it stays in E1 for one more cycle, its bus slips, and it is tried again in the next grant cycle as a lookup of a slipped bus. A lookup of step 3 that does not fit is not served. It passes the remaining stages with no bank, and its result has ``res_error`` set. Four lookups whose tables use disjoint banks always fit, so the sustained rate is four lookups per cycle, 4 per ns at 1.0 GHz. Two tables sharing a bank, or two buses looking up one table, cost a one-cycle deferral when they meet in one grant cycle. Lookups granted in different grant cycles never need one bank, because of the role rule in Tables and entries.

Bus slip
^^^^^^^^

Each lookup in E1 carries a late bit. A lookup that is deferred, and every lookup that enters E1 while the bus is slipped, is late, and late lookups are the lookups of step 3. When a lookup is deferred, the bus's next lookup (which was in E0) moves to the skid instead of E1, and the bus is slipped. While the bus is slipped, E1 is loaded from the skid and the skid from E0, so every later lookup of that bus runs one cycle late. When the skid holds no valid key at the moment E1 is loaded, E1 is loaded from E0 instead, the bus is no longer slipped, and the lookup entering E1 is not late. A bus therefore never has two lookups in one stage, and results leave in key order.

Entry queue
^^^^^^^^^^^

Entry writes and reads arrive over the register port and wait in a queue of four operations, done in order. An operation names a bank and a row, and a write carries 64 bits of data. The oldest operation is the head.

An operation pushed at edge p is the head from the grant cycle that begins at p. If an earlier operation is still queued, it is the head instead from the grant cycle after the one for that operation's SRAM edge, so operations reach the SRAM in order. In each grant cycle the head takes part in step 5. Once it has lost 16 grant cycles, it claims its bank for s+3 in step 2 of the next grant cycle, which always succeeds, and takes part in no further step. An operation leaves the queue at the end of the grant cycle for its SRAM edge, and the edge of that grant cycle registers it for the bank. The wait at the head is therefore at most 20 cycles from the head's first grant cycle to its SRAM edge. An operation whose bank is at or above ``NUM_BANKS`` is taken in step 5 of its first grant cycle without any access, and a read of it returns zero.

A lookup sees every write done at an earlier SRAM edge. A key read or action read and a write to the same row in the same bank never meet at one edge.

A write is acknowledged on the register port when it is queued. A read is acknowledged with its data, which is registered at the edge after its SRAM edge. While the queue holds four operations, a register access that would add one waits.

Counters
^^^^^^^^

A 16-bit error counter counts the results with ``res_error`` set, and a 16-bit deferral counter counts deferred lookups. Both count at the edge after the E2 edge of the grant cycle in which the lookup is decided, wrap at 2^16, and are cleared by a core reset and by a write to their register.

Register port
-------------

The register port runs on ``reg_clk``, at 125 MHz at most (a period of 8 ns or more), asynchronous to ``clk``. A transfer is a four-phase handshake on the port. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until it sees ``reg_ack`` high. The block raises ``reg_ack`` with ``reg_rdata`` valid and holds both until it sees ``reg_req`` low. The next request may be raised once ``reg_ack`` is low. The requester is reset with the port: ``reg_req`` is low while ``reg_rst_n`` is low, and a request that is high when the port leaves reset is a new transfer. Registers are listed in the Interface document.

Register domain
^^^^^^^^^^^^^^^

The register-domain controller has three states and samples the port inputs at each ``reg_clk`` edge.

- Idle: with ``reg_req`` high, an access starts a core transfer when the synchronized core-reset level is low and the synchronized core acknowledge is low. The address, write flag and write data are loaded into hold registers and the request level to the core rises (state Core). Otherwise the controller waits in Idle.
- Core: when the synchronized core acknowledge is high, ``reg_rdata`` is loaded from the core's read data, ``reg_ack`` rises and the request level falls (state Ack).
- Ack: when ``reg_req`` is low, ``reg_ack`` falls (state Idle). ``reg_rdata`` holds its value.

Core side
^^^^^^^^^

The request level reaches the core through a two-flop synchronizer. The core acts on a transfer at the first ``clk`` edge at which the synchronized request is high, its acknowledge is low, no entry read of an earlier transfer is awaiting its data, and the core is not in reset. It acts on each transfer once, unless a core reset comes before the acknowledge rises. The reset then cancels the transfer's waiting entry read or queued operation, and the core acts on the transfer again after the reset. An entry access that is waiting for room in the queue has not been acted on. At that edge a register write takes effect, a register read loads the core's read data register, and the acknowledge rises. An entry write is pushed into the queue at that edge if the queue has room, with the data of the entry address and write data registers at that moment, and the acknowledge rises. A write of the entry command register with the queue full, or an entry read, waits in the core. An entry read is pushed at the first such edge with room. At the edge after its SRAM edge the read data register and ENTRY_RDATA_HI are loaded, and the acknowledge rises if the synchronized request is still high. A register write leaves the read data register unchanged, so ``reg_rdata`` after a write shows the data of the last read. A write to the counters at an edge at which they would count clears them, and that edge's counts are lost. The core acknowledge reaches the register domain through a two-flop synchronizer.

The core acknowledge falls at the first ``clk`` edge at which the synchronized request is low. A core reset does not clear it.

Transfer time
^^^^^^^^^^^^^

This part adds up the statements above into the time of one register transfer, from ``reg_req`` rising to ``reg_ack`` rising. It states no new behavior. Tc is the core period and T the ``reg_clk`` period. "The k-th clk edge after" an event is the k-th rising edge of ``clk`` later than it, and likewise for ``reg_clk``. The counts assume that no synchronizer's first flop samples a level as it changes; in silicon such a flop may take the old value once more, which adds at most one period of the receiving clock to that crossing. The testbench's clocks never rise together.

A level passed through a two-flop synchronizer is seen by the logic behind it at the third edge of the receiving clock after the level changes: 2 to 3 periods of that clock.

A transfer whose ``reg_req`` is first sampled high at ``reg_clk`` edge R takes these steps.

1. Wait in Idle. The controller starts the transfer, and the request level rises, at the first ``reg_clk`` edge S from R on at which:

   - the previous transfer's core acknowledge is seen low. That transfer's request level fell at the edge A at which its ``reg_ack`` rose; the core acknowledge falls at the third clk edge after A, and the controller sees it low from the third ``reg_clk`` edge after that. S is therefore more than 2 Tc + 2 T and at most 3 Tc + 3 T after A. A requester that raises the next request as soon as it sees ``reg_ack`` low has it sampled at R = A + 2, and then waits floor(2 Tc / T) + 1 to floor(3 Tc / T) + 1 cycles in Idle: 1 cycle at T = 8 ns with Tc = 0.909 ns or 1.0 ns. A port that was idle long enough has no wait;
   - the core reset level is not seen. If ``reg_clk`` edges F to L sampled the core's reset level high, L being the last edge before the clk edge at which the core's reset synchronizer releases, the controller sees it at edges F + 2 to L + 2 and starts at none of them. An edge at the same instant as the reset's assertion may sample it or not;
   - the register port is out of reset: from edge k + 2 when ``reg_rst_n`` rises between edges k - 1 and k.

2. Request synchronizer. The core acts at clk edge P, the third clk edge after S (2 to 3 Tc), or at the first clk edge at which the core is out of reset, if that is later. The core acknowledge is low by then. No entry read of an earlier transfer awaits its data, unless a port reset cut that transfer off.

3. Core. The core acknowledge rises at clk edge D:

   - a register read or write that is not an entry operation: D = P (no wait);
   - an entry write: D = p, the edge at which it is pushed. p = P if the queue has room at P. With four operations queued, the write is pushed at the SRAM edge of the fourth operation ahead, because an operation leaves the queue at the end of the grant cycle for its SRAM edge and there is room from that edge on;
   - an entry read: pushed at p as an entry write is. Its first grant cycle is the one for SRAM edge g = p + 2, or for g = s' + 1 if the operation ahead of it has its SRAM edge s' later than p + 1. Its SRAM edge s is g to g + 19 (it loses at most 16 grant cycles, then claims its bank three edges ahead), and D = s + 1. With no operation ahead that is 3 to 22 core cycles after p; each operation ahead can add up to 20 core cycles, from its own SRAM edge.

4. Acknowledge synchronizer. ``reg_ack`` rises, with ``reg_rdata``, at the third ``reg_clk`` edge after D (2 to 3 T).

From S to ``reg_ack`` rising, with no operation queued ahead and the queue not full:

=========================== ========================== ==========================
Transfer                    More than                  At most
=========================== ========================== ==========================
register read or write      2 Tc + 2 T                 3 Tc + 3 T
entry write                 2 Tc + 2 T                 3 Tc + 3 T
entry read                  5 Tc + 2 T                 25 Tc + 3 T
=========================== ========================== ==========================

The wait in Idle of step 1 comes before. S and the edge at which ``reg_ack`` rises are both ``reg_clk`` edges, so the time between them is a whole number of T within these limits. The testbench computes the least and greatest ``reg_ack`` edge of every transfer from that transfer's own clock edges, the previous transfer's ``reg_ack`` edge and the entry operations ahead of it, with each step's least and greatest value above, and fails a transfer acknowledged outside them. A transfer with a core or port reset asserted during it, the first transfer after one that a port reset cut off, and an entry operation queued while the queue may hold an operation of such a transfer are not timed, because their time depends on where the reset fell; each run prints how many transfers it timed and how many it did not.

Clocks, resets and modes
------------------------

=========== =========== ========================================================= ========================================
Clock       Port        Period                                                    Domain
=========== =========== ========================================================= ========================================
core        ``clk``     1.0 ns in func, 10 ns in shift                            all but the register-domain controller
register    ``reg_clk`` 8 ns or more in func (125 MHz at most), 10 ns in shift    register-domain controller
=========== =========== ========================================================= ========================================

The two clocks are asynchronous. Only single-bit levels cross, each through a two-flop synchronizer: the request level, the core acknowledge and the core-reset level. Address, write data and read data are held stable while they cross and are used only once the synchronized level has changed. Crossing paths are bounded by one core period (``set_max_delay -ignore_clock_latency``) with hold false.

Resets
^^^^^^

Each domain has its own active-low reset, ``rst_n`` and ``reg_rst_n``, asserted asynchronously and released through a two-flop reset synchronizer in its own domain. The logic behind a synchronizer uses synchronous reset, because ASAP7's scan flops have no asynchronous reset. If a reset input rises between edges k-1 and k of its clock, the synchronizer releases at edge k+1, and the logic behind it samples its first inputs at edge k+2.

Both resets must be asserted together at power-up for at least four cycles of each clock. Later, either can be asserted alone for any length.

A core reset disables every table, empties the entry queue, clears the counters and drops every lookup in flight. An entry write registered for its bank at the edge before the reset is still written. Keys are ignored while the core is in reset, and no result is launched during the reset or for eight cycles after it. SRAM contents and the other mapping fields are kept. A lookup sampled at the first edge after the core leaves reset returns a miss, because every table is disabled. The reset flag (RESET_FLAG) is a core register, set at every core edge while the core is in reset and cleared only by a register write with bit 0 set. A core reset of any length reaches it, because the core's reset synchronizer holds the reset for two core edges after the input rises. The flag tells software to reload the mapping and to rewrite the entries it wrote after STATUS bit 0 last read 1.

The register domain sees the core's reset level through a synchronizer and starts no transfer into the core while that level is high. The core acts on no transfer while it is in reset. A transfer started just before the core reset, or during a reset too short for the register domain to see, is carried out once after the reset. One completed just before the reset ends normally, and the reset then undoes its effect. Software therefore clears the flag before it reloads the mapping and reads it again afterwards, and repeats the reload if the flag is set.

A reset of the register port alone clears the controller, ``reg_ack`` and ``reg_rdata``, and leaves the reset flag and every other register unchanged. Lookups keep running. A transfer already acted on in the core completes there, and the core acknowledge falls when the synchronized request falls. A transfer whose synchronized request falls before the core acts on it is not carried out. The controller starts its next core transfer only after the synchronized core acknowledge is low.

Scan and clock gating
^^^^^^^^^^^^^^^^^^^^^

Modes are ``func`` and ``shift``. Full scan replaces every flop but the first stages of the synchronizers and the reset synchronizers, with 16 chains in the core domain (``scan_in[15:0]`` to ``scan_out[15:0]``) and one in the register domain (``scan_in[16]`` to ``scan_out[16]``), balanced within 5 % and stitched by placement. ``scan_en`` is held at 1 in shift and 0 in func. Clock gates are ICG cells behind a wrapper with their test enable on ``scan_en``. Every pipeline register group with a valid, the mapping table words, the bank compare registers and the output registers are gated. Every clock gate whose group holds a flop with a reset value is enabled while its domain's reset is asserted, so that the reset reaches those flops. The SRAM wrapper holds ``ce_in`` and ``we_in`` low while ``scan_en`` is high, so shifting never writes a bank.

Floorplan
---------

The planned size is about 48,000 cells and the ten 256 x 64 SRAMs. Synthesis of the RTL frozen at commit 59f0453 gives 40,402 cells, and the placed block of run flow6-final holds 48,915 cells, the clock tree, buffers and hold cells included, with taps, fill and decaps left out. The outline is a 2.4:1 rectangle with its long side east-west, sized for 48 % utilization of the core by synthesized standard cells and SRAMs. The core is made of whole rows and sites, and its size is computed by the floorplan script from the synthesized area. The synthesized cells take 5,999 um2 in their layout sizes and the ten SRAMs 7,022 um2 (16.72 x 42.0 um each), which gives a core of 258.28 x 105.03 um and a die of 262.60 x 109.35 um (28,716 um2).

::

    N  | west band | N0> <N1 N2> <N3 N4> | east band |
       |           |    middle band      |           |
    S  |           | S0> <S1 S2> <S3 S4> |           |

The SRAMs stand unrotated, five along the north core edge and five along the south, flush with the edge. Their signal pins are all on one 42 um side on M4, so they are placed as mirrored pairs whose pin sides face a shared channel of about 20 um, where the two banks' slices sit. The field of SRAMs lies against the west band, which takes capture, hash, scheduler, register port and the mapping tables. The entry queue and merge units sit in the middle band between the SRAM rows. The east band takes the result crossbar and the output registers, because 640 action bits fan out to 1,024 output bits there. The bands' widths are derived by the floorplan script from the synthesized area of their units, at 42 % density in the west band and 30 % in the east band, and came out at 78.6 um and 32.0 um in run flow6-final. The bands guide global placement only and are lifted before legalization. No region may exceed 55 % cell density at placement.

The mapping tables are in the west band, not between the SRAM rows, because every lookup reads all 16 tables' grids in the hash units. In the middle band that put 1,200 to 1,500 wires across the SRAM field, where only M6 runs over the SRAMs, and global routing overflowed (design review row F6).

Back-to-back SRAMs stand 2 um apart, because their M4 pin shapes and obstructions break the M4 spacing rule when they abut. Each key input and register port input has a buffer at its port. Global placement aims at a density of 0.46, and the cells of any bin above 52 % after the wire-length pass are padded by two sites and legalized again. The densest bin of run flow6-final holds 54.8 % against the 55 % cap, at the input buffers along the west edge.

Key buses, register port, clocks, resets, ``scan_en`` and ``scan_in`` are on the west edge. Results and ``scan_out`` are on the east edge. Pins are on M4 and M6. Signals route on M1 to M7. East-west buses cross the SRAM field on M6, above the SRAMs' M4 obstructions. Power straps are on M8 and M9 only. Static IR drop must stay within 3 % per rail with each SRAM at 3 mW.

Power grid
^^^^^^^^^^

M9 straps of 1.8 um at a 5.8 um pitch run north-south over the whole die, at the offset that lays the most whole straps over the SRAMs, so every SRAM has at least one VDD and one VSS strap across it. M8 runs east-west and carries current sideways to the straps under the nearest bumps. The rails cannot reach it through the grid generator's own connections, so the flow draws M8 itself: a 0.22 um strap on every rail, of the rail's own net, so that the nets alternate at the 0.27 um row pitch, and 0.34 um straps on every supply stripe of each SRAM row, shared by back-to-back SRAMs. Stacked vias join the rails and the SRAMs' M4 stripes to both layers. They use single cuts from M5 to M7 at a cut pitch of 0.08 um, because wider via arrays break the kit's M7 width and V6 spacing rules.

The chip places 80 copies under one bump grid, and the die's width is no multiple of the bump pitch, so the grid must hold the drop wherever the bumps land. A bank that no pad of its own row covers sends its 8.7 mA (6 mW at the typical 0.7 V) through M8 to the straps under nearby pads. With M8 only on every 22nd row edge, half of that current was still in the bank's own three M9 straps 14 um below it, on its way to the far row, and the drop reached 3.8 % (run bumps-flow5). With a strap on every rail the worst drop over one period of bump positions is 2.37 % (run bumps-flow6). M8 therefore breaks the kit's M8.S.8, which asks 1 um beside any edge of 1 um or more. The rails' own via landings on M8 break it at any drawing, and the one drawing that meets it, M8 only under the M9 straps, read 3.4 % (run m8-columns). Sign-off does not judge that rule, because stock blocks break it too.

The block is fed over M9 pins drawn under one assumed bump map: two rows at a quarter and three quarters of the height, a bump every 25 um along a row with VDD and VSS alternating, the rows staggered, and 16 um pads. Each pad becomes an M9 pin on the straps under it, 59 pin shapes in all. The sign-off drop at these pins is 0.91 % on VDD and 1.86 % on VSS in run flow6-final.

Supply grid ECO of the ten-bank layouts
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 hands off release 1.0's frozen block, its kit ECO and the 1.1 GHz grade with one change to their supply grid, made by the script ``flow/grid_eco.tcl`` on each released final database. The rail straps on M8 stop at each SRAM's keep-out, so along the inner edge of every bank row each M9 strap ran 1.5 um (1.7 um on the south row) without a via between the last rail strap and the first SRAM strap. The script gives every rail position that crosses a keep-out clear of the SRAM and of the SRAM's own M8 straps its strap back across the keep-out, 0.22 um wide on the rail's net and position, so that it joins the rail straps on both sides, and puts the rails' via array to M9 under each M9 strap of that net wholly over it. That is three positions at each inner edge of the three keep-out groups of each row, 18 joins and 93 via arrays. Nothing else changes: the cells, the signal wiring on M1 to M7 with its cuts, the supply pins and the flow's grid script, which stays an input of every released build.

The change was made for the bump shift study. With the map moved 37.5 um along and 27.34 um across, the study read 4.95 % on VSS at bank 0 of release 1.0, where the drop solver's network of bank 0's three straps came apart across that via-free stretch and the bank's current took a 43 um detour (run record grid-eco-1.3, Diagnosis). The joins leave no stretch of a strap without a via over the logic and the keep-out bands longer than 0.54 um, and carry current sideways along the banks' inner edges.

Each changed layout is signed off as its own configuration (``table_xbar_grid``, ``table_xbar_eco_grid``, ``table_xbar_1100_grid``) with its start's corners, extraction rules, modes and settings, its level's limits, and a frozen table whose start is the released final DEF and which keeps the netlist, placement, base layers, clock tree, ports, pins, pin order, outline and M1 to M7 with their cuts.

Kit update
----------

After the first sign-off, the foundry's late release bans every SLVT cell of drive 1 (names ending ``x1_ASAP7_75t_SL``) and every AOI and OAI cell with three input groups (``AOI`` or ``OAI`` followed by three digits, in every threshold flavour), and adds 10 % to the wire capacitance of M1 to M5. The update is applied by script at build time to the cell lists, the layer RC and the extraction rules. The frozen routed database is then carried through it by an ECO script: banned instances are swapped, timing is repaired at the new capacitance, no macro or pin moves, and at most 8 % of the unbanned standard-cell instances change. The ECO has its own sign-off configuration with the same limits and a frozen table naming the start database. Long buses on M6 and M7 are not touched by the capacitance change.

Budgets
-------

============ =========================================== ================================================================
Item         Target                                      How it is held
============ =========================================== ================================================================
latency      at most 9 cycles without contention         8 register stages, 9 while slipped, measured by the testbench
rate         4 lookups per ns on disjoint banks          grant of four lookups per cycle, measured by the workload run
setup        1.0 ns at SS, 30 ps uncertainty, 5 % OCV    stages of one cycle, wire stages on their own
hold         8 ps uncertainty at FF                      hold buffers on SRAM inputs with short wires (50 ps SRAM hold)
port budgets 400 ps in, 450 ps out, 4 ns register port   capture and output registers beside their edges
SRAM timing  218 ps clock to data plus 10 % derate       typical view only, so every SRAM figure is an estimate
SLVT         at most 32 % of cells                       counted by the project's own script
IR drop      3 % per rail                                M8 and M9 straps
============ =========================================== ================================================================

1.1 GHz grade
-------------

The grade is the same RTL (frozen at commit 59f0453) and function, laid out again on the late kit release in release 1.0's die, pins and SRAM places, and signed off with the core clock at 909 ps. It is the configuration ``table_xbar_1100``: design file ``design_1100.json`` (which sets the bench's core clock to 0.909 ns), constraints ``constraints/table_xbar_1100.func.sdc`` and ``.shift.sdc`` (which set the core period and the crossing bound and then read the block's constraints), settings in ``flow/table_xbar_1100/`` on top of the block's, and its own build folder. Release 1.0 keeps building as it was released.

============================= ==================================================================================
Target                        Grade
============================= ==================================================================================
core clock                    909 ps at SS, 0.63 V, 100 C, 30 ps setup and 8 ps hold uncertainty, 5 % OCV
register port, scan shift     125 MHz at most and 100 MHz, as in release 1.0
port budgets                  400 ps on key inputs, 450 ps on results, 4 ns each way on the register port, 4 ns on every port in shift, all in absolute time; scan ports in func at 40 % of 909 ps (364 ps)
crossings, reset releases     bounded by 909 ps in both modes
rate, latency                 four lookups per cycle on disjoint banks (4.4 per ns), at most 9 cycles
outline                       release 1.0's die of 262.60 x 109.35 um, pins and SRAM places; the synthesized cells and SRAMs at 48 % of the core (47.5 to 48.5 %), about 6,135 um2 of synthesized cells at most
kit                           the late release from synthesis on: no banned cell anywhere, its layer RC in every estimate and its extraction rules in sign-off
SLVT, drop, layers            as release 1.0: SLVT at most 32 % of cells, 3 % static drop per rail at the pins and over the bump shift study, signals on M1 to M7
============================= ==================================================================================

Where release 1.0 spends the period
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These come from release 1.0's sign-off at SS in func (runs flow6-final and eco6-final), and from the grade's first layout where they say so.

- The worst path (+60.9 ps at 1,000 ps) runs 22 cells from ``u_scheduler.op_claim_bank_q[11]`` through the grant logic into ``gen_bus[2].u_capture.next_key_q[21]``. Its last two cells are hold cells (HB1xp67 and HB3xp67, 112 ps together) that repair placed at that register's D pin for the key input's hold, behind the skid select, so the grant path pays for the key port's hold.
- The entry queue's count path from the same register is next (+61.8 ps), then the capture-to-hash paths (+62 to +64 ps).
- The register read path from ``u_reg_bridge.hold_addr[4]`` through the mapping table read to ``u_reg_core.read_data_q[7]`` arrives at 879 ps, 9 ps under a 909 ps crossing bound before the late release's capacitance (design review row G4).
- 90 % of the logic cells are RVT, 7 % LVT and 3 % SLVT. Several cells of the worst path are drive-1 SLVT, which the late release bans, and the ECO of release 1.0 on the late release reached 987 ps (+13.1 ps).
- The clock tree is RVT. In the grade's first layout (run grade-run1) it reached the registers 360 to 430 ps after the clock port at SS, so the 5 % derates alone part launch and capture by about 40 ps on every path.
- Hold at FF is +6.9 ps at the register port's scan input and +14.1 ps in the core.

What each change buys
^^^^^^^^^^^^^^^^^^^^^

1. Synthesis at 909 ps on the late release, with the banned cells barred: the synthesizer chooses LVT where the period needs it, at the same footprints. It gives 3,068 LVT and 891 SLVT cells where release 1.0 had 1,872 and 1,165, and 6,007.8 um2 of synthesized cells, 9 um2 more than release 1.0; the utilization check after synthesis reads 48.03 %.
2. The late release's layer RC in every estimate from the first placement on, so that repair sees the capacitance that sign-off extracts.
3. The clock tree in LVT buffers of the same sizes: in the grade's layouts the registers' insertion fell from 360 to 430 ps (grade-run1) to 310 to 330 ps (grade-run2), which takes about 10 ps of derate off each path.
4. The key ports' hold delay behind their input buffers, ahead of the skid select (design review row G5): 519 HB2xp67 cells, about 45 um2. The skid-select paths rose from 6.8 to 47.2 ps at global route.
5. No useful skew. The capture and output registers stay at the mean arrival for the port budgets and the 30 ps port register window; the register read path and the capture-to-hash paths closed without it.
6. Placement aims at a density of 0.44 instead of 0.46, and a second padding round measures the room beside the SRAMs as the floorplan check does, because setup repair at 909 ps took the bin east of bank 4 to 56.0 % at 0.46.

No RTL change is needed: the grade's first layout met 909 ps at sign-off (grade-run1, +21.0 ps setup, +13.0 ps hold) before changes 3 to 6.

Eight-bank derivative
---------------------

The derivative ``table_xbar_8bank`` is the block with ``NUM_BANKS`` = 8, for stages whose tables fit in eight banks. It gives up two banks of capacity (8 x 256 x 64 bits instead of 10 x 256 x 64) for a die about 15 % smaller. Its top ``rtl/table_xbar_8bank.sv`` holds ``table_xbar`` as ``u_xbar`` with ``NUM_BANKS`` set to 8 and nothing else, so that one chip compile can hold both sizes, each as its own cell. ``rtl/table_xbar.sv`` keeps its default of 10 and every other RTL file is shared. The ports, the register map, the latency, the one-cycle grant, the clocks, modes and budgets are those of release 1.0. It is the configuration ``table_xbar_8bank``: design file ``design_8bank.json`` (which names the derivative's top, lists both top files and gives the testbench the defines ``DUT_TOP`` and ``DUT_BANKS``), constraints ``constraints/table_xbar_8bank.func.sdc`` and ``.shift.sdc`` (which read the block's), settings in ``flow/table_xbar_8bank/`` on top of the block's, and its own build folder. It is built on the late kit release from synthesis on, as the grade is, at 1.0 GHz. There is no frozen database and no ECO.

What the bank count changes:

- the ID register reads 0x58420008;
- BANK_ROLE has bits 7:0, and its bits 9:8 read zero and ignore writes;
- a table whose used cells name bank 8 or 9 is not legal, so its lookups return ``res_error``;
- an entry write to bank 8 or 9 is acknowledged and changes nothing, and an entry read of them returns zero, as for any bank at or above ``NUM_BANKS``;
- the result crossbar selects one of eight banks for each slot.

The rate of four lookups per cycle holds when the four tables searched in one cycle fit in eight banks, key and action banks together. Release 1.0's workload uses 4, 2, 1 and 3 banks. On eight banks two of its buses would meet in a bank every cycle, both would slip, and one of the two slipped lookups would be returned with ``res_error``. A stage whose tables need nine or ten banks between them therefore takes the ten-bank block. The derivative's workload run searches four tables of 2, 2, 1 and 3 banks (table 3 with a key bank and an action bank, table 7 with two key banks, table 12 with one, table 15 with a key bank and two action banks) and prints their shapes beside its rate figure.

Floorplan of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^

::

    N  | west band | N0> <N1 N2> <N3 | east band |
       |           |   middle band   |           |
    S  |           | S0> <S1 S2> <S3 |           |

Four SRAMs stand along the north core edge and four along the south, as two mirrored pairs a row whose pin sides face a 20 um channel, where the two banks' slices sit. The field ends at the east edge of the last pair, about 109 um from the west band. The core is sized as release 1.0's, from the derivative's own synthesis, for 48 % utilization by synthesized cells and SRAMs in a 2.4:1 outline.

=============================== ============================== ===============================
Item                            Plan's estimate                Synthesis of the derivative
=============================== ============================== ===============================
synthesized cells               about 36,000                   36,744
synthesized cell area           about 5,400 um2                5,448.0 um2
SRAM area                       5,618 um2                      5,617.9 um2
core                            about 235 x 98 um              238.52 x 96.66 um
die                             about 24,400 um2               242.84 x 100.98 um (24,522 um2)
=============================== ============================== ===============================

The die is 14.6 % smaller than release 1.0's 28,716 um2. The band between the SRAM rows is 12.6 um tall between the SRAMs and 10.6 um inside their keep-outs, against 21 um in release 1.0. Closed to all but the entry queue and merge units, as in release 1.0, it sent the south banks' slices into the mouths of the north channels, and a bin there reached 58.2 % after placement. The derivative therefore leaves that band open to every cell, and the entry queue and merge units settle where their wires are shortest. The west band keeps the hash units, mapping tables and scheduler, which barely shrink with the bank count, in a die 8 % shorter, so it is sized at 40 % density instead of 42 % and came out 85.1 um wide. The east band takes the rest, 44.5 um.

The west edge carries 605 pins on 96.66 um of core height, 7 % more per um than release 1.0. The floorplan script first places them for wire length, then keeps their order and spaces them at an even pitch of 0.153 um over the whole edge, alternating M4 and M6, so that their input buffers and capture flops spread along it. The densest bin of the first global placement holds 46.4 % and that after placement 54.0 %, against the 55 % limit.

The supply pins are drawn under the chip's bump map taken as fixed numbers (Integration notes, Supply): rows 54.675 um apart, the first 27.34 um above the die's south edge, a bump every 25 um along a row with VDD and VSS alternating, the rows staggered, 16 um pads. The derivative is 1.85 row spacings tall, so a copy can sit under the map with a row over its middle band and the others near its long edges, and the bump shift study moves the map over one whole row spacing across the rows.

