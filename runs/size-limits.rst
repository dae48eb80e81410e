size-limits: sign-off's size check at the specification's planned cell counts
==============================================================================

The locked limits give ``cells = 48000`` for ``table_xbar`` and ``table_xbar_1100`` and ``cells = 43500`` for
``table_xbar_8bank``, the requirements' planned sizes. Sign-off's size check lets the synthesized netlist hold
at most 1.5 times the planned cells, buffers and ties aside: 72,000 for the ten-bank configurations and 65,250
for the derivative.

Run
---

Each configuration that includes these limits was run with ``signoff run signoff/NAME.toml --only lock,size -v``
(sign-off 1.6d) on commit 756881c with the three copied limits files, each with its own ``--out``. The netlists
are the synthesized netlists that the configurations' last sign-off judged, rebuilt by ``make synth`` for
``table_xbar``, ``table_xbar_1100`` and ``table_xbar_8bank`` from an empty build folder; sign-off's
``synth_cells`` figure of each equals the one in ``runs/signoff.csv`` from those sign-offs. The kit ECO and the
grid ECOs judge the synthesized netlist of the layout they start from, as their configurations state.

=========================== ===================================== ============== ============ ============ =======
Configuration               synthesized netlist (sha256)          synth_cells    logic_cells  bar          size
=========================== ===================================== ============== ============ ============ =======
``table_xbar``              ``table_xbar`` 294d56ac...            40,402         40,375       72,000       PASS
``table_xbar_eco``          ``table_xbar`` 294d56ac...            40,402         40,375       72,000       PASS
``table_xbar_grid``         ``table_xbar`` 294d56ac...            40,402         40,375       72,000       PASS
``table_xbar_eco_grid``     ``table_xbar`` 294d56ac...            40,402         40,375       72,000       PASS
``table_xbar_1100``         ``table_xbar_1100`` a0128b84...       40,602         40,555       72,000       PASS
``table_xbar_1100_grid``    ``table_xbar_1100`` a0128b84...       40,602         40,555       72,000       PASS
``table_xbar_8bank``        ``table_xbar_8bank`` 09251e5f...      36,736         36,704       65,250       PASS
=========================== ===================================== ============== ============ ============ =======

Every run passed its lock check (``LOCK PASS`` from ``signoff lock`` too). The first runs of ``table_xbar_eco``
and ``table_xbar_eco_grid`` stopped with an error, because the kit ECO's extraction rules had not been written
into its build folder; with ``make build/table_xbar_eco/kit/rcx_patterns.rules`` they passed. Excerpt of the
frozen block's run::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 40 s
            pass mapped: 0 cell types with no Liberty and no [[macro]] entry
            pass cells: 40375 cells (at most 72000), buffers and ties aside; 48000 planned
    figures: synth_cells=40402 logic_cells=40375 registers=8154

and of the derivative's::

    PASS  size         2 of 2 items passed, 45 s
            pass cells: 36704 cells (at most 65250), buffers and ties aside; 43500 planned
    figures: synth_cells=36736 logic_cells=36704 registers=7746

``signoff run signoff/table_xbar.toml --only size --record`` wrote ``synth_cells`` to ``runs/signoff.csv``
unchanged. No configuration fails the bar, so ``signoff/pending`` stays empty. Only the size and lock checks
ran here; every other check of these configurations stands on its last whole sign-off run.

Full netlist hashes:

- ``table_xbar``: 294d56accdda74e8f181f67fe38765980a157269ce20ccba49d58f4dda1c42df
- ``table_xbar_1100``: a0128b844bb2f25e641305b425050327dc2a58507ea356cf51fe6a68be437856
- ``table_xbar_8bank``: 09251e5f90b80e1e08e20617e6f0bf79ca745733635b5a10b9efe7fbeb7012e9
