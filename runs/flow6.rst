flow6: a supply grid that holds the drop wherever the bumps land
================================================================

The chip places 80 copies of the block under one bump grid, and the die's 262.60 um is no multiple of the
25 um bump pitch, so abutted copies see the bump map 12.6 um further along each time. flow5-final met the
3 % limit only because one of bank 0's M9 VSS straps lay under an assumed north pad, with the M9 offset set
by hand for that (runs flow5a and flow5b in the flow4 record). This record measures the drop with the bump
map moved over the block, finds the cause, and gives the grid change and the new layout.

The bump shift study
--------------------

``make check-bumps`` writes one sign-off configuration for each position of the bump map
(``scripts/bump_shift.py``), each feeding the M9 straps under the moved pads as the drawn pins do, and runs
``signoff run ... --only power,ir`` on each with an output folder of its own. The positions are eight steps
of a quarter bump pitch (6.25 um) along the rows, over two pitches, since a move of 25 um swaps VDD and VSS;
four of them again with the rows moved by a quarter of their 54.7 um spacing (13.67 um); and two constructed
cases, 14.14 um and 39.14 um, which centre a pad of one net on the lone banks 0 and 5 and leave the other
net's nearest pads of that row 25 um to either side, so that no pad of that net covers any of the bank's
straps. Moving the rows by a whole spacing is the same as moving the map 25 um along them, so these cases
cover one period in both directions.

On the layout of flow5-final, rebuilt here (``bumps-flow5``), three of the fourteen cases broke the limit::

      dx um   dy um   VDD %   VSS %  worst place
       0.00    0.00   1.047   1.070  VSS gen_bank[6].u_bank.u_sram.u_ram (125.864, 22.944)
       6.25    0.00   1.042   2.565  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      12.50    0.00   2.262   2.515  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      18.75    0.00   1.249   2.604  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      25.00    0.00   1.022   1.065  VSS gen_bank[1].u_bank.u_sram.u_ram (125.864, 85.968)
      31.25    0.00   1.093   2.932  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
      37.50    0.00   2.720   2.913  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
      43.75    0.00   1.517   2.902  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
       0.00   13.67   1.318   1.300  VDD gen_bank[9].u_bank.u_sram.u_ram (200.06, 23.328)
      12.50   13.67   2.750   2.829  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      25.00   13.67   1.165   1.108  VDD gen_bank[8].u_bank.u_sram.u_ram (181.322, 23.328)
      37.50   13.67   3.116   2.871  VDD gen_bank[6].u_bank.u_sram.u_ram (125.864, 23.328)  over the limit
      14.14    0.00   1.182   3.210  VSS gen_bank[9].u_bank.u_sram.u_ram (200.06, 22.944)  over the limit
      39.14    0.00   1.410   3.813  VSS gen_bank[3].u_bank.u_sram.u_ram (181.322, 85.968)  over the limit

Cause
-----

Each SRAM draws about 6 mW (3 mW from its Liberty view in the workload and the 3 mW that the limits add),
8.7 mA at the typical 0.7 V, which is seven eighths of the block's current. M9 runs north-south only, so a
bank whose own row of pads misses its straps can reach a pad only along its own M9 straps to the other row or
sideways through M8. In flow5-final M8 over the
logic was a 0.36 um strap on every 22nd row edge, 3 % of the area for each net, at the kit's 0.401 ohm a
square. In the worst case (39.14 um), no VSS pad of the north row covers bank 3's straps, and the current
files of sign-off's run (``ir/VSS.current.csv``) show where its current went::

    M9 across y = 64 um in bank 3's columns     8.72 mA   (the bank's whole current, leaving it southward)
    M9 across y = 50 um in bank 3's columns     4.55 mA
    M9 across y = 30 um in bank 3's columns     1.18 mA
    M8 across x = 171 um and x = 192 um         3.21 mA   (sideways, both sides together)

Half of the bank's current was still in its own three VSS straps, 1.8 um wide, 14 um below the bank, on its
way to the south row 55 um away, and 1.2 mA went all the way; M8 carried about 3.2 mA sideways past the sides
of its columns.

Fix
---

M8 now has a strap on every rail, of the rail's own net, 0.22 um wide at the 0.27 um row pitch (commit
b546990). Each joins M9 through the rail's existing via stacks, so no cut is added and the signal layers are
unchanged. M8 over the logic is 41 % of the area for each net, 13 times the sideways conductance. Since no
single strap carries the drop any longer, the fixed M9 offset was dropped and the offset search of the power
grid stage places the straps again (0.324 um for this outline).

The M8 straps first ended at the core edge, while the rails' stacks under the first M9 strap, which
overhangs the core by 0.58 um, have M8 landings out to 1.63 um. The 90 nm step that this left beside the
next strap, 50 nm away, broke M8.S.5 in 110 places that sign-off's deck judges. The straps now run to the
die's edges (commit d8aa145).

Three drawings of M8 were compared on the worst cases, each with sign-off's power and drop run:

============================================= ======== ======== ======================
M8 drawing                                    39.14 um 37.50 um M8.S.8 on the drawn M8
============================================= ======== ======== ======================
0.36 um every 22nd row edge (flow5-final)     3.81 %   2.91 %   broken
none over the logic, only under the M9 straps 3.35 %   3.44 %   met
0.22 um on every rail (flow6)                 2.23 %   2.37 %   broken
============================================= ======== ======== ======================

The middle row is the drawing that meets the kit's M8.S.8 (see below). It was drawn by a variant of the grid
script, which is not kept in the project, on a copy of the flow5-final database with its grid removed and the
M9 straps placed again at flow6's offset (runs ``m8-columns``). The rows therefore differ in placement and M9
offset as well as in M8, which moves the drop by tenths of a point but not the order.

M8.S.8
------

M8.S.8 asks 1 um between M8 shapes beside any M8 edge of 1 um or more. Every rail reaches M9 through a via
stack whose M8 landing is as long as the M9 strap is wide (1.7 um), and rails of one net lie 0.54 um apart
under each strap, so the landings of one strap stand 0.46 um apart and break the rule with no M8 strap drawn
at all. The rule is met only where the landings merge into one shape of their own net, which leaves M8 as
columns under the M9 straps with nothing sideways. That drawing read 3.44 % (table above), so no drawing that
meets M8.S.8 holds the drop. Sign-off counts M8.S.8 among the rules that stock blocks break too and does not
judge it. In the release run's sampled windows (60 of the die's 297) it marks 1,151 places, 1,125 of them between the rail straps and 26 over the SRAMs.

Layout
------

flow6-final is ``make gds`` at commit d8aa145 on eight threads, rebuilt from synthesis. The M9 offset search
chose 0.324 um. The flow drew 1,342 M8 straps on the rails and 660 over the SRAMs, and routed with no
violation. The route stage read +47.3 ps setup and +10.3 ps hold; the densest bin at placement is 54.8 %.
Its whole sign-off run with ``--record`` (commit a88440a) gave ``SIGNOFF PASS table_xbar: 28 passed``::

    setup WNS  +60.9 ps func SS, +99.7 ps shift SS
    hold WNS   +6.9 ps FF
    drop       VDD 0.91 %, VSS 1.86 % at the drawn pins (13.0 mV at bank 0)
    power      68.8 mW in the workload

The drop at the drawn pins is higher than flow5-final's 1.12 % because the M9 offset is no longer chosen to
put a strap under one assumed pad; it now holds at every position studied. The bump shift study of the
release run (``bumps-flow6``)::

      dx um   dy um   VDD %   VSS %  worst place
       0.00    0.00   0.898   1.825  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
       6.25    0.00   1.037   1.892  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      12.50    0.00   2.023   1.875  VDD gen_bank[1].u_bank.u_sram.u_ram (125.864, 86.352)
      18.75    0.00   1.366   1.883  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      25.00    0.00   0.908   2.026  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      31.25    0.00   1.079   1.724  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
      37.50    0.00   2.370   1.693  VDD gen_bank[6].u_bank.u_sram.u_ram (125.864, 23.328)
      43.75    0.00   1.729   1.683  VDD gen_bank[5].u_bank.u_sram.u_ram (89.144, 23.328)
       0.00   13.67   1.099   1.941  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
      12.50   13.67   2.133   1.834  VDD gen_bank[1].u_bank.u_sram.u_ram (125.864, 86.352)
      25.00   13.67   1.105   1.824  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      37.50   13.67   2.200   1.789  VDD gen_bank[6].u_bank.u_sram.u_ram (125.864, 23.328)
      14.14    0.00   1.292   2.352  VSS gen_bank[8].u_bank.u_sram.u_ram (181.322, 22.944)
      39.14    0.00   1.733   2.229  VSS gen_bank[3].u_bank.u_sram.u_ram (181.322, 85.968)

ECO
---

On the new frozen layout the kit-update ECO at first stopped after three rounds on extracted wires with the
entry queue's count path 9.4 ps short: 26 cells from ``u_scheduler.op_claim_bank_q`` through the grant logic
to ``u_entry_queue.count_q``, launched 56 ps later than captured. Sizing up and buffering gained nothing
more. The rounds on extracted wires may now also swap a cell to a faster threshold, with the same 5 ps margin
as the first repair (commit 3ddcf23), and the ECO ends after two rounds.

eco6-final is ``make eco`` on flow6-final: 810 drive-1 SLVT cells swapped to LVT and 9 three-group cells
split, 1,035 cells placed anew or resized before routing, and +4.97 ps after the second round on extracted
wires. Its own checks counted 516 of 48,097 logic cells changed (1.07 %), 431 added, no banned instance and
no pin moved. Its whole sign-off run with ``--record`` gave ``SIGNOFF PASS table_xbar_eco: 29 passed``, with
setup +13.1 ps (func SS), hold +8.4 ps (FF) and the same drop at the drawn pins. Its bump shift study
(``bumps-eco6``)::

      dx um   dy um   VDD %   VSS %  worst place
       0.00    0.00   0.899   1.829  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
       6.25    0.00   1.040   1.895  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      12.50    0.00   2.028   1.878  VDD gen_bank[1].u_bank.u_sram.u_ram (125.864, 86.352)
      18.75    0.00   1.368   1.886  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      25.00    0.00   0.910   2.030  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      31.25    0.00   1.082   1.728  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
      37.50    0.00   2.376   1.696  VDD gen_bank[6].u_bank.u_sram.u_ram (125.864, 23.328)
      43.75    0.00   1.732   1.686  VDD gen_bank[5].u_bank.u_sram.u_ram (89.144, 23.328)
       0.00   13.67   1.101   1.945  VSS gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
      12.50   13.67   2.139   1.837  VDD gen_bank[1].u_bank.u_sram.u_ram (125.864, 86.352)
      25.00   13.67   1.108   1.827  VSS gen_bank[5].u_bank.u_sram.u_ram (89.144, 22.944)
      37.50   13.67   2.206   1.792  VDD gen_bank[6].u_bank.u_sram.u_ram (125.864, 23.328)
      14.14    0.00   1.295   2.357  VSS gen_bank[8].u_bank.u_sram.u_ram (181.322, 22.944)
      39.14    0.00   1.736   2.234  VSS gen_bank[3].u_bank.u_sram.u_ram (181.322, 85.968)
