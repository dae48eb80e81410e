RTL freeze
==========

The RTL is frozen at commit 29750b1, the last commit that changed ``rtl/``. From here on an RTL change needs a reason from a report, a review or a failing test, and CI runs coverage beside the testbench and mutants.

The freeze rests on the whole sign-off run of flow2-run6, in which every function, logic, layout, deck and timing slack check passed on the routed block, and on the checks of the RTL:

=============================== =============================================================
Item                            Figure
=============================== =============================================================
synthesized cells               39,939 at ``NUM_BANKS`` = 10 (8,140 registers)
synthesized standard-cell area  5,931 um2, with 7,022 um2 of SRAM
outline at 48 % utilization     die 261.90 x 109.08 um (aspect 2.401), 28,568 um2
core                            26,984 um2
testbench                       12 runs pass, FIGURE lookups_per_ns 4.000, latency_cycles 8
coverage                        100 % of lines and branches
mutants                         30 of 30 caught overall, 19 of 20 in control logic
=============================== =============================================================

The control mutant that survives sticks bus 0's late bit at 0 in the second pass of the grant loop only. A lookup of bus 0 that is late and was not granted in the first pass has no request or no free banks, so the second pass cannot grant it either, and no output changes. A SAT proof on a copy of the grant loop showed this during the mutant work. The proof is not kept in the project, so the survivor stands as unanswered by a test.
