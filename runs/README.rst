Layout runs
===========

``runs.csv`` holds one row for each layout run, as ``scripts/run_figures.tcl`` prints it from the run's
build folder. Setup and hold slack and TNS are the router's own figures on global-route parasitics after
the route stage, or after the clock tree where a run stopped there. ``overflow`` counts global-route edges
over their tracks, and ``drc`` the detailed router's violations. Cell area and cell counts leave out taps,
fillers, decaps and the SRAMs. Hold cells are those that hold repair inserted.

A commit with ``+`` ran from a working tree with changes on top of that commit, which the run's record
describes. Each run that decided something has a record of its own, named after the run.

``signoff.csv`` holds the main figures of the last whole sign-off run. It is written by the sign-off
command when ``make signoff RECORD=1`` runs, and every later sign-off run fails its record check where a
figure moves by more than 2 % (2 % of the period for a slack). It is committed with the layout change
that moved the figures.
