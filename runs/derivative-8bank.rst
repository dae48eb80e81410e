derivative-8bank: the eight-bank derivative, from its synthesis to its sign-off
================================================================================

This record covers the derivative ``table_xbar_8bank`` (plan, section Eight-bank derivative): its
synthesis and outline, the three layout runs, the sign-off run that recorded its figures, the project's own
checks on its layout and its bump shift study. The router ran on eight threads in every run. The layout is
that of commit 02f3a96, run derivative-final; later commits changed no input of its build.

Testbench
---------

The bench takes the top and the bank count from the design file's defines (``DUT_TOP``, ``DUT_BANKS``; 10
and ``table_xbar`` when none is given). Against release 1.1's bench (commit 5f234ed) it changed in
``tb/table_xbar_tb.sv`` alone, +379 -100 lines in 37 places (commit fb24f16), and then +3 -1 for the time
precision of the grade's clock (commit 69b2c6a). Every layout, role mask and random draw of the ten-bank runs
is as before, and the derivative's draws happen only when the bank count is not 10. The twelve runs of
release 1.0 at 1.0 ns and of the grade at 0.909 ns, run by the simulator outside sign-off with the
project's bench command line, gave logs equal byte for byte before (commit 5f234ed) and after (commit
fb24f16) the change; those of release 1.0 stayed equal after commit 69b2c6a, run again from the release
clone of commit 6db9f73. The derivative's twelve runs put every table on banks 0 to 7, except the run
``bank_roles,absent_banks``, which maps tables and entry operations onto every bank from 8 to 15 and checks
them against the model, the ID register and BANK_ROLE. Two new checks, ``absent_banks`` and ``aliases``, were
added to catch three mutants that survived the first draw on eight banks (a claimed queue head taking part in
the grant again, an aliased entry command accepted, and a key select steered by a lookup that was not
granted).

Synthesis and outline
---------------------

Synthesis of ``rtl/table_xbar_8bank.sv`` on the late kit release, with the banned cells barred, gave 36,744
cells (7,746 registers), 5,448.0 um2 in their layout sizes, and an estimated 2 ps to spare at 1,000 ps. With
the eight SRAMs (5,617.9 um2) at 48 % the floorplan script sized the core at 238.52 x 96.66 um and the die at
242.84 x 100.98 um, 24,522 um2, under the 25,000 um2 bar and 0.5 % over the plan's estimate of 24,400 um2.
The utilization check reads 48.00 % and the aspect 2.405.

Layout runs
-----------

derivative-run1 closed the band between the SRAM rows to all but the entry queue and the merge units, as
release 1.0 does. The band is 10.6 um tall inside the keep-outs, so the south banks' slices, which the band no
longer took, went into the mouths of the north channels, and the bin at 153.4, 56.2 um reached 58.2 % after
placement (35 cells of bank 6, 29 of bank 5, 20 of bank 4 and the key crossbar's). The first global placement
had been at 50.5 %. The run was stopped in the clock tree stage.

derivative-run2 left that band open to every cell and left the entry queue and merge units free. The bank
slices spread into it, and the densest bin after placement moved to the west band, 55.2 % at 67.0, 34.6 um,
where 371 cells of bus 3's hash unit (131 full adders) sit. The run was stopped after placement.

derivative-final sized the west band at 40 % instead of 42 %, 4 um wider (85.1 um). The first global placement
peaks at 46.4 % and placement at 54.0 %, at the south edge of the west band (66.96, 2.16 um), under the 55 %
limit. The west ports stand at an even 0.153 um pitch from 4.32 to 96.66 um, where the placer alone had put
146 of them into one 10 um stretch of the edge; no bin along the west edge is the densest.

============================== ================ ================ ================
Figure                         run1             run2             final
============================== ================ ================ ================
band between the SRAM rows     entry, merge     open             open
west band density              0.42             0.42             0.40
densest bin, global placement  50.5 %           not read         46.4 %
densest bin, placement         58.2 %           55.2 %           54.0 %
============================== ================ ================ ================

Routing of derivative-final ended with no violation and no overflow. The router's own figures after routing
were +27.5 ps setup and +10.9 ps hold, with 2,366 hold cells (162.3 um2).

Sign-off
--------

``signoff run signoff/table_xbar_8bank.toml --record`` on derivative-final, at commit 69b2c6a with the build
folder's layout, passed every check and wrote the derivative's 18 figures to ``runs/signoff.csv`` (committed
as fd5e175)::

    PASS  slack        42 of 42 items passed, 1343 s
    PASS  bench        16 of 16 items passed, 1400 s
    PASS  coverage     3 of 3 items passed, 1462 s
    PASS  ir           2 of 2 items passed, 2487 s
    PASS  mutants      2 of 2 items passed, 2904 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS table_xbar_8bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +43.4 ps in func and +95.8 ps in shift, hold at FF +10.0 ps, TNS 0. The clock pins' slew at TT
is at most 30.5 ps and the port registers lie within 8.7 ps of the mean arrival. The workload run reads 4.000
lookups per ns at a latency of 8 cycles, with its four tables printed beside the figure::

    workload tables on 8 banks: 3 keys 0 actions 1; 7 keys 2 3; 12 keys 4; 15 keys 5 actions 6 7

Power in that run is 55.86 mW at TT, and the drop at the drawn supply pins 2.40 % on VDD (bank 4) and 1.74 %
on VSS (bank 0). Coverage is 369 of 369 lines and 86 of 86 branches; the mutant check caught 30 of 30 and
20 of 20 in control logic. The run took 48.6 minutes on four jobs, beside the bump shift study and the grade's
record run, with a largest resident set of 7.4 GB.

The worst setup path is the one that release 1.0 and the grade share, from ``u_scheduler.op_claim_bank_q[10]``
to ``u_entry_queue.count_q[2]``. The worst hold is at FF, from ``key_data[39]`` into its capture register.

The entry queue and the merge units settled in the north half of the second pair's channel and the middle band
beside it. The compare to merge path (E4 to E5) and the merge to action read path (E5 to E6) from their new
places, at SS on sign-off's extraction of this layout (the SPEF of ``signoff run signoff/table_xbar_8bank.toml
--only parasitics``, which extracts as the record run does), by ``make path-slack BLOCK=table_xbar_8bank
SIGNOFF_OUT=build/signoff/spef_8bank`` (``scripts/path_slack.tcl``, the target of commit 94cd1c7, with the layout of
commit 02f3a96 rebuilt byte-equal). These slacks replace the router's estimates after routing (+32.5 ps and
+54.2 ps), which the first version of this record gave:

=============================== ======== =====================================================================================
Path                            Slack    Worst endpoint
=============================== ======== =====================================================================================
compare to merge (E4 to E5)     +92.8 ps ``gen_bank[4].u_bank.compare_owner_q[1]`` to ``gen_merge[0].u_merge.result_entry[6]``
merge to action read (E5 to E6) +72.2 ps ``gen_merge[0].u_merge.result_hit`` to bank 1's SRAM address pin ``addr_in[1]``
=============================== ======== =====================================================================================

The same script's worst setup slack over all paths in that run is +42.6 ps, against sign-off's +43.4 ps, so its
figures may read up to about 1 ps low. The script finds its groups by name (``*u_bank.compare_*`` to
``*u_merge.result_*``, and ``*u_merge.*`` to ``*u_sram.u_ram``) and fails when a group matches no cell, as it
did on the first patterns tried, which began with ``gen_``.

The project's own checks on the layout
--------------------------------------

- utilization 48.00 %, aspect 2.405 (``make check-utilization-8bank``);
- densest bin 54.0 % after placement and 46.4 % after the first global placement;
- 16 core chains of 478 and 479 flops and one register chain of 83, and their shift simulation on the final
  netlist of ``table_xbar_8bank``: 17 passed, 0 failed;
- SLVT 441 of 43,057 cells (1.0 %), no instance of the 123 banned cells;
- clock insertion at SS on sign-off's parasitics: registers 357.4 to 396.4 ps, SRAMs 377.4 to 408.8 ps,
  51.4 ps of skew over registers and SRAMs against the 100 ps bound; ``reg_clk`` 176.5 to 182.5 ps.

Bump shift study
----------------

The study (``make check-bumps`` on derivative-final, six cases at a time) moved the chip's map over the
derivative to the 22 positions of the integration notes, each a power and drop run of sign-off on the
recorded layout. Every case stays under the 3 % limit. The worst is 2.89 % on VDD with the map moved
43.75 um along the rows, at bank 5, and the worst on VSS 1.93 % at 31.25 um along; with a row over the middle
band (27.34 um across) the drop falls to at most 1.94 %, because that row covers both SRAM rows' inner ends.

::

      dx um   dy um   VDD %   VSS %  worst place
       0.00    0.00   2.342   1.561  VDD bank 4 (95.678, 23.328)
       6.25    0.00   2.024   1.833  VDD bank 3 (187.856, 77.952)
      12.50    0.00   2.112   1.879  VDD bank 0 (95.678, 77.952)
      18.75    0.00   2.860   1.863  VDD bank 1 (132.398, 77.952)
      25.00    0.00   2.082   1.822  VDD bank 0 (95.678, 77.952)
      31.25    0.00   2.216   1.925  VDD bank 7 (187.856, 23.328)
      37.50    0.00   2.358   1.718  VDD bank 4 (95.678, 23.328)
      43.75    0.00   2.887   1.597  VDD bank 5 (132.398, 23.328)
       0.00   13.67   2.186   1.293  VDD bank 4 (95.678, 23.328)
      12.50   13.67   2.166   1.854  VDD bank 0 (95.678, 77.952)
      25.00   13.67   2.144   1.841  VDD bank 0 (95.678, 77.952)
      37.50   13.67   2.186   1.480  VDD bank 7 (187.856, 23.328)
       0.00   27.34   1.892   1.232  VDD bank 0 (95.678, 77.952)
      12.50   27.34   1.490   1.702  VSS bank 0 (95.678, 77.568)
      25.00   27.34   1.382   1.668  VSS bank 0 (95.678, 77.568)
      37.50   27.34   1.936   1.444  VDD bank 3 (187.856, 77.952)
       0.00   41.01   1.977   1.723  VDD bank 0 (95.678, 77.952)
      12.50   41.01   2.495   1.801  VDD bank 4 (95.678, 23.328)
      25.00   41.01   2.454   1.694  VDD bank 4 (95.678, 23.328)
      37.50   41.01   1.999   1.886  VDD bank 0 (95.678, 77.952)
      14.14    0.00   2.112   1.850  VDD bank 0 (95.678, 77.952)
      39.14    0.00   2.377   1.600  VDD bank 4 (95.678, 23.328)

Release 1.0's frozen block, its ECO and the grade keep their layouts; the same 22 positions on them are in the
integration notes. At one of the eight new positions, 37.5 um along and 27.34 um across, their VSS drop
reaches 4.95 %, 4.96 % and 5.15 % at bank 0, over the limit. The derivative's field starts 6.5 um further east
and its die is 8.4 um shorter, so at that position its north banks keep a VSS pad of the middle row under
their straps.

Before and after
----------------

============================== =============== =============== ===============
Figure                         release 1.0     1.1 GHz grade   derivative
============================== =============== =============== ===============
banks                          10              10              8
synthesized cells              40,402          40,602          36,744
synthesized cell area          5,999 um2       6,008 um2       5,448 um2
placed cells                   48,915          48,139          43,057
placed cell area               7,445.9 um2     7,408.6 um2     6,723.2 um2
die                            28,716 um2      28,716 um2      24,522 um2
setup, func at SS              +60.9 ps        +31.0 ps        +43.4 ps
hold at FF                     +6.9 ps         +11.0 ps        +10.0 ps
power in the workload at TT    68.77 mW        72.91 mW        55.86 mW
drop at the drawn pins         1.86 %          1.94 %          2.40 %
drop over the bump study       4.95 %          5.15 %          2.89 %
wire length                    730,068 um      754,610 um      608,930 um
densest bin after placement    54.8 %          54.5 %          54.0 %
============================== =============== =============== ===============

Release 1.0's column is that of its frozen block (run flow6-final), the grade's that of grade-final with its
power from the record run of its bench at 0.909 ns, and the drop rows give the worse rail. The derivative's
die is 14.6 % smaller than release 1.0's, for 18.8 % less power in its workload; its own workload reads less
key data than release 1.0's, so the power figures compare only roughly.
