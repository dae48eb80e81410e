flow4: bank roles and the core's reset flag, and the crowded bins they left
===========================================================================

The RTL of commit 59f0453 adds BANK_ROLE, the role check in each hash unit and the reset flag in the core
(design review rows S1 and S2). Synthesis gives 40,412 cells and 12,878 um2 with the SRAMs, so the outline
at 48 % grew from 261.90 x 109.08 um to 262.60 x 109.35 um (aspect 2.401). The first layout, ``make gds``
with the flow of commit d0ff169, routed with no violation and met timing (route stage +23.8 ps setup, +9.6 ps
hold), and the sign-off groups logic, timing, layout and decks passed on it. The density check failed::

    check: densest bin 55.8% at 2.16 23.76
    check: FAIL density: 0.557 at 2.16 23.76 over 0.55

That bin lies against the west edge and held 167 input buffers, 117 capture flops and their skid muxes, 66
of its 116 um2. The buffers are inserted after global placement and legalized into the bins along the pins,
and the wire-length pass after setup repair pulls their neighbours in.

Attempts
--------

Each attempt ran the flow from synthesis (about six minutes on eight threads) and was judged by the density
check at placement and by global routing.

============= ================================================================= ============== ==========================================
Run           Change                                                            Densest bin    Route
============= ================================================================= ============== ==========================================
flow4         none                                                              55.8 %         +23.8 ps, 0 violations
flow4b        input buffers inserted before global placement                    59.0 %         congested at (95.8, 47.9) um, GRT-0116
flow4c        as flow4b, clock inverters kept out of repair                     56.6 %         not run
flow4d        as flow4c, placement density 0.42 in place of 0.46                55.0 %         1,972 nets across x = 80.9 um on 1,887 tracks
flow4e        as flow4c, no wire-length pass after placement                    50.1 %         2,091 nets across x = 80.9 um on 1,922 tracks
flow4-expC    flow4e's global placement, the pass, then 3 sites of padding      53.9 %         -97.8 ps, 113 violations
flow4-expP2   flow4's global placement, the pass, then 2 sites of padding       54.5 %         +20.4 ps, 0 violations
flow4-final   the flow of commit 6b9bd29                                        54.9 %         +32.8 ps, 0 violations
============= ================================================================= ============== ==========================================

In flow4b, repair at placement rebuilt 233 hash cones around CKINVDCx20 clock inverters driving nets of
fanout two, and a hash bin reached 59 %. Those inverters are now kept out of repair. Every run that put the
input buffers into global placement, or spread the cells more, left global routing congested where the west
band's nets enter the channel between the SRAM rows, so those changes were dropped. What was kept is the
stock order with one step after the wire-length pass: the cells of any bin above 52 % get two sites of
padding on each side and are legalized again (``flow/place.tcl``). In flow4-final that padded 1,781 cells.
The densest bin, again the one of the input buffers on the west edge, holds 54.9 %, which leaves 0.1 point
under the limit. Padding cannot move cells west of the core edge, so this bin gains the least.

flow4-expC and flow4-expP2 ran their placement script by hand from a copied global placement (expC on four
threads, expP2 on eight), then the clock tree and route stages on eight. The other runs used ``make gds`` on
eight threads. The rows of runs that
stopped at global routing have no slack or overflow figures, because the route stage ended on the error.

Static drop
-----------

The whole sign-off run of flow4-final (``signoff run ... --record``) passed every check but one::

    FAIL  ir           1 of 2 items passed, 1952 s
            fail drop/VSS: 3.1747 % (at most 3), 22.2 mV at gen_bank[0].u_bank.u_sram.u_ram (89.144, 85.968)
    SIGNOFF FAIL table_xbar (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The new outline moved the M9 offset that the power grid stage finds from 0.054 um to 0.324 um. Bank 0's
whole VSS straps then lay at x = 83.68, 89.48 and 95.28 um, and the VSS pad of the north bump row at
x = 75 um ends at 83.0 um, so none took a pin (0.22 um of overlap against the 0.45 um that a pin needs).
Bank 0's current ran down its straps to the south row, and the cells of the middle band below it read
17 mV. Every other SRAM stayed under 8 mV. Two layouts were built with the offset fixed and judged by
``signoff run ... --only power,ir``:

=========  ========  ==============  ==============  ============================================
Run        Offset    VDD drop        VSS drop        Bank 0's VSS straps under a north VSS pad
=========  ========  ==============  ==============  ============================================
flow5a     0.054 um  1.06 %          1.12 %          one (83.41 um)
flow5b     1.296 um  0.98 %          3.19 %          none
=========  ========  ==============  ==============  ============================================

The offset is now a setting of the block (``flow/table_xbar/floorplan.tcl``), 0.054 um, and the power grid
stage still checks that it puts a whole strap of each net over every SRAM. The drop depends this much on
one strap because the bump map is assumed (see the integration notes). A chip bump map that differs from it
needs the pins and the offset chosen again.

flow5-final, the rebuild with the fixed offset at commit ccdd52f, gave the same layout as flow5a. Its whole
sign-off run with ``--record`` gave ``SIGNOFF PASS table_xbar: 28 passed``, and the run after the record was
committed gave ``SIGNOFF PASS table_xbar: 29 passed``: setup +45.0 ps (func, SS), hold +6.3 ps (FF), drop
1.06 % on VDD and 1.12 % on VSS. The own checks passed, with the densest bin at 54.8 %.
