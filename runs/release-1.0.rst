release-1.0: the release sign-off of the frozen block and the ECO
=================================================================

Release 1.0 is the layout of commit a88440a. Its figures were recorded by ``make signoff RECORD=1`` in the
working tree at that commit, and the release run was ``make signoff RELEASE=1`` in a fresh clone of it, with
the locked limits beside the clone as CI has them, an empty home folder and the router on eight threads. That
command rebuilt the layout from synthesis to GDS and the ECO, ran ``signoff run --release`` on
``signoff/table_xbar.toml`` and on ``signoff/table_xbar_eco.toml`` side by side, each with its own output
folder, and then the own checks of both. Every own check passed within it except the two bump shift studies,
which ran three cases at a time and would have ended past the working session. They were stopped after about 25
minutes, which ended the command with an error after 76 minutes, and ``make check-bumps BUMP_JOBS=7`` and
``make check-eco-bumps BUMP_JOBS=7`` ran them again from the start in the same clone, side by side
(36 minutes, every case of both under 3 %, worst 2.37 % and 2.38 % on VDD with the map moved 37.5 um). The hand-off views were built in the same clone by ``make handoff`` and ``make handoff-eco``
from the release run's extraction, and written again after the first reading of them changed ``flow/handoff.tcl`` (commit 9602479, which changes no
input of the layout).

Verdicts
--------

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each figure of both runs equals that of the record run to the last digit. The mutant check left the
control mutant ``u_scheduler.lookup_late[0]`` as its one survivor in both (19 of 20 in control logic, 30 of 30
overall); ``make mutant-proof`` proves it changes no output.

Main figures
------------

Against the last signed-off runs before this release (flow5-final and eco-final, from the second whole
sign-off runs of commit c6b020d):

============================== ============= ============= ============= =============
Figure                         flow5-final   flow6-final   eco-final     eco6-final
============================== ============= ============= ============= =============
setup WNS, func, SS            +45.0 ps      +60.9 ps      +21.3 ps      +13.1 ps
setup WNS, shift, SS           +71.6 ps      +99.7 ps      +106.8 ps     +112.5 ps
hold WNS, FF                   +6.3 ps       +6.9 ps       +10.6 ps      +8.4 ps
drop at the drawn pins         1.06 / 1.12 % 0.91 / 1.86 % 1.06 / 1.12 % 0.91 / 1.86 %
worst drop over bump positions 3.81 % (a)    2.37 %        not run       2.38 %
clock skew                     34.6 ps       31.0 ps       36.4 ps       31.9 ps
port skew                      13.2 ps       7.6 ps        13.4 ps       7.4 ps
power in the workload          69.1 mW       68.8 mW       69.4 mW       69.1 mW
cells placed                   48,552        48,915        49,371        49,346
cell area                      7,394 um2     7,446 um2     7,497 um2     7,491 um2
SLVT share                     2.8 %         3.1 %         1.3 %         1.5 %
============================== ============= ============= ============= =============

(a) measured on a rebuild of flow5-final (run bumps-flow5 in the flow6 record); its sign-off runs judged only
the drawn pins. The drop at the drawn pins rose from 1.12 % to 1.86 % on VSS because the M9 offset is no
longer chosen to put a strap under one assumed pad, and it now holds for every bump position studied.

On the way
----------

- The first whole runs of the new grid (commit 363b2ba) failed ``drc`` on M8.S.5 in 110 places, the step
  where the rail M8 straps ended at the core edge; fixed by running them to the die's edges (commit
  d8aa145). Everything else passed on those runs.
- The ECO first stopped 9.4 ps short on the entry queue's count path; fixed by letting its rounds on
  extracted wires swap thresholds (commit 3ddcf23).
- ``signoff run --record --release`` is refused ("CI and releases compare figures with the record; write it
  in a run of your own"), so the record was written by its own run and committed before the release run.
- ``make signoff`` first raced on the stage stamps when the frozen block's and the ECO's sign-off started
  side by side, and one chain stopped before its sign-off; the stamps are now written through a file of each
  process's own (commit f810e4e).

Not checked
-----------

- The kit's M8.S.8, which sign-off counts among the rules that stock blocks break and does not judge: 1,151
  markers in the sampled windows, 1,125 of them between the rail straps (see the flow6 record).
- The deck ran on 60 of the die's 297 windows of 10 um, as sign-off samples them.
- Paths and power that involve the SRAMs are estimates, because the SRAM has a typical timing view only.
- The bump shift study covers fourteen positions over one period, not every position.
- The hand-off views were read as ``runs/handoff-1.0.rst`` records; no chip-level timing was run on them, and
  the ``shift`` mode has no Liberty view.
