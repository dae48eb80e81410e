Interface
=========

The block has four key buses and the register port on its west edge and four result buses on its east edge. Bus b of a packed port uses bits [b*W+W-1 : b*W], where W is the port's width per bus. Timing of the pipeline and the register port is given in the specification.

Ports
-----

============== ===== ====== ========= =========================================================================
Port           Dir   Width  Clock     Function
============== ===== ====== ========= =========================================================================
``clk``        in    1                core clock, 1.0 GHz
``rst_n``      in    1                core reset, active low, asynchronous assertion
``reg_clk``    in    1                register port clock, 125 MHz at most (a period of 8 ns or more)
``reg_rst_n``  in    1                register port reset, active low, asynchronous assertion
``key_valid``  in    4      clk       a key is presented on the bus
``key_table``  in    16     clk       logical table ID, 4 bits per bus
``key_data``   in    480    clk       key, 120 bits per bus
``res_valid``  out   4      clk       one cycle per lookup, 8 cycles after its key (9 while slipped)
``res_hit``    out   4      clk       the lookup hit
``res_error``  out   4      clk       the lookup was not served, or its table is not legal
``res_entry``  out   48     clk       hitting way's first key bank (bits 11:8) and row (7:0), 12 bits per bus
``res_action`` out   1024   clk       action data, four 64-bit slots per bus
``reg_req``    in    1      reg_clk   transfer request, held until ``reg_ack`` is high
``reg_write``  in    1      reg_clk   1 for a write, 0 for a read
``reg_addr``   in    16     reg_clk   byte address, bits 1:0 ignored
``reg_wdata``  in    32     reg_clk   write data
``reg_ack``    out   1      reg_clk   transfer done, held until ``reg_req`` is low
``reg_rdata``  out   32     reg_clk   read data, valid while ``reg_ack`` is high
``scan_en``    in    1                scan shift enable, 0 in functional mode
``scan_in``    in    17               scan chain inputs, 15:0 core domain, 16 register domain
``scan_out``   out   17               scan chain outputs
============== ===== ====== ========= =========================================================================

Results on a bus hold their values while ``res_valid`` is low. The key buses have no back pressure: every valid key is answered by exactly one result, in order.

Registers
---------

Registers are 32 bits wide. Unused bits read as zero and are ignored on write. An address with no register reads as zero, ignores writes and is acknowledged. Every register is in the core and is reached through the crossing described in the specification.

========== ================ ====== =============================================================================
Address    Name             Access Content
========== ================ ====== =============================================================================
0x0000     ID               R      0x58420000 plus ``NUM_BANKS`` in bits 7:0
0x0004     STATUS           R      bit 0: the entry queue holds no operation
0x0008     RESET_FLAG       R/W1C  bit 0: a core reset has occurred since the flag was last cleared
0x000C     COUNTERS         R/W    bits 15:0 error results, bits 31:16 deferred lookups; a write clears both
0x0010     ENTRY_ADDR       R/W    bits 11:8 bank, bits 7:0 row
0x0014     ENTRY_WDATA_LO   R/W    entry write data, bits 31:0
0x0018     ENTRY_WDATA_HI   R/W    entry write data, bits 63:32
0x001C     ENTRY_CMD        W      a write queues an entry write of ENTRY_WDATA to ENTRY_ADDR; reads as zero
0x0020     ENTRY_RDATA_LO   R      a read queues an entry read of ENTRY_ADDR and returns bits 31:0 of its data
0x0024     ENTRY_RDATA_HI   R      bits 63:32 of the last entry read
0x0028     BANK_ROLE        R/W    bit b, for b below ``NUM_BANKS``: bank b holds action data (1) or key words (0)
0x0100+16t MAP_CTRL(t)      R/W    mapping of table t, t = 0 to 15 (see below)
0x0104+16t MAP_GRID0(t)     R/W    grid bits 31:0 of table t
0x0108+16t MAP_GRID1(t)     R/W    grid bits 63:32 of table t
0x010C+16t MAP_GRID2(t)     R/W    grid bits 95:64 of table t
========== ================ ====== =============================================================================

A write to ENTRY_RDATA_LO or ENTRY_RDATA_HI is ignored. A read of ENTRY_CMD returns zero and queues nothing.

Reset values
^^^^^^^^^^^^

A core reset clears the enable bit of every MAP_CTRL, the counters, ENTRY_RDATA_HI and the entry queue, and sets RESET_FLAG. The other fields of MAP_CTRL, the grids, BANK_ROLE, ENTRY_ADDR and the entry write data keep their values, and are undefined after power-up until written. A register port reset changes no register.

MAP_CTRL
^^^^^^^^

====== ============ ===================================================================
Bits   Field        Encoding
====== ============ ===================================================================
0      enable       1 enables the table
1      key_words    0 for one key word, 1 for two
3:2    ways         number of ways minus one
5:4    action_words 0, 1, 2 or 4 words for the codes 0, 1, 2 and 3
7:6    row_size     32 << code rows per way
15:8   row_base     first row; bits below the row size are ignored
22:16  version      table version
====== ============ ===================================================================

MAP_GRID
^^^^^^^^

The three grid registers form a 96-bit grid of 24 four-bit cells. Cell n, with n = 6w + slot, is in bits 4n+3:4n and holds bank(w, slot). Slots 0 and 1 are the key words and slots 2 to 5 the action words 0 to 3.

Where requests meet
-------------------

============================================================ ===========================================================================================
Case                                                         Outcome
============================================================ ===========================================================================================
Two lookups in one grant cycle need one bank                 The lower step, then the lower bus, is granted; the other is deferred, or not served if its bus is slipped
Lookups granted in different grant cycles need one bank      Cannot occur for legal tables, because key banks and action banks are apart (BANK_ROLE)
A lookup and an entry operation need one bank at one edge    The lookup is granted, unless the entry operation has waited 16 grant cycles and claimed that edge
A lookup and an entry write on one entry                     The lookup sees the write if the write's SRAM edge is before the lookup's read of that bank
Two queued operations on one entry                           Done in queue order; a read after a write returns the written data
A mapping write while lookups of that table are in flight    Lookups that entered E1 before the write's core edge complete with the old mapping, later ones use the new one
An entry write arriving with the queue full                  The transfer waits until an operation leaves the queue; nothing is lost
A register access across a core reset                        Not acted on in the core while it is in reset; one in flight is carried out once after the reset, after RESET_FLAG is set
A register access across a register port reset               Dropped if the core has not acted on it, completed in the core otherwise; RESET_FLAG is unchanged
A lookup and a core reset                                    Keys are ignored in reset; lookups in flight are dropped with no result
============================================================ ===========================================================================================

Because the register port is asynchronous to the core, the order of a register transfer and a given lookup is free unless software waits for the transfer's acknowledge and then for the lookup pipeline to drain (ten cycles).
