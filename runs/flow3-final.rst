flow3-final: SRAM clock buffers, whole sign-off with record
===========================================================

In flow2-run6 the clock pins of banks 0 and 1 hung on ``clknet_leaf_37_clk`` beside 77 register clock pins,
and the slew at those pins broke the 60 ps limit at TT. This run is the layout in which each SRAM has a
clock buffer of its own beside its clock pin, fed from the net above its leaf. Its layout equals that of
flow2-run7: the route stage's DEF is the same file, although flow2-run7 ran on 7 threads and this run on 8.

It was built with ``make BUILD=build/flow3/final gds`` and signed off whole with ``make
BUILD=build/flow3/final SIGNOFF_OUT=build/flow3/signoff_final RECORD=1 signoff``, which wrote
``runs/signoff.csv``.

=======================  ================  ================
Figure                   flow2-run6        flow3-final
=======================  ================  ================
clock pin slew at TT     97.7 ps           31.2 ps
clock skew               63 ps             39 ps
port skew (clk, SS)      11 ps             10.6 ps
hold cells               2,206             2,810
hold cell area           162.4 um2         193.8 um2
cell area                7,292.1 um2       7,313.0 um2
SLVT share               2.2%              2.7%
IR drop VDD / VSS        0.99% / 1.15%     0.99% / 1.15%
power                    68.7 mW           68.7 mW
=======================  ================  ================

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed, 463 s
    PASS  slack        42 of 42 items passed, 469 s
    PASS  drc          3 of 3 items passed, 942 s
    PASS  ir           2 of 2 items passed, 1305 s
    FAIL  clocks       16 of 18 items passed, 1896 s
            fail pending/slew/func/TT: nothing fails under the pending row table_xbar:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row table_xbar:clocks:slew/shift/TT: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row table_xbar:record: remove the row
            note: 18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL table_xbar (not signed off): 27 passed; failed: clocks, record; not applicable: frozen,
    antenna, rebuilt, levels, faults

Every check of the layout passed. The two failures are the open items of flow2-run6, which this run
closed, so their rows were taken off the open items and ``signoff/pending`` is now empty. The run took
32 minutes.

With the open items cleared and ``runs/signoff.csv`` committed, ``make BUILD=build/flow3/final
SIGNOFF_OUT=build/flow3/signoff_check signoff`` ran once more on the same layout, with the same figures::

    PASS  clocks       16 of 16 items passed, 1946 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====  ======  ================  ================
Mode   Corner  Setup WNS         Hold WNS
=====  ======  ================  ================
func   SS      +40.4 ps          +32.1 ps
func   TT      +266.2 ps         +21.3 ps
func   FF      +318.9 ps         +12.7 ps
shift  SS      +95.1 ps          +32.1 ps
shift  TT      +389.4 ps         +21.3 ps
shift  FF      +547.2 ps         +12.7 ps
=====  ======  ================  ================

TNS is 0 in every mode and corner. The worst clock pin slew at TT is 31.2 ps at
``gen_bank[4].u_bank.row[4]$_DFF_P_/CLK``. The SRAM buffers cost 604 hold cells (31 um2) over flow2-run6.

The project's own checks passed on the same layout: utilization 48.00%, densest bin 54.9% at placement,
17 balanced chains (16 of 503 or 504 flops and one of 84), SLVT 2.7%, and the shift of every chain in the
simulator.

Paths through the SRAMs remain estimates, because the SRAM has a typical timing view only.

Clock tree at the registers and SRAMs
-------------------------------------

The sign-off figures of clock skew and latency leave the SRAMs' clock pins out, so
``scripts/check_clock_tree.tcl`` (``make check-clock-tree``, part of ``make signoff``'s own checks) reads
them on the second sign-off run's SS parasitics. It was seen to fail on a copy of the database with one
SRAM's clock pin cut ("clk reaches 9 of 10 SRAM clock pins").

=========  =========  ======  ==========================================  ==========
Clock      Sinks      Pins    Insertion min / mean / max at SS            Skew
=========  =========  ======  ==========================================  ==========
clk        registers  8,052   378.9 / 389.5 / 417.9 ps                    45.0 ps
clk        SRAMs      10      400.3 / 412.1 / 423.9 ps                    (in the 45.0)
reg_clk    registers  88      175.9 / 177.7 / 178.9 ps                    3.0 ps
=========  =========  ======  ==========================================  ==========

The skew over registers and SRAMs together is held to a tenth of the period.

Rebuild from a fresh clone
--------------------------

``make signoff`` in a fresh clone of commit 9da54fc rebuilt the block from RTL to GDS with an empty build
folder and signed it off whole in 39 minutes, with the same figures (setup slack 40.4 ps, hold slack
12.7 ps, cell area 7,313 um2, power 68.7 mW)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS table_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan: 17 passed, 0 failed

The own checks of that commit (utilization, density, chains, scan shift, SLVT share) passed too. The clock
tree check came in the next commit and was run on the layout of the second sign-off run above.
