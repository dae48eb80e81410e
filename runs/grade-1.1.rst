grade-1.1: the 1.1 GHz grade, from the variables to its sign-off
================================================================

This record covers the work that led to the 1.1 GHz grade (configuration ``table_xbar_1100``): the variables
that let release 1.0 and the grade build side by side, the grade's layout runs, the faults that sign-off
found on the way, and the one bench run that the grade misses. The router ran on eight threads in every
layout run below.

Release 1.0 rebuilt with the variables
--------------------------------------

Before the grade's first run, release 1.0 was built twice from clean, on eight threads each: once at commit
b7e0bc5 (release 1.0 with only the grade's locked limits added) and once at commit 039cd9f (the functional
SDC, crossing bound, core period, design file and kit files made variables, and the GDS stream fixed as
below). The synthesized netlist, the final netlist and DEF, and the ECO's final netlist and DEF came out byte
for byte equal:

========================== ================================================================
File                       sha256, both builds
========================== ================================================================
frozen ``8_final.def``     06c742b8e648fb2795b87dde7cb895e1a127dea2eb1a54dd6d9d091e40e0c741
frozen ``8_final.v``       4ffb412f37de98738970cbdbcc03ec79272dbe1a9c0474cb47753ecff656ffc2
ECO ``8_final.def``        0a5c2876564455ea48440389119730aece708faf609fafeff643ddcd7b3433ac
ECO ``8_final.v``          bd96456a202b432d3a88fd67d806f5ca6cae745cfded730e922864881f99df02
========================== ================================================================

``signoff run`` of both configurations on the 039cd9f build, without ``--record``, compared every figure
with the committed record::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The flow changes that the grade needed later (a fixed floorplan, the port hold step, the second padding
round, and the scan chain fix below) are inactive or change nothing for release 1.0: its floorplan and grid
were rebuilt from commit 87ec5f2, and the whole frozen layout and ECO again from commit b54b579, each with the
same hashes as above.

The GDS of every configuration used to hold ten rectangles on 31/0, the SRAMs' placement keep-outs, which the
DEF reader put on a layer that the technology's layer map does not name. ``flow/gds_merge.py`` no longer
streams placement blockages and fails on any shape on a layer that neither the layer map nor the cells'
layouts name (commit 039cd9f). On release 1.0's layout every other layer kept its shape count. The check was
seen to fail on the old stream: ``gds: shapes on layers that neither the layer map nor the cells' layouts
name: 31/0 (10 shapes)``, exit 1. Release 1.0 was signed off again on the new GDS with ``--record`` (runs
flow6-gds and eco6-gds, below).

Layouts of the grade
--------------------

Synthesis at 909 ps on the late kit release gave 40,612 cells and 6,007.8 um2 of synthesized cells (9.2 um2
more than release 1.0), 3,068 LVT and 891 SLVT cells against release 1.0's 1,872 and 1,165, and a utilization
of 48.03 % in release 1.0's core. Its own estimate met 909 ps with 1 ps to spare.

============ ========== ================================================================ ============= ============= ========
Run          Commit     Change                                                           Global route  Sign-off      Densest
                                                                                         setup / hold  setup / hold  bin
============ ========== ================================================================ ============= ============= ========
grade-run1   039cd9f+   the grade's first layout: RVT tree, hold repair alone            +6.8 / +14.6  +21.0 / +13.0 56.0 %
grade-run2   dc27a1e    LVT clock tree, key ports' hold delay ahead of the skid select   +17.3 / +13.3 +34.7 / +13.4 56.0 %
grade-run3   (stopped)  padding rounds of 4 and 6 sites                                  not reached   not run       56.4 %
grade-run4   41adfcf+   placement density 0.44 and a second padding round                +17.6 / +12.0 not run       57.2 %
grade-final  b54b579    cells beside the keep-outs padded by 4 sites                     +18.5 / +12.0 +31.0 / +11.0 54.5 %
============ ========== ================================================================ ============= ============= ========

Global-route figures are the router's own estimates at the late RC; sign-off extracts with the late release's
rules. grade-run1 had ``--only slack,electrical``; the others whole runs. A commit with ``+`` had the settings
the row names on top of it. grade-run1's build folder was reused before its areas were read, so its row in
``runs.csv`` has the slack figures only.

grade-run1. The worst path at global route (+6.8 ps) ran from ``u_entry_queue.g_slot[2].op_q[74]`` through
the scheduler's grant logic into ``gen_bus[2].u_capture.next_key_q[47]``. Its last three cells were the skid
select (AO32x1) and two hold buffers (BUFx4 and BUFx2, 72 ps at SS) at the register's D pin, put there for the
key port's hold. Launch and capture clocks arrived 433 and 362 ps after the clock port, so the 5 % derates
alone took about 40 ps. Sign-off already met 909 ps (+21.0 ps setup, +13.0 ps hold).

grade-run2. With the tree in LVT buffers the registers' insertion fell to 310 to 330 ps, and the key ports'
hold delay, one or two HB2xp67 behind each input buffer (519 in all), left no hold cell behind the skid select:
the skid-select paths rose to +47.2 ps at global route. Sign-off read +34.7 ps setup and +13.4 ps hold, but
failed three things:

- ``equiv``: ``1 of 1117 outputs differ from the synthesised netlist: reg_rdata[31]``. The scan chains are
  stitched again in tree order after the clock tree, and the chain's end was found by walking back from
  ``scan_out[16]`` through buffers. Repair had buffered the last flop's output (``u_reg_bridge.reg_rdata[31]``)
  for both its output inverter and the chain, and the walk moved that shared buffer's input to the new last
  flop, ``u_reg_bridge.reg_rdata[23]``. The final netlist's ``reg_rdata[31]`` then showed bit 23. The walk now
  stops at a buffer whose output feeds anything else (commit 41adfcf). The final netlists of the later runs
  are proved equal to the synthesized one, and release 1.0's rebuilt layout did not change.
- The project's density check: 56.0 % in the bin east of bank 4, against 55 %. The padding after repair
  measured each bin's room beside the SRAMs alone and read that bin under 52 %; the check also takes out the
  SRAM's 1 um keep-out.
- ``bench`` (and with it ``coverage``, ``mutants`` and two ``gatesim`` items): the entry run at
  ``reg_period_ns=1.3``, below.

grade-run3 and grade-run4. Padding all crowded bins again with 4 and then 6 sites pushed the west edge's
input buffers a column east (56.4 % at 12.96, 23.76 um; the run was stopped after placement). Aiming global
placement at 0.44 instead of 0.46 made a bin of hash cells at the south edge of the west band 57.2 %. On
grade-run2's placement, padding only the cells of bins that are crowded beside the keep-outs but not beside the
SRAMs alone (986 cells) left that bin at 55.6 % with 2 sites, and took it to 54.0 % with 4 sites, with no
other bin rising above 54.5 %.

grade-final. The grade pads those cells by four sites (commit b54b579). Densest bin 54.5 % at 56.16, 2.16 um;
setup +31.0 ps (func, SS) and +65.2 ps (shift), hold +11.0 ps at FF; 48,139 cells placed (7,408.6 um2), 1,612
hold cells (97.8 um2), 562 SLVT cells (1.2 %) and no banned cell. The worst paths at sign-off are the
capture-to-hash path from ``gen_bus[2].u_capture.next_table_q[0]`` (+31.0 ps), the entry queue's count path
(+32.4 ps) and ``u_scheduler.op_claim_bank_q[11]`` into a hash unit's clock gate (+33.6 ps); none carries a
hold cell. The register read path from ``u_reg_bridge.hold_addr[6]`` to ``u_reg_core.read_data_q[13]`` has
+65.2 ps under the 909 ps crossing bound. The registers' clock arrives 278 to 322 ps after the port at SS and
the SRAMs' 297 to 329 ps (51.4 ps of skew over both, against the project's bound of 90.9 ps).

The entry run that the grade missed
-----------------------------------

``+test=entry +reg_period_ns=1.3`` stopped at the grade's clock with ``BENCH FAIL entry: entry read
acknowledged after 24 reg_clk cycles at 1907.400 ns``, on the RTL as well as on both netlists, with the
bench of release 1.0. It passed at 1.0 ns. That bench allowed an entry read ``(4 + 21 + 2)`` core periods and
``5`` reg_clk periods, plus 21 core periods for each operation already queued; at 909 ps and 1.3 ns that is
31.04 ns.

A copy of the bench built with a monitor of its own, outside the project, traced the 167th transfer of the
run, a read of ENTRY_RDATA_LO of bank 1 with no operation queued ahead of it in the model or the RTL. The
edges below were read again with the corrected bench's transfer time check, whose greatest edge for this
transfer is the one measured. The bench's clock toggles every half period rounded to 1 ps, so its core
period at the grade is 0.910 ns:

====================================================================== ================ ===============
Step                                                                    Core cycles      reg_clk cycles
====================================================================== ================ ===============
``reg_req`` rises (bench, falling reg_clk edge) to the first edge                        0.5
controller waits in Idle for the previous transfer's acknowledge                         3
request synchronizer to the act edge, read pushed                       2.74
push edge to the SRAM edge (first grant cycle for push + 2, 16 lost,    21
aged claim three edges ahead)
SRAM edge to the read data and the core acknowledge                     1
acknowledge synchronizer and ``reg_ack``                                                 2.68
bench sees ``reg_ack`` (falling edge)                                                    0.5
====================================================================== ================ ===============

That is 6.68 reg_clk cycles (8.68 ns) and 24.74 core cycles (22.51 ns), 31.2 ns or 24 reg_clk cycles, as
measured. Every step is the specification's greatest value for it: the controller starts a transfer only with
the synchronized core acknowledge low, the head claims its bank after 16 lost grant cycles, and the read data
and acknowledge come at the edge after the SRAM edge. The old bound's ``5 * reg_period_ns`` left out the
controller's wait for the previous transfer's acknowledge to fall (3 reg_clk cycles here). At 1.0 ns the same
transfer took 32.5 ns against a 33.5 ns bound, the core terms' spare time covering the register side's excess;
at 909 ps it no longer did.

The specification now adds a register transfer's time up from its stated steps (the plan's section Transfer
time), and the bench checks every transfer against the least and greatest edges computed from it
(``runs/release-1.1.rst``). With that check the run passes at both core clocks, and the rows of
``signoff/pending`` that listed it are gone.

Sign-off of grade-final
-----------------------

``signoff run signoff/table_xbar_1100.toml --record`` on grade-final::

    FAIL  bench        15 of 16 items passed
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL table_xbar_1100 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failure is the entry run above. The rows of ``signoff/pending`` were written after this run; with them,
``--only bench`` reports ``OPEN  bench 15 of 16 items passed`` with the row's reason. The figures:
lookups 4.4 per ns, latency 8 cycles, die 28,715.5 um2, cell area 7,408.6 um2, 72.9 mW in the workload,
setup +31.0 ps, hold +11.0 ps, crossing bound 0.909 ns, aspect 2.401.

The project's own checks on grade-final: utilization 48.03 %, densest bin 54.5 %, 17 scan chains (16 of 504
flops and one of 83) and their shift simulation, SLVT 1.2 % with no banned instance, clock insertion and skew
as above, all passing. The banned-instance count was seen to fail on release 1.0's frozen layout, where it
found the 1,001 banned instances that the ECO removes.
