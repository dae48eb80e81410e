Bank count at the first full synthesis
======================================

``NUM_BANKS`` sets the number of SRAM banks (8 to 10) and is fixed at the first full synthesis, to come nearest to the planned 48,000 cells. The RTL of commit 29750b1 was synthesized at each value with the project's synthesis script and the functional constraints, at the SS corner, with module borders kept.

========= ====== ========= ================================
Banks     Cells  Registers Area with SRAMs (um2)
========= ====== ========= ================================
8         35,517 7,734     10,833
9         37,432 7,937     11,841
10        39,949 8,140     12,811
========= ====== ========= ================================

Every value stays below the plan's estimate, so ``NUM_BANKS`` stays at 10, the value nearest 48,000 and the one with the most capacity. Of the 12,811 um2, 7,022 um2 are the SRAMs and about 5,790 um2 standard cells. The plan's unit estimates were high for the result crossbar (6,900 cells against 14,000) and the bank slices, and low for the hash units, which carry the mapping read multiplexers (12,000 cells against 8,000). Scan, the clock tree and hold buffers add cells after synthesis, so the placed count is higher than the synthesized one.
