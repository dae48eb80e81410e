mutant-proof: the surviving control mutant proved equal
=======================================================

The scheduler grants the buses in two passes of one loop, late lookups first and then the rest, with the
term ``lookup_late[b] ^ pass[0]`` choosing the buses of each pass. The mutant check leaves one control mutant
alive. A run of ``signoff run signoff/table_xbar.toml --only mutants -j 2`` at commit 9b7b323 gave::

    PASS  mutants      2 of 2 items passed, 487 s
            note: survivor 91 (control): u_scheduler.lookup_late[0] stuck at 0 in 'not', in the logic of u_scheduler.granted

The term is read as an inversion only where ``pass`` is 1, and the mutated netlist of that run feeds the
inverted bit of bus 0 to the second pass alone, so the survivor sticks ``lookup_late[0]`` at 0 in the second
pass. ``scripts/mutant_copy.tcl`` makes that mutant in a copy of the RTL by replacing the bit with 0 where
``pass`` is 1 and ``b`` is 0, and fails unless the term is found exactly once.

Proof
-----

``make mutant-proof`` synthesizes each mutated copy and proves it against the unchanged RTL with the
equivalence checker, with registers free and no reset named, so every power-up state of the mutant must act
as some power-up state of the RTL. ``scan_en`` is held at 0. The run used commit 7b4af37 with the Makefile
and script of this record, on core 14 with one thread (``CPUS=14 THREADS=1``), and took 78 s.

================== =================== ========================== ========== ===============
Target             Mutant              Compared                   Expected   Result
================== =================== ========================== ========== ===============
mutant-survivor    bus 0, second pass  whole block, 40,331 cells  equal      equal, 45 s
mutant-survivor    bus 0, second pass  scheduler, 2,149 cells     equal      equal, 5 s
mutant-first-pass  bus 0, first pass   scheduler, 2,111 cells     different  different, 6 s
================== =================== ========================== ========== ===============

The result lines::

    mutant proof survivor table_xbar: PASS, equivalent to the RTL, 45 s
    mutant proof survivor xbar_scheduler: PASS, equivalent to the RTL, 5 s
    mutant proof first_pass xbar_scheduler: PASS, not equivalent as expected, 6 s

A target passes only on the verdict it expects. An undecided check or a time-out fails both, and a
survivor that is not proved or a first-pass mutant that is proved equal fails the target. The script was
also run with the opposite expectation on the survivor's and the first-pass copies of the scheduler, and
both runs failed.

Failing case
------------

With bus 0's late bit stuck at 0 in the first pass, a late lookup of bus 0 is never granted. The first pass
passes it over, and the second pass takes only lookups that are not late. A late lookup that the RTL grants
is then counted as not served, so ``grant_error`` and ``error_increment`` change, and the banks that bus 0
no longer holds let another bus through. The checker found its first difference at ``defer[3]``, in frame 4
of its trace.

The same stuck-at in the second pass cannot serve as the failing case for any bus. A late lookup that the
first pass does not grant lacks a request or a free bank, or conflicts with a bus granted before it, and the
second pass sees the same request, the same free banks and at least the same grants. The script proved
the second-pass stuck-at of buses 1, 2 and 3 equal on the scheduler, in 5 to 6 s each.

The first-pass mutant was checked on the scheduler alone. On the whole block the checker listed the points
that differ but found no input sequence that reaches them, and ended undecided after 15 minutes. A lookup
reaches the scheduler only after a table is enabled through the register port, so such a sequence is long.

What the proof does not cover
-----------------------------

The scheduler's outputs are the only path from the mutated logic to the rest of the block, so equality of
the scheduler's outputs and registers under every input sequence gives the block's. The block-level proof
holds without that argument.

The proof compares the synthesized mutant with the RTL, so it relies on synthesis keeping the mutated
function. The first-pass case shows a mutation of this term kept. Scan mode (``scan_en`` at 1) and pulses on
clocks and resets are not checked. The proof covers this one mutant. A later change to the grant loop moves
or removes the term, and ``scripts/mutant_copy.tcl`` then fails until it is updated.

The proof is not a layout run, so it has no row in ``runs.csv``.
