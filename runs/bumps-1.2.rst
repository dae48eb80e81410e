bumps-1.2: the released layouts under the chip's map at half and three quarters of a row spacing
==================================================================================================

The bump shift study now takes the chip's map as fixed numbers (integration notes, Supply) and moves it to 22
positions. The fourteen earlier positions are unchanged: for release 1.0's die, two row spacings tall, the
script of commit 6db9f73 writes their case files byte for byte as the earlier script did, on the frozen
block, the ECO and the grade (42 files compared). Their figures stand as recorded in runs bumps-flow6,
bumps-eco6 and bumps-grade. These runs (bumps-ext-flow6, bumps-ext-eco6 and bumps-ext-grade) are the eight new
positions, at 27.34 and 41.01 um across the rows, on the three released layouts in the build folder, whose
final DEFs carry the recorded hashes. Each case is one power and drop run of sign-off, with the bench of commit
69b2c6a (the grade's at its exact 0.909 ns clock, 72.91 mW; the block 68.77 mW, the ECO 69.06 mW). Four cases
ran at a time; each took 16 to 23 minutes and at most 2.9 GB.

======= ======= ================= ================= ================= ==============================
dx um   dy um   frozen VDD / VSS  ECO VDD / VSS     grade VDD / VSS   worst place
======= ======= ================= ================= ================= ==============================
0.00    27.34   1.018 / 1.634     1.021 / 1.637     1.070 / 1.704     VSS, bank 0 (89.1, 86.0)
12.50   27.34   1.360 / 0.825     1.363 / 0.827     1.410 / 0.859     VDD, bank 6 (125.9, 23.3)
25.00   27.34   0.900 / 1.132     0.901 / 1.135     0.947 / 1.178     VSS, bank 1 (125.9, 86.0)
37.50   27.34   0.926 / 4.948     0.928 / 4.957     0.960 / 5.152     VSS, bank 0 (89.1, 86.0), over
0.00    41.01   1.054 / 2.363     1.056 / 2.368     1.107 / 2.444     VSS, bank 5 (89.1, 22.9)
12.50   41.01   1.877 / 1.660     1.882 / 1.664     1.948 / 1.730     VDD, bank 6 (125.9, 23.3)
25.00   41.01   1.038 / 1.615     1.040 / 1.618     1.080 / 1.682     VSS, bank 0 (89.1, 86.0)
37.50   41.01   1.879 / 2.079     1.884 / 2.083     1.955 / 2.146     VSS, bank 5 (89.1, 22.9)
======= ======= ================= ================= ================= ==============================

With the map moved 37.5 um along and 27.34 um across, its rows lie along the die's north and south edges,
where only half of each pad reaches the die, and over the middle band. The three VSS straps over bank 0 (at
x 83.7, 89.5 and 94.9 um) then meet a VSS pad only in the middle row, south of the bank, and the bank's current
reaches it through the M9 straps across the bank's whole height: 4.95 % on the frozen block, 4.96 % on the ECO
and 5.15 % on the grade, over the 3 % limit. Every other new position stays at most 2.37 % (2.44 % on the
grade). The released layouts are kept as they are, so this is an open miss of all three: their copies must
not sit at that offset under the map. Their release commands (``make signoff RELEASE=1``,
``make signoff-1100 RELEASE=1``) now run the 22-position study and fail its check at this position.

Of the fourteen earlier cases, the build folders held complete reports for eight of the frozen block's, which
equal bumps-flow6 row for row, and for none of the ECO's or the grade's; those rows were not run again. For the
frozen block and the ECO every input of those cases is unchanged (layout, case file and the bench's workload
log), so their recorded figures stand. The grade's were recorded with its bench clock at 0.910 ns, whose
workload drew 72.88 mW where it now draws 72.91 mW (0.05 % more), so its earlier figures may read up to about
that share low.
