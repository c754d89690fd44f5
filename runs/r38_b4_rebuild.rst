.. ----------------------------------------------------------------
.. r38_b4_rebuild.rst    A0 to B4 laid out again, B4's last own checks
.. ----------------------------------------------------------------

==================================================
r38: A0 to B4 from an empty build folder
==================================================

1. Run
======

r38 is a development run on a new machine with an empty build folder, at
the flow's eight threads, on commit d2c647f. The machine of run r37 was
replaced while four own checks of each B4 variant were running, and its
build folder was lost. ``make eco`` built A0 (exit 0 after 1 h 57 min),
then both variant chains ran side by side: ``make b0-layout`` (2,134 s and
2,074 s with the two at once), ``make respin-layout`` for B1, B2, B3 and
B4 (846 to 997 s each). It is not a release run, and no sign-off ran on
A0 to B3.

2. Layout of B4
===============

Both B4 variants take the same two spares and nets as in r37, and
``b4_routing_changes.txt`` reads as in r37: 2 nets added, 6 rewired, 27
routed again, 0 beside the new cells. ``make handoff`` on b4 wrote views
equal byte for byte (``cmp``) to the committed ones under
``views/avezzano_tmo-b4/``.

3. Sign-off of b4
=================

``signoff run signoff/avezzano_tmo_b4.toml`` without ``--record`` read
``SIGNOFF PASS avezzano_tmo_b4: 32 passed`` in 1,407 s, its ``record``
check comparing 18 of 18 figures with those that r37 recorded: setup
+0.044558 ns and hold +0.036506 ns, as in r37 (``r38_b4_signoff.txt``). b4_flag was not signed
off again in r38.

4. Own checks
=============

==================================  ==========================================  ==========
Check                               Result, b4 and b4_flag                      Time (s)
==================================  ==========================================  ==========
``check-antenna-gds``               pass: 32 passed, 0 failed, no marker        1,194 and 1,160
``check-link-split-b4`` (-flag)     pass: 9 passed, 0 failed, 704 sweep trials  6 and 5
``check-wall-b4`` (-flag)           pass: 8 of 8 items                          31 and 34
``check-wall-netlist-b4`` (-flag)   pass: 8 of 8 items on the final netlist     1,892 and 2,020
==================================  ==========================================  ==========

With the eleven that passed in r37, every own check of both B4 variants
has passed. The eleven were not run again on the r38 databases.

5. Not run
==========

No release run has built B4. The kit's density deck was not run on the B4
GDS. A0 to B3 were laid out again only as bases of B4, without sign-off
or own checks in r38. ``.ci/run`` passed on a clean clone of d2c647f with
an empty HOME in 2,177 s, with A0's layout of this run beside it.
