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

RELEASE_VERDICTS
