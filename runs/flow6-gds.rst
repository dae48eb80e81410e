flow6-gds: release 1.0 signed off again on a GDS with every layer named
========================================================================

Release 1.0's GDS held ten rectangles on 31/0, the SRAMs' placement keep-outs, on a layer that the
technology's layer map does not name. Commit 039cd9f stopped streaming placement blockages and made the
stream fail on any unnamed layer; every other layer kept its shape count. The layout itself did not change:
release 1.0 was rebuilt from clean at commit b54b579 on eight threads, and its synthesized, final and ECO
netlists and DEFs are byte-equal to flow6-final's and eco6-final's (hashes in ``runs/grade-1.1.rst``).

Runs flow6-gds and eco6-gds are ``signoff run --record`` of both configurations on that rebuild::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS table_xbar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS table_xbar_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every recorded figure equals the committed record of flow6-final and eco6-final to the last digit, so
``runs/signoff.csv`` did not change for either configuration: setup +60.9 and +13.1 ps, hold +6.9 and +8.4 ps,
68.8 and 69.1 mW, cell area 7,445.9 and 7,490.7 um2. A run without ``--record`` on the build of commit 039cd9f
had passed both record checks (20 of 20 items each) before.
