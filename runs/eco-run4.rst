eco-run4: ECO rounds on extracted wires until every limit holds
===============================================================

In eco-run3 the second round's own rerouting was never timed again, and with a slew margin of 10 % a net
that it routed again (into ``u_key_crossbar.gen_bus[0].word1_q[16]``) came out at 379 ps against the
320 ps limit in the router's extraction. ``flow/eco.tcl`` now extracts after each detailed route and
repeats the round until no slew, capacitance, setup or hold limit is broken there, and stops with an
error after three rounds. This run used ``make eco ECO_START=build/eco_dev/8_final.odb
ECO_BUILD=build/eco_dev/mk4 THREADS=4 CPUS=8-11``.

::

    eco: round 1 on extracted wires, 5 limits broken
    eco: 49 cells placed anew or resized, 93 nets to route again
    eco: round 2 on extracted wires, 1 limits broken
    eco: 9 cells placed anew or resized, 17 nets to route again
    eco: round 3 on extracted wires, 0 limits broken
    worst slack max 15.68
    worst slack min 14.71

==================================  ============  ============
Figure                              eco-run3      eco-run4
==================================  ============  ============
rounds on extracted wires           1             2
cells                               48,650        48,657
hold cells                          3,023         3,027
logic cells of the start changed    1,396         1,396 (2.95 %)
fill cells of the start changed     4,475         4,483 (5.91 %)
router violations                   0             0
==================================  ============  ============

The slacks are the router's, on its own extraction with the new rules. This layout was not signed off.
