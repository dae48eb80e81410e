flow2-run1: M8 as a grid of its own, chains in tree order
=========================================================

The plan asks for power straps on M8 and M9. With M8 straps in the core grid, the grid generator stopped
with PDN-0179. M8 runs along the cell rails, so the rails can reach M9 only through via stacks where an M9
strap crosses them, and never M8. The generator took each field between two M8 straps for a channel of
unconnected rails and found no repair, whatever the strap width or the M8 to M9 cut pitch.

This run built the M8 straps as a second grid, each 0.36 um wide and centred on a rail of its own net so
that it passes the other net's stacks beside it. The grid's own M8 to M9 via arrays then fell on the
rails' stacks, which already carry V8 cuts at those crossings:

::

    [INFO DRT-0199]   Number of violations = 14664.
    violation type: Cut Short    srcs: net:VSS    bbox = (3.4050, 5.3800) - (3.4390, 5.4200) on Layer V8

All 14,664 markers were V8 cut shorts and spacing. The M8 straps are therefore drawn by the flow as plain
shapes, which join M9 through the rails' stacks. Back-to-back SRAMs stood 2.0 um apart in this run, and
their M4 spacing markers were gone.

The scan chains were stitched again after the clock tree, grouped by leaf clock net. Before hold repair
the SI endpoints under 5 ps of hold slack fell from 518 to 29 on the same placement. The hold cells of the
whole run fell from 5,202 to 4,481, because the input ports then took most of them (2,034 on port to D
paths). The chains passed the layout check and the shift simulation.
