.. ----------------------------------------------------------------
.. r13_clean_checkout.rst    make signoff from a clean checkout
.. ----------------------------------------------------------------

=============================================
r13: make signoff from a clean checkout
=============================================

``make signoff`` was run whole on a fresh clone of commit 6527b99 with an
empty build folder, on 8 threads: synthesis, floorplan, placement, tree,
routing, GDS, the hold ECO, the sign-off command in both modes and the own
scripts on the final database. It took 1 h 43 min of wall time and at most
6.8 GB of memory, and it ended with exit status 2 because the clock skew
check failed, as the target is written to do when a check fails.

The result repeats runs r10 and r12 exactly at the fixed thread count: the
sign-off figures equal those recorded in ``signoff.csv`` (setup +0.041418 ns,
hold +0.02216 ns, 20.581 mW, 3,689,120 um of wire), and the sign-off's record
check passes 18 of 18 figures. The sign-off reads OPEN: 28 checks pass, and
electrical and clocks fail only on the items listed in ``signoff/pending``
(``r13_signoff.txt``).

Of the own scripts, only the clock check fails (clk_core skew 0.886 ns
against 0.6 ns, insertion 2.848 ns); the model, four-state, reserved-logic,
scan, placed-database, spare-cell, idle-power and TopMetal2 checks pass.
