flow2-run3: first whole sign-off
================================

This run added a placer target of 0.46 to flow2-run2, after setup repair at placement had filled the
densest 10.8 um bin to 60% at 0.50. The densest bin after detailed placement came out at 53.7%. It was
signed off whole with ``signoff run signoff/table_xbar.toml -D build=build/flow2/run3 --out
build/flow2/signoff_full``. Slack passed in both modes at every corner, and so did LVS, routing,
crossings, equivalence and the RTL comparison. What failed, and what the flow changed for it:

======================  ===========================================================  ==================================
Check                   Finding                                                      Change
======================  ===========================================================  ==================================
drc M7.W.2              2,045 markers, M7 pads of the rails' via stacks 1.6 um wide  single cuts on M5 to M7
drc V6.S.1-2-3          41,056 markers, V6 cuts of the stacks 34 nm apart            cut pitch of 0.08 um
electrical port         47 inputs meet logic with no buffer between                  ``buffer_ports -inputs``
electrical slew         8 pins over 0.32 ns at SS, behind delay cells on long wires  ``repair_design`` after hold repair
structure               ``reg_addr[1:0]`` unread                                     listed, as the interface ignores them
ir                      7.5% on VDD and 12.4% on VSS, at the SRAMs                   wider M9 coverage, M8 over the SRAMs
gatesim                 test=registers fails on the synthesized netlist too          none (RTL and testbench)
======================  ===========================================================  ==================================

::

    FAIL  drc          3 of 5 items passed, 1135 s
    fail rule/M7.W.2: 2045 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V6.S.1-2-3: 41056 of 'Min. spacing between V6 : 45nm'
    fail synth/test=registers: fails from seed2: BENCH FAIL registers: bus 3 res_error 0, model 1 at 3204.000 ns

The deck also caps M9 at 2 um (M9.W.5) and asks 1 um between wide M9 edges (M9.S.8), which bounds the
straps of the next grid.
