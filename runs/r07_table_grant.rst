.. ----------------------------------------------------------------
.. r07_table_grant.rst    Table grant off the advance path
.. ----------------------------------------------------------------

===========================================
r07: table grant from stage occupancy
===========================================

r06 missed the placement bar at -0.51 ns on paths from the pipeline's
advance register through the LUT table port's grant to the LUT banks' write
enables and to the register bank's read word. Two changes take ``advance``
off those paths without changing any result the bench checks:

- the gamut matcher refuses a bank to the table port whenever a pixel at
  stage 13 or 14 uses it, whether or not the pipeline advances in that cycle,
  which is never less safe than before and leaves other banks free,
- the register bank clears the read word when a table access starts, so the
  grant steers only the error code.

All twelve bench runs pass on the changed RTL. The table below compares the
placements of r06 and r07, both with the spare cells.

=====================================  ==========  ==========
Figure                                 r06         r07
=====================================  ==========  ==========
Worst setup slack, slow (ns)           -0.51       -0.02
Total negative slack, slow (ns)        -10.31      -0.02
Worst hold slack, fast, ideal (ns)     -0.30       -0.30
Utilization after placement            n/a         56%
=====================================  ==========  ==========

The one remaining miss is ``scan_en`` to the scan enable pin of a window-ID
register beside the increment enable (-0.02 ns), before the enable's tree is
buffered by the repair after the clock tree. Hold is not repaired before the
tree. The clock tree, routing and the routed checks were not run on this
placement.
