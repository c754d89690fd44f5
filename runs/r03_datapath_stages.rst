.. ----------------------------------------------------------------
.. r03_datapath_stages.rst    Restructured stages, placement at -0.26 ns
.. ----------------------------------------------------------------

=========================================
r03: restructured stages, -0.26 ns
=========================================

The stages that failed in r02 were rebuilt without changing any result bit
or the latency of 20 cycles (all twelve bench runs and the curve generator
unit test pass):

- curve evaluation as two unsigned products, (K[s]*(256-f) + K[s+1]*f) >> 8,
  with a fraction copy per bank,
- the blend as four gain-by-weight products with bilinear weights formed in
  stage 8, summed in stage 10,
- the gamut matcher weighting vertices by the non-negative steps 512-fp,
  fp-fq, fq-ft and ft, with its twelve partial products alone in stage 17,
- capture registers in curve_store for the curve build and the link reads,
  and a narrower accumulator and a registered run enable in the curve
  generator.

The table below compares the two placements.

=====================================  ==========  ==========
Figure                                 r02         r03
=====================================  ==========  ==========
Worst setup slack, slow (ns)           -1.43       -0.26
Total negative slack, slow (ns)        -21.77 [1]  -1.72
Worst hold slack, fast, ideal (ns)     -0.28       -0.24
Logic cells (synthesized)              42,526      49,595
Utilization after placement            n/a         55%
=====================================  ==========  ==========

[1] 20 worst endpoints per group only.

The remaining misses are in ``u_gamut_matcher.s17_weighted_high ->
s18_level`` (-0.26 ns) and ``u_curve_gen.knot_arrive -> mul_a`` (-0.16 ns).
Both are inside the 5% bar (-0.376 ns) set for placement and are left to the
timing repair after the clock tree.

The extra multipliers cost about 7,000 cells, which moves the design further
from the estimated 31,000 cells (the planned size in the sign-off limits is
62,000, and the size check allows 1.5 times that). Hold is not repaired
before the clock tree, so the hold figure says nothing yet.
