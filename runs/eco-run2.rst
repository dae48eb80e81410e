eco-run2: kit-update ECO with setup repair that only sizes up and buffers
=========================================================================

This run took the signed-off layout of flow3-final through ``flow/eco.tcl`` of commit e41ec6e, on a copy
in ``build/eco_dev``, with ``make eco ECO_START=build/eco_dev/8_final.odb ECO_BUILD=build/eco_dev/mk
THREADS=4 CPUS=8-11``. The working tree also held an uncommitted change to ``flow/setup.tcl`` that bars
the clock inverters from repair, which the ECO's repair read. Setup repair could only size up and buffer.
The layout was signed off whole with ``signoff run signoff/table_xbar_eco.toml -D build=build/eco_dev -D
eco=build/eco_dev/cand1 -j 4``, on a copy of the ECO's files.

Setup repair at the new capacitance sized 1,639 cells up and added 277 buffers, and hold repair added 184
hold cells, 176 of them as padding at ends that met hold narrowly. The detailed router finished in about
a minute with no violation.

==================================  ============  ============
Figure                              flow3-final   eco-run2
==================================  ============  ============
banned instances                    823           0
setup WNS, sign-off, func at SS     40.4 ps       27.8 ps
hold WNS, sign-off, at FF           12.7 ps       14.1 ps
router violations                   0             0
cells                               48,093        48,618
cell area                           7,313.0 um2   7,377.6 um2
hold cells                          2,810         2,994
SLVT share                          2.7 %         1.4 %
logic cells of the start changed    0             1,393 (2.94 %)
fill cells of the start changed     0             4,438 (5.85 %)
==================================  ============  ============

The sign-off figures of flow3-final are at the platform's extraction rules, those of eco-run2 at the kit
update's. The ECO's own checks of banned cells, changed cells, pins and macros passed, and so did the SLVT
share, the scan chains, their shift simulation and the check of the new extraction rules.

Sign-off
--------

Every check that ran passed but one. The slew limit of 320 ps was broken at SS on three flop inputs of the
key crossbar, each driven by a BUFx2 across about 55 um of wire (37 fF):

::

    FAIL  electrical   11 of 13 items passed, 2030 s
            fail slew/func/SS: 3 pins over; worst u_key_crossbar.gen_bus[0].word1_q[23]$_DFF_P_/D 0.3699 ns
            (at most 0.32), u_key_crossbar.gen_bus[3].word1_q[32]$_DFF_P_/D 0.3584 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 2038 s
    PASS  frozen       5 of 5 items passed, 631 s
    PASS  equiv        6 of 6 items passed, 1049 s
    PASS  routing      6 of 6 items passed, 2736 s

Slew repair had run on global-route estimates, which found only two nets over the limit. The ECO therefore
got a second round after detailed routing, on wires extracted with the new rules (eco-run3).
