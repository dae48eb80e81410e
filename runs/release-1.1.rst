release-1.1: the release sign-off of the three configurations
==============================================================

The release run was made in a fresh clone of commit 357d1a3 (later commits change only documents and run
records), with the locked limits beside the clone as CI has
them, an empty home folder and the router on eight threads. Two commands ran side by side in the clone, each
rebuilding its layouts from synthesis: ``make signoff RELEASE=1 BUMP_JOBS=4`` (release 1.0's frozen block and
ECO, each with ``signoff run --release`` and then its own checks) and ``make signoff-1100 RELEASE=1
BUMP_JOBS=4`` (the 1.1 GHz grade, the same way). The bump shift studies ran four cases at a time each, so that
the three fit the machine together.

Every rebuilt layout equals the one recorded: the frozen block's and the ECO's final netlists and DEFs have the
hashes of ``runs/grade-1.1.rst``, and the grade's are byte-equal to grade-final's.

Verdicts
--------

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    FAIL  bench        15 of 16 items passed
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      22 of 24 items passed
    SIGNOFF FAIL table_xbar_1100 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim;
    not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 passes again, both configurations with their record checks. The grade's four failures are the one
bench run that ``signoff/pending`` lists (``+test=entry +reg_period_ns=1.3``, see ``runs/grade-1.1.rst``):
``--release`` admits no open item, so it fails the run instead of reporting it open. Every other check of
the grade passes, its record check among them, so each of its figures equals grade-final's record.

Both commands ended on their own: ``make signoff RELEASE=1`` with exit 0 after 123 minutes, and ``make
signoff-1100 RELEASE=1`` with exit 2 after 118 minutes, on the grade's sign-off verdict alone; the three
configurations fit one working session side by side. Every own check passed on all three layouts:
utilization (48.00 % and 48.03 %), density (54.8 % and 54.5 %), scan chains and the shift simulation of all 17,
SLVT share (3.1 %, 1.5 % and 1.2 %) and, for the ECO and the grade, no banned instance, clock insertion and
skew, and the bump shift studies.

Bump shift studies (worst drop per rail over the fourteen positions, each SRAM at 3 mW):

=============== ============================== ==============================
Configuration   VDD                            VSS
=============== ============================== ==============================
frozen block    2.37 %, map moved 37.5 um      2.35 %, map moved 14.14 um
ECO             2.38 %, map moved 37.5 um      2.36 %, map moved 14.14 um
grade           2.46 %, map moved 37.5 um      2.47 %, map moved 14.14 um
=============== ============================== ==============================

The frozen block's and the ECO's tables equal those of runs bumps-flow6 and bumps-eco6 row for row. The
grade's study is run bumps-grade; the grade draws more, so its drop is 3 to 6 % higher (relative) at every
position::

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

- The grade's bench run ``+test=entry +reg_period_ns=1.3`` fails the locked bench's acknowledge bound at the
  grade's clock, and with it the grade's coverage and mutant checks do not run and two gate-level items fail;
  the grade is not signed off. The RTL meets the specification on the traced transfer.
- The kit's M8.S.8 is not judged by sign-off, in any configuration (see the flow6 record).
- Paths and power that involve the SRAMs are estimates, because the SRAM has a typical timing view only.
- The bump shift studies cover fourteen positions over one period, not every position.
- The grade's hand-off views were read on grade-final's build (``runs/handoff-1.1.rst``), which is byte-equal
  to this run's layout; no chip-level timing was run on them, and the ``shift`` mode has no Liberty view.
