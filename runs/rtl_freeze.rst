RTL freeze
==========

The RTL was first frozen at commit 29750b1. A second review of the specification then found two cases
that needed an RTL change (design review rows S1 and S2): BANK_ROLE and the role check, and the reset flag
in the core. The RTL is frozen again at commit 59f0453, the last commit that changes ``rtl/``. From here on an
RTL change needs a reason from a report, a review or a failing test, and CI runs coverage beside the
testbench and mutants.

The second freeze rests on the whole sign-off run of flow5-final (``runs/flow4.rst``) and on the checks of
the RTL:

=============================== =============================================================
Item                            Figure
=============================== =============================================================
synthesized cells               40,402 at ``NUM_BANKS`` = 10 (8,154 registers)
synthesized standard-cell area  5,856 um2, with 7,022 um2 of SRAM
outline at 48 % utilization     die 262.60 x 109.35 um (aspect 2.401), 28,716 um2
core                            27,127 um2
testbench                       12 runs pass, FIGURE lookups_per_ns 4.000, latency_cycles 8
coverage                        100 % of lines and branches
mutants                         30 of 30 caught overall, 19 of 20 in control logic
=============================== =============================================================

At the first freeze the figures were 39,939 cells, 5,931 um2 and a die of 261.90 x 109.08 um, from the
sign-off run of flow2-run6.

The control mutant that survives sticks bus 0's late bit at 0 in the second pass of the grant loop only. A lookup of bus 0 that is late and was not granted in the first pass has no request or no free banks, so the second pass cannot grant it either, and no output changes. ``make mutant-proof`` proves the synthesized mutant equal to the RTL on the whole block and on the scheduler, and shows the same stuck-at in the first pass to differ (``runs/mutant_proof.rst``). The mutant check's own proof of it ends within its time limit in some runs, which then count 20 of 20 in control logic with one mutant proved equivalent, and not in others, which count 19 of 20 with this survivor.
