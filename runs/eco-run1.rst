eco-run1: kit-update ECO with setup repair left free
====================================================

The first ECO run took the signed-off layout of flow3-final through ``flow/eco.tcl`` as committed, but with
``repair_timing -setup -setup_margin 5`` and no other option. It ran on a copy of that layout in
``build/eco_dev``, with the router on four threads.

After the 681 drive-1 SLVT cells were swapped to LVT and the 13 three-group AOI cells were split, setup at
SS on global-route estimates with the new layer RC was -49.9 ps over 109 endpoints (TNS -970 ps). Setup
repair closed it, but it also sized the whole netlist again for area:

::

    [INFO RSZ-0051] Resized 10535 instances: 1952 up, 0 up match, 761 down, 7822 VT
    [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area, whichever
    ends fail: most of these are on paths that met.

Most of those resizes cancelled out, but 2,595 logic cells of the start ended with another master, and
the new fill differed from the old in 8.6 % of its cells. The run therefore decided that setup repair in
the ECO may only size up and buffer (``-skip_size_down -skip_vt_swap -skip_pin_swap -skip_gate_cloning
-skip_buffer_removal``), which eco-run2 uses.

==================================  ============  ============
Figure                              flow3-final   eco-run1
==================================  ============  ============
banned instances                    823           0
setup WNS, global routes            20.2 ps (1)   0.4 ps
setup WNS, new extraction rules     18.6 ps       3.8 ps
hold WNS, new extraction rules      13.0 ps       13.0 ps
router violations                   0             0
cells                               48,093        48,421
cell area                           7,313.0 um2   7,351.8 um2
logic cells of the start changed    0             2,882 (6.08 %)
fill cells of the start changed     0             6,551 (8.63 %)
==================================  ============  ============

(1) at the old layer RC, after the route stage. The figures on the new rules are the router's own
extraction, for eco-run1 at the end of the ECO session. The layout was not signed off.
