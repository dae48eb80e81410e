release-1.2: the release run of release 1.0, the grade and the derivative side by side
======================================================================================

``make release`` ran in a fresh clone of commit 6db9f73 with the lock beside it, an empty home folder and
nothing else in its environment but the path. It starts ``make signoff RELEASE=1``, ``make signoff-1100
RELEASE=1`` and ``make signoff-8bank RELEASE=1`` side by side, each on its own third of the machine's 15
cores (0 to 4, 5 to 9 and 10 to 14) with the router on eight threads, and the bump shift studies three cases
at a time each (``BUMP_JOBS`` from the machine's 47 GB).

Clean rebuild
-------------

The flows of all three configurations and the ECO ended within nine minutes of the start. Every rebuilt
synthesized netlist, final netlist and final DEF equals the recorded one byte for byte, and so does each
configuration's layout picture (``doc/layout.png``, ``doc/layout-1100.png``, ``doc/layout-8bank.png``):

==================== ================================ ================================
Layout               final DEF, sha256                final netlist, sha256
==================== ================================ ================================
frozen block         06c742b8e648fb27...              4ffb412f37de9873...
ECO                  0a5c2876564455ea...              bd96456a202b432d...
1.1 GHz grade        b92b0e2a2cc04c26...              672b6abe40afd8a8...
eight-bank           d9ce9eba76e8037e...              2888f998f27849fd...
==================== ================================ ================================

Verdicts
--------

Each configuration's sign-off under ``--release`` passed with its record check against ``runs/signoff.csv``::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar_8bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks before the bump shift study passed on all four layouts: utilization (48.00 % for
the block and the derivative, 48.03 % for the grade), density (54.8 %, 54.5 % and 54.0 % after placement),
scan chains and their shift simulation (17 passed, 0 failed, on each of the four final netlists), SLVT share
(3.1 %, 1.5 %, 1.2 % and 1.0 %) with no banned instance on the late release, clock insertion and skew
(43.4 ps over registers and SRAMs on the block, 43.3 ps on the ECO, 51.4 ps on the grade and on the
derivative), and the
ECO's own checks of changed cells, macros, pins and extraction rules.

The bump shift studies
----------------------

Each release command ends with its configuration's bump shift study, now 22 positions at three cases at a
time. The studies of the frozen block, the ECO and the grade were stopped by hand when they started, about
50 minutes into the run, after their sign-offs and every other own check had passed: at one of the 22
positions their layouts are over the limit (``runs/bumps-1.2.rst``), so their commands cannot end with exit 0,
and their twelve cases at a time would have held the machine until after this session's end. Their commands
therefore ended with status 2 (``check-bumps`` and ``check-eco-bumps`` stopped). The derivative's study ran
on its own, and its table equals that of run derivative-final row for row (worst 2.887 % on VDD at 43.75 um
along, every case under 3 %). ``make signoff-8bank RELEASE=1`` thus ended on its own with exit 0, 2 hours 49
minutes after the start, with ``SIGNOFF PASS table_xbar_8bank: 29 passed`` and every own check passing.
``make release`` as a whole ended with status 2 after 2 hours 49 minutes, from the two released commands
above. Its largest process held 8.9 GB.

Not done in this run: the released configurations' bump studies (see above), so the release commands of
release 1.0 and the grade have not ended on their own with exit 0 on this release's 22 positions; they
cannot, while their layouts are kept as released.
