flow2-run2: drawn M8 straps, delay cells for hold
=================================================

This run drew the M8 straps on the rails, kept back-to-back SRAMs 2.0 um apart, stitched the chains again
after the clock tree and freed the delay cells HB1xp67 to HB4xp67 for hold repair. Detailed routing closed
with no violation and no overflow:

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO GRT-9010] 99 gcell edges exceed the adjusted capacity by 99 tracks; all have free tracks.

Hold cells, by where they lie (the cell that drives the chain of hold cells, and the pins it ends on):

=====================  ===========  ===========
Path                   flow2-base   flow2-run2
=====================  ===========  ===========
QN to SI               1,541        389
input port to logic    2,174        1,122
other cells to D       293          724
into the SRAMs         307          225
all hold cells         5,202        2,791
their area             422.6 um2    192.7 um2
=====================  ===========  ===========

Most of what is left sits on the input ports. Their minimum input delay of 0 counts from the mean clock
arrival, with no credit for a shared clock path, while the capture registers sit behind clock gates about
40 ps (FF) to 70 ps (SS) later than the mean. With the late and early derates on 400 ps of insertion delay,
each input needs about 50 ps at SS. Repair at the route stage pads up to the 5 ps margin, which took 1,429
of the cells.

The first sign-off of the drop (``signoff run signoff/table_xbar.toml --only power,ir,grid -D
build=build/flow2/run2 --out build/flow2/signoff_ir_run2``) fed the M9 straps at ten points for each rail,
one under each bump, and read 68.5 mW at the signed-off register clock:

::

    fail drop/VSS: 12.341 % (at most 3), 86.4 mV at gen_bank[2].u_bank.u_sram.u_ram (143.36, 85.68)
    Percentage drop  : 7.53 %     (VDD)

The SRAMs draw 3 mW each, M9 is 0.4 ohm a square in the kit, and nothing carried current sideways over the
SRAM rows. The next grid widened the M9 coverage and added M8 over the SRAMs.
