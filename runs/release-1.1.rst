release-1.1: the release sign-off of the three configurations
==============================================================

The release run was made in a fresh clone of commit f26286f, the first commit with the bench whose register
transfer time check follows the specification's section Transfer time (later commits change only documents
and run records), with the locked limits beside the clone as CI has them, an empty home folder and the router
on eight threads. Two commands ran side by side in the clone, each rebuilding its layouts from synthesis:
``make signoff RELEASE=1 BUMP_JOBS=4`` (release 1.0's frozen block and ECO, each with ``signoff run
--release`` and then its own checks) and ``make signoff-1100 RELEASE=1 BUMP_JOBS=4`` (the 1.1 GHz grade, the
same way). The bump shift studies ran four cases at a time each, so that the three fit the machine together.

Every rebuilt layout equals the one recorded: the frozen block's and the ECO's final netlists and DEFs have the
hashes of ``runs/grade-1.1.rst``, and the grade's final DEF (sha256 ``b92b0e2a2cc04c26...``), netlist and
layout picture are byte-equal to grade-final's, the picture to ``doc/layout-1100.png``.

Verdicts
--------

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  bench        16 of 16 items passed, 895 s
    PASS  coverage     3 of 3 items passed, 797 s
    PASS  gatesim      24 of 24 items passed, 1878 s
    PASS  mutants      2 of 2 items passed, 2183 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All three configurations are signed off under ``--release``, with nothing open: ``signoff/pending`` is empty.
Every record check passes, so no recorded figure moved with the new bench. Before the release run,
``signoff run signoff/table_xbar_1100.toml --record`` on a rebuild of grade-final (byte-equal) in the working
tree gave ``SIGNOFF PASS table_xbar_1100: 28 passed`` and wrote ``runs/signoff.csv`` unchanged, and the
frozen block and the ECO gave ``SIGNOFF PASS`` there too with their record checks passing. Coverage is 100 %
of lines (369) and branches (86) and the mutant check catches 30 of 30 (20 of 20 in control logic) at both
core clocks, the one survivor proved equivalent by the check in each run.

Both commands ended on their own: ``make signoff RELEASE=1`` with exit 0 after 112 minutes and ``make
signoff-1100 RELEASE=1`` with exit 0 after 108 minutes, side by side, within one working session.

The register transfer time check
--------------------------------

The bench differs from release 1.0's (commit a88440a) in ``tb/table_xbar_tb.sv`` alone: 177 lines added and
22 removed, in ten places. It touches:

- the request record and ``entry_read``, which lose the flag that marked a few reads as timed, and the entry
  run's five calls that set it;
- the old bound (``entry_bound_ns`` and its check in the port requester), removed;
- the two clock counters, which also record how many edges of the other clock came before each edge;
- the port requester, which after each acknowledge computes the transfer's least and greatest ``reg_ack``
  edge from those records, the previous transfer's ``reg_ack`` edge, the resets' edges and the entry
  operations that may be queued ahead, and fails with ``register read|write of ADDR acknowledged after N
  reg_clk cycles, before the specification's least of M`` or ``past the specification's greatest of M``;
- the bench's state at the start of each test, and the line that each test prints at its end with the
  number of transfers timed and not timed (the test fails with none timed).

The runs, their arguments, the stimulus (no random draw was added or removed) and every comparison with the
model are unchanged, and both configurations' design files list the same twelve runs, the entry run at a
1.3 ns register clock among them. Release 1.0's bench timed 6,828 transfers and left 56 untimed; the grade's
timed 7,195 and left 52, all of the untimed ones in the runs with core and port resets. In the entry run at
the grade's clock every entry read is acknowledged exactly at its greatest edge (the queue heads age out under
full-rate lookups), so a core side one edge slower fails it; the traced transfer of ``runs/grade-1.1.rst``
has a least of 11 and a greatest of 24 cycles, and took 24.

Bad inputs
^^^^^^^^^^

``make transfer-time-proof`` (outside CI) runs the twelve runs at 1.0 and 0.909 ns on the unchanged RTL and
model and on four copies with one change made alike in the RTL and the model, so that the comparison of the
block with the model cannot see it. Run at commit ecd0a16 (``build/transfer_time_proof/summary.txt``):

=============== ===================================================== ============ ============
Copy            Change                                                1.0 ns       0.909 ns
=============== ===================================================== ============ ============
unchanged                                                             12 pass      12 pass
core_ack_late   core acknowledge rises one clk cycle late             3 caught     8 caught
controller_late controller starts one reg_clk cycle after it could    12 caught    12 caught
ack_early       register domain sees the acknowledge through one      12 caught    12 caught
                flop, a reg_clk cycle early
head_late       queue head claims its bank after 17 lost grant        1 caught     1 caught
                cycles, not 16
=============== ===================================================== ============ ============

"Caught" counts runs that fail with the transfer time check's own message; no run of a changed copy failed
with another message. In the entry run::

    core_ack_late   1.0    register write of 0194 acknowledged after 8 reg_clk cycles, past the specification's greatest of 7
    core_ack_late   0.909  register write of 0028 acknowledged after 6 reg_clk cycles, past the specification's greatest of 5
    controller_late 1.0    register write of 0010 acknowledged after 6 reg_clk cycles, past the specification's greatest of 5
    controller_late 0.909  register write of 0028 acknowledged after 6 reg_clk cycles, past the specification's greatest of 5
    ack_early       1.0    register write of 0028 acknowledged after 5 reg_clk cycles, before the specification's least of 6
    ack_early       0.909  register write of 0028 acknowledged after 4 reg_clk cycles, before the specification's least of 5
    head_late       1.0    register read of 0020 acknowledged after 26 reg_clk cycles, past the specification's greatest of 25
    head_late       0.909  register read of 0020 acknowledged after 25 reg_clk cycles, past the specification's greatest of 24

The late core acknowledge is caught only where a ``reg_clk`` edge falls in the core cycle it loses, so in 3 of
12 runs at 1.0 ns. The proof script itself was seen to fail, with every row ``NOT AS EXPECTED``, when given a
command that runs no simulation. While the check was written, a run of the random test in the sign-off's
simulator failed it on the RTL: a core reset asserted at the same instant as a ``reg_clk`` edge was sampled by
that edge in one simulator and not in the other. The specification now says that such an edge may sample the
assertion or not, and the check allows both.

Own checks and bump shift studies
---------------------------------

Every own check passed on all three layouts: utilization (48.00 % and 48.03 %), density (54.8 % and 54.5 %),
scan chains (16 of 504 flops and one of 83) and the shift simulation of all 17, SLVT share (3.1 %, 1.5 % and
1.2 %) and, for the ECO and the grade, no banned instance, the ECO's changed cells (516 of 48,097 logic cells,
1.07 %, no pin moved) and extraction rules, clock insertion and skew (the grade's 278 to 329 ps with 51.4 ps of
skew against its bound of 90.9 ps), and the bump shift studies.

Bump shift studies (worst drop per rail over the fourteen positions, each SRAM at 3 mW):

=============== ============================== ==============================
Configuration   VDD                            VSS
=============== ============================== ==============================
frozen block    2.37 %, map moved 37.5 um      2.35 %, map moved 14.14 um
ECO             2.38 %, map moved 37.5 um      2.36 %, map moved 14.14 um
grade           2.46 %, map moved 37.5 um      2.47 %, map moved 14.14 um
=============== ============================== ==============================

Each table equals the release run of commit 357d1a3's row for row (runs bumps-flow6, bumps-eco6 and
bumps-grade); the grade's::

      dx um   dy um   VDD %   VSS %  worst place
       0.00    0.00   0.947   1.903  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
       6.25    0.00   1.079   1.951  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      12.50    0.00   2.105   1.932  VDD gen_bank[1].u_bank.u_sram.u_ram (125.864, 86.352)
      18.75    0.00   1.423   1.940  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      25.00    0.00   0.954   2.090  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      31.25    0.00   1.119   1.797  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
      37.50    0.00   2.459   1.764  VDD gen_bank[6].u_bank.u_sram.u_ram (125.864, 23.328)
      43.75    0.00   1.784   1.753  VDD gen_bank[5].u_bank.u_sram.u_ram (89.144, 23.328)
       0.00   13.67   1.158   2.025  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
      12.50   13.67   2.220   1.890  VDD gen_bank[1].u_bank.u_sram.u_ram (125.864, 86.352)
      25.00   13.67   1.154   1.879  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      37.50   13.67   2.284   1.865  VDD gen_bank[6].u_bank.u_sram.u_ram (125.864, 23.328)
      14.14    0.00   1.347   2.472  VSS gen_bank[8].u_bank.u_sram.u_ram (181.322, 22.944)
      39.14    0.00   1.787   2.340  VSS gen_bank[3].u_bank.u_sram.u_ram (181.322, 85.968)


The grade against the ECO of release 1.0
----------------------------------------

Both are built on the late kit release and judged with its extraction rules.

============================== ============= =============
Figure                         eco6-final    grade
============================== ============= =============
core clock                     1,000 ps      909 ps
setup WNS, func, SS            +13.1 ps      +31.0 ps
setup WNS, shift, SS           +112.5 ps     +65.2 ps
hold WNS, FF                   +8.4 ps       +11.0 ps
lookups per ns                 4.0           4.4
latency                        8 cycles      8 cycles
clock arrival at SS, mean      420.5 ps      292.2 ps
clock skew                     31.9 ps       43.9 ps
port skew                      7.4 ps        10.5 ps
clock slew at TT               32.5 ps       33.5 ps
drop at the drawn pins         1.86 %        1.94 %
power in the workload          69.1 mW       72.9 mW
leakage                        1.31 mW       1.31 mW
cells placed                   49,346        48,139
cell area                      7,491 um2     7,409 um2
synthesized cells              40,402        40,602
wire length                    730,250 um    754,610 um
DRC violations                 0             0
die                            28,715.5 um2  28,715.5 um2
============================== ============= =============

The grade draws 3.8 mW more, 2.4 mW of it in the SRAMs (63.5 against 61.1 mW), whose power follows the
clock. Its shift mode has less margin
than the ECO's because its crossing bound, which applies in shift too, is 909 ps.

Failed or not checked
---------------------

- The transfer time check does not time a transfer with a core or port reset asserted during it, the first
  transfer after one that a port reset cut off, or an entry operation queued while the queue may hold an
  operation of such a transfer; those are 56 and 52 transfers of the two configurations' bench runs.
- The bench toggles its clocks every half period rounded to 1 ps, so the grade's core clock runs at 0.910 ns in
  simulation; the rate figure counts cycles and is not affected.
- The kit's M8.S.8 is not judged by sign-off, in any configuration (see the flow6 record).
- Paths and power that involve the SRAMs are estimates, because the SRAM has a typical timing view only.
- The bump shift studies cover fourteen positions over one period, not every position.
- The grade's hand-off views were read on grade-final's build (``runs/handoff-1.1.rst``), which is byte-equal
  to this run's layout; no chip-level timing was run on them, and the ``shift`` mode has no Liberty view.

The release run of commit 357d1a3
---------------------------------

The release run before the bench's correction, made the same way in a fresh clone of commit 357d1a3, gave
``SIGNOFF PASS`` for release 1.0's frozen block (29 passed) and ECO (30 passed), with exit 0 after 123
minutes, and ``SIGNOFF FAIL table_xbar_1100: 25 passed; failed: bench, coverage, mutants, gatesim`` with
exit 2 after 118 minutes, every failure the entry run at a 1.3 ns register clock that the old bound failed
(``runs/grade-1.1.rst``). Its record checks and own checks passed, and its layouts are the ones rebuilt here.
