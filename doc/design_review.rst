Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. One reader worked through ordinary operation, one through limits, errors and mode changes, and one through the budgets. Each row gives a failing case that the reader could show, the fix now in the specification, and the test or run that covers it. Rows R1 to R9 are the findings on the first plan, F1 to F5 were found while the plan was turned into the specification, F6 came from the first placements, S1 and S2 came from a second review of the specification by the same rules, L1 came from a review of the signed-off layout, G1 to G5 came from a review of the plan for the 1.1 GHz grade, D1 to D6 from a review of the plan for the eight-bank derivative, and P1 to P5 from a review of the plan for the supply grid ECO of the ten-bank layouts.

Bench tests are named as in the ``+test`` argument, which lists the tests of one run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - One table looked up every cycle keeps its action bank claimed at every edge. Entry operations to that bank never run, the queue fills and the register port stops acknowledging.
     - An entry operation that has lost 16 grant cycles claims its bank three edges ahead, before that grant's lookups. The displaced lookup is deferred, or not served if already late.
     - ``entry``: writes and reads to a key bank and an action bank of a table looked up every cycle, acknowledge within the bound, lost lookups counted
   * - R2
     - serious
     - Two lookups of one cycle that share an action bank both need it at one fixed action edge, so one was dropped although the bank was idle the cycle before and after.
     - The action read follows each lookup's own key read by three edges, and the grant is whole or nothing over key and action banks, so a one-cycle deferral resolves the conflict.
     - ``conflicts``: packed key banks, packed action banks, one table on two and on four buses
   * - R3
     - serious
     - A deferred lookup and the next lookup of its bus met in one stage, with one crossbar path and one merge unit per bus.
     - A deferral slips the whole bus by one cycle through a one-entry skid until the bus has an idle cycle.
     - ``conflicts``: deferral followed by back-to-back lookups, with and without an idle cycle
   * - R4
     - minor
     - Per-bank priority with whole-or-nothing grants could give one bank to a lookup that cannot get its other bank.
     - Requests are decided in the listed order, each taking only the banks left free.
     - ``conflicts`` and ``random`` against the model
   * - R5
     - serious
     - Ten register stages put the result ten cycles after the key, against a bound of nine.
     - Eight stages, nine while slipped. SRAM data passes the result crossbar straight into the output registers.
     - ``workload``: FIGURE latency_cycles; placed timing of the result stage at SS
   * - R6
     - serious
     - The east band held the 14,000-cell result crossbar at 40 % density with the west band at 50 %.
     - The SRAM field lies against the west band and the spare width goes east. No region above 55 % at placement.
     - Regional density and congestion at the first placement, in runs/
   * - R7
     - minor
     - SRAM inputs driven from the middle band see about 54 ps of data delay at FF against 63 ps of hold.
     - Hold buffers on those inputs are planned.
     - Hold at FF after the clock tree and at sign-off
   * - R8
     - serious
     - A gated group whose gate opens only on a write sees no clock during a synchronous reset, so a table stays enabled.
     - Every clock gate whose group holds a flop with a reset value is enabled while its domain's reset is asserted.
     - ``reset_core``: core reset in mid-traffic, lookup in the first cycle after; four-state simulation
   * - R9
     - serious
     - A core reset just after the core raised its acknowledge let reg_ack rise while the reset cleared the write.
     - No transfer starts while the core is in reset. The core acknowledge falls only with the request. A reset flag records every core reset.
     - ``reset_core``: core reset at several phases of a register write and read, access in the first cycle after each reset
   * - F1
     - serious
     - After an aged operation claims edge s+3, the next queued operation could win step 5 at edge s+1, so a read queued after a write to the same entry returned the old word.
     - The next operation becomes the head only after the grant cycle for the claimed operation's edge.
     - ``entry``: a write and a read of one entry queued back to back under full-rate traffic
   * - F2
     - serious
     - A mapping write to a table with lookups in flight: a lookup that read its grid again after the grant could read banks it was not granted and corrupt another bus's lookup.
     - A lookup samples the mapping once, as it enters E1, and carries it to its result.
     - ``mapping``: grid rewritten while lookups of the table are in flight
   * - F3
     - serious
     - A core reset of five cycles falls between two reg_clk edges, so the register domain never sees it. The reset flag stays clear and software keeps using a cleared mapping.
     - First a rule that a core reset lasts three reg_clk cycles. Replaced after S2: the flag is a core register, set by the core's own reset.
     - ``reset_flag``: a 3 ns core reset just after a reg_clk edge
   * - F4
     - minor
     - A reset flag kept in the core cannot be read while the core is in reset, because no transfer starts then.
     - First a register-domain flag answered without crossing. Replaced after S2: a read started during the reset waits until the core leaves it and returns the flag set, which is what software needs to know.
     - ``reset_core`` and ``reset_flag``: the flag read while the core is in reset
   * - F5
     - minor
     - The core acknowledge has no reset, so after power-up it is unknown until the cleared request has crossed.
     - Both resets are asserted together at power-up for at least four cycles of each clock.
     - Four-state simulation after reset
   * - F6
     - serious
     - With the mapping tables in the middle band, every lookup's read of all 16 grids crossed the SRAM field, where only M6 runs over the SRAMs. The field's 1,400 to 1,900 horizontal tracks met a demand of 2,300 to 3,700 nets, and global routing overflowed.
     - The mapping tables move to the west band beside the hash units, and the bands are sized from the synthesized area of their units.
     - Global routing with no overflow, recorded in runs/
   * - S1
     - serious
     - Table A keys in bank 1 with action data in bank 0, and table B keys in other rows of bank 0. On one bus, A is looked up three cycles running and then B twice. A's action reads hold bank 0 at B's edge and again after B's deferral, so both B lookups return ``res_error`` although no two lookups met in one cycle.
     - Each bank holds either key words or action data for all its tables, as set in BANK_ROLE, and a table that breaks the rule is not legal. Lookups granted in different cycles then never need one bank.
     - ``bank_roles``: the case above with B illegal, then B keyed in a shared key bank on one and on two buses, and each cell's role checked alone
   * - S2
     - serious
     - A 3 ns core reset just after a reg_clk edge ends before the next reg_clk edge, so the register-domain flag never saw it. Every table was disabled and the flag read 0, so software would not reload the mapping. A register port reset could also change the flag.
     - The flag is a core register, set at every core edge in reset and cleared only by a write. The core's reset synchronizer holds any reset for at least two core edges. A register port reset leaves it alone.
     - ``reset_flag``: the short reset, a register port reset alone, and a write with bit 0 clear
   * - L1
     - serious
     - The signed-off drop (1.12 % on VSS) held only while one of bank 0's M9 VSS straps lay under an assumed north pad, with the M9 offset set by hand. The die's 262.60 um is no multiple of the 25 um bump pitch, so 80 copies under one bump grid see the bumps at different places. With the bump map moved, the drop reached 3.81 % (run bumps-flow5).
     - M8 gets a strap on every rail, so that a bank that no pad of its row covers reaches the straps under nearby pads sideways, and the M9 offset is found by the grid script again. The drop is judged over one period of bump positions.
     - ``make check-bumps`` and the ECO's own ``check-eco-bumps``: fourteen power and drop runs with the bump map moved along and across the rows, including the two positions that leave the lone banks uncovered (runs bumps-flow6 and bumps-eco6)
   * - G1
     - serious
     - The grade built under its own name still closes to 1000 ps after synthesis, because every later stage, the own checks and the bench's design file read release 1.0's constraints, period and kit files by fixed paths. Editing them in place moves release 1.0.
     - The functional SDC, the crossing bound, the core period, the design file and the kit files (banned cells, layer RC, extraction rules) are make and Tcl variables whose defaults are release 1.0's, set for the grade in its own files (``flow/table_xbar_1100/config.mk``).
     - A clean rebuild of release 1.0 before the grade's first run: identical synthesized, final and ECO netlists and DEFs, and the record check passing for both configurations (runs/grade-1.1.rst)
   * - G2
     - serious
     - A die at 48 % of the grade's own synthesis exceeds 28,716 um2 as soon as synthesis grows by one site column (release 1.0's die is 0.5 um2 under it), and a faster clock and the bans make synthesis grow.
     - The grade keeps release 1.0's die, core, pins and SRAM places, written from release 1.0's floorplan into its settings; its starting utilization must stay within 47.5 to 48.5 %, checked right after synthesis, and the speed comes from thresholds at the same footprint and the layout.
     - ``make check-utilization-1100`` in CI (48.03 %), and the floorplan's own check that every SRAM lands where it was released
   * - G3
     - serious
     - Port budgets given as 40 % and 45 % of 0.909 ns (364 and 409 ps) let the block pass while the chip's key and result paths, which the requirements give 400 and 450 ps, fail by up to 41 ps.
     - The key and result budgets are 400 and 450 ps in absolute time at every grade; only the scan ports keep 40 % of the period.
     - Sign-off's sdc and slack checks of the grade against its limits
   * - G4
     - serious
     - The crossing and reset bound stayed at 1000 ps against a 909 ps core period; at 909 ps the register read path through the mapping table read has about 9 ps left before the late release's capacitance.
     - The grade's constraints bound crossings and reset releases by 909 ps in both modes, and the plan names the path.
     - Sign-off's sdc check (``max_delay_ns``) and slack checks of the grade
   * - G5
     - serious
     - Useful skew on the capture registers for the worst path costs the capture-to-hash paths from the same registers, worsens the key input's hold, and breaks sign-off's 30 ps window for port registers.
     - No useful skew; capture and output registers stay at the mean arrival. The key ports' hold delay goes behind their input buffers, ahead of the skid select, before hold repair.
     - Sign-off's clock and port skew checks, hold at FF, and the project's clock insertion and skew check on the grade
   * - B1
     - serious
     - The bench's bound for an entry read, (27 + 21n) core periods and 5 reg_clk periods with n operations ahead, allows one reg_clk cycle for the register controller's wait in Idle until the previous transfer's synchronized core acknowledge is low, which the specification requires. Back to back that wait lasts up to floor(3 Tc / T) + 1 cycles, so at Tc = 0.909 ns and T = 1.3 ns a transfer that meets every statement of the specification (24 cycles) fails the bound. At 1.0 ns the too generous core terms hid it. The RTL meets the specification on that transfer; the fault is in the check.
     - The specification states a whole register transfer's time as the sum of its stated steps, the controller's Idle wait included (the plan's section Transfer time). The bench checks every transfer against it, computed from the transfer's own clock edges and the previous transfer's acknowledge, with no term looser than the specification.
     - The entry run at 1.3 ns passing at 0.909 ns and at 1.0 ns in both configurations' sign-off; ``make transfer-time-proof``: copies of the RTL and model whose controller starts one reg_clk cycle late or whose core acknowledge rises one clk cycle late fail the check at both clocks
   * - B2
     - serious
     - The same bound is loose elsewhere: 4 core periods for the request synchronizer where 3 are the most, 2 for the read data where 1 is, and 21 per operation ahead where 20 is the most. A core side one cycle slower than the specification passes, at n >= 1 by many cycles.
     - Each term is the specification's greatest value for its step, counted in edges of the transfer's own clocks, no more.
     - As B1; in the entry run every entry read is acknowledged exactly at its greatest edge, with n = 0 and n = 1, so a slower core side fails it
   * - B3
     - serious
     - n is taken from the model's queue when reg_req rises, with a flat allowance per operation, so a slow head of the queue is hidden whenever anything is queued.
     - The bench keeps the least and greatest SRAM edge of every entry operation it has sent, from each one's own push edge and the operation ahead of it, and bounds a read's or a full queue's wait by those of the operations actually ahead when it is pushed.
     - As B1; ``make transfer-time-proof``: a copy of the RTL and model whose queue head claims its bank after 17 lost grant cycles fails the check in the entry run at both clocks
   * - B4
     - serious
     - Only the bound from above is checked, and only for the reads marked timed in one test: an acknowledge that comes too early, or a slow entry read in any other test, passes.
     - A lower bound from the same steps' least values, and the check on every register transfer of every run, except those with a reset in them, which each run counts.
     - Every bench run prints its timed and untimed transfers and fails with none timed; ``make transfer-time-proof``: a copy whose register domain sees the core acknowledge a reg_clk cycle early fails the lower bound in all twelve runs at both clocks
   * - B5
     - minor
     - The run record's step table counts 20 core cycles from the push to the SRAM edge, where the specification's count from the push edge is 21; its rows add to 30.26 ns, not the 31.2 ns measured.
     - The record's table is mended.
     - runs/grade-1.1.rst, whose rows add to the 31.2 ns measured
   * - D1
     - serious
     - A bank count chosen by a define holds for a whole compile, so a chip holding both sizes gets one count for both and at most one of the two cell names; the reset check and scan shift simulation would check the ten-bank block for the derivative.
     - The derivative's own top ``rtl/table_xbar_8bank.sv`` holds ``table_xbar`` with ``NUM_BANKS`` = 8; ``rtl/table_xbar.sv`` keeps 10. The testbench, the four-state reset check and the scan shift simulation take the top and bank count from the configuration's design file.
     - Both tops elaborate in one compile (sign-off's design check on the derivative's design file, which lists both); ``make reset-xcheck-8bank`` and the scan shift simulation of the derivative's final netlist; the derivative's views named ``table_xbar_8bank``, and a chip netlist holding one cell of each size elaborated from the two hand-off netlists (``runs/handoff-1.2.rst``)
   * - D2
     - serious
     - Shared inputs (bench, scan shift bench, floorplan script, Makefile) changed for the derivative rebuild and alter the released configurations, and a bench that draws one random number more or less changes their recorded power and drop.
     - The derivative's differences live in its own files. Each shared change leaves the released builds' inputs to layout byte-equal or is shown harmless, and the bench draws nothing new with ten banks.
     - Release 1.0's and the grade's 24 bench logs equal line for line before and after the bench change; their synthesized netlists, floorplan and power grid databases byte-equal after the last shared flow change; their pictures redrawn byte-equal; the release run's clean rebuilds (``runs/release-1.2.rst``)
   * - D3
     - serious
     - The same 610 west ports on an edge 7 % shorter raise the densest bin, already 54.8 % at the west edge in release 1.0, over the 55 % limit.
     - The west ports are spaced at an even pitch over the whole edge, and the first global placement is checked against 55 % before the outline is taken.
     - The density check after global placement (46.4 %) and after placement (54.0 %) of the derivative (``runs/derivative-8bank.rst``)
   * - D4
     - serious
     - The pin drawing and the bump shift study put the bump rows at a quarter and three quarters of the die's own height and move them by a quarter spacing at most, so no case puts a row over the middle band, where the derivative, 1.85 spacings tall, can sit in the chip.
     - The study and the derivative's pin drawing take the chip's map as fixed numbers. The study moves it over one whole row spacing across the rows in quarter steps, a row over the middle band among them, and over one period along them; the released configurations' studies take the same sweep.
     - The bump shift study of all four configurations over 22 positions: the derivative under 3 % at every one (``runs/derivative-8bank.rst``); the three released layouts over the limit at one position, 37.5 um along and 27.34 um across, which stays open since their layouts are kept (``runs/bumps-1.2.rst``, README)
   * - D5
     - serious
     - The rate of four lookups per cycle holds only when the tables searched together fit in eight banks; a workload chosen to fit hides the loss of a stage that does not.
     - The plan and the integration notes state the condition, and the derivative's workload prints its table shapes beside its rate figure.
     - The derivative's workload run and its record; the plan's section Eight-bank derivative; the integration notes
   * - D6
     - minor
     - Entry writes from a ten-bank driver to bank 8 or 9 are lost with no counter; the thinner band between the SRAM rows moves the entry queue and merge units; the integration notes name only ``table_xbar``.
     - The integration notes say so for the derivative and name its cell in every view; the compare to merge and merge to action read paths are recorded from their new places.
     - The integration notes; the derivative's timing record (``runs/derivative-8bank.rst``)
   * - P1
     - serious
     - The draft took the recorded explanation of the 4.95 % case (bank 0's VSS current running about 40 um down three M9 straps to the middle row) as the cause, though the failing case feeds all three straps from a pad 2.5 um below the bank while 0/27.34 um (one strap, same pad) reads 1.63 % and 37.5/13.67 um (all three, pad 14 um further) 1.79 %. A drawing aimed at that path may change nothing.
     - Diagnosis from sign-off's current and voltage maps of the three cases first. It found the solver's mesh of bank 0's straps broken across a 1.5 um via-free stretch at the keep-out edge, where the study's last feed square reached 0.9 um beyond the pad. The study's feeds now lie on the pad, and the grid ECO fills the stretch; each was judged on the three cases, and its timing on the kit ECO's database with the late extraction rules.
     - ``runs/grid-eco-1.3.rst``: the three cases' maps, the cases again with each fix and on the three released layouts, and the sign-off of ``table_xbar_eco_grid`` (setup +13.1 ps, unchanged)
   * - P2
     - serious
     - The draft had the flow's grid script draw the fix for later builds. That script is an input of every released build, whose DEFs would change, fail their record checks and give each grid ECO a start that already holds the new metal.
     - The grid script stays byte-equal; the drawing lives only in ``flow/grid_eco.tcl``, run on the released final databases.
     - No input of the released builds' stages changed since commit 6db9f73; the four start layouts rebuilt from a clean build folder to their recorded netlists and DEFs on commit 13637e9 (``runs/grid-eco-1.3.rst``); the release run's rebuild is open
   * - P3
     - serious
     - The draft's sweep dropped the two positions that uncover a lone bank and could step over a narrow peak (1.79, 4.95, 2.08 % over successive quarter steps across at 37.5 um along). The study also fed M9 that the LEF offered the chip only as an obstruction.
     - The study takes one period along in eighths at each quarter across, the lone-bank positions at each quarter across, and the cases at half the step around every case above 2.5 %. The hand-off LEF makes every M9 strap a supply pin over the die's height and blocks M9 only between the straps.
     - The study's tables of the handed-off layouts (``runs/grid-eco-1.3.rst``), run only in part so far (open, see the README); the LEF of ``make handoff-grid`` read against the straps and against release 1.2's
   * - P4
     - serious
     - The released layouts keep failing the study, their release commands end in it, and seven layouts at 36 or more cases each do not fit the machine side by side or one working session.
     - Release 1.3's release run signs off and studies what it hands off (the three changed databases and the derivative), builds the released start databases on the way without studying them, and keeps their misses in the records and the README.
     - The release run of release 1.3 from a fresh clone (open, see the README)
   * - P5
     - serious
     - Sign-off's DRC reads 60 of 297 windows drawn from the top's name and a seed and weighted by signal wiring, so an ECO that adds only supply metal is read in its start's windows, and its joins may lie in none of them.
     - Further seeds until every window with changed M8, M9 or V8 has been read, listed in the record by ``scripts/drc_windows.py``, with M8.S.8 counted before and after in the same windows.
     - ``runs/grid-eco-1.3.rst``: 16 of the 26 windows read so far (open, see the README); M8.S.8 rose by 7 to 10 markers in the windows read (a listed miss)
