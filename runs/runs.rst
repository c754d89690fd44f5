.. ----------------------------------------------------------------
.. runs.rst    Table of flow runs
.. ----------------------------------------------------------------

==========
Flow runs
==========

Every run of the flow on the full design is listed below. Slack is at the
slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns setup uncertainty, and
hold at the fast corner. Before the clock tree, clocks are ideal and wires are
estimated from placement. Area is the standard-cell area reported by detailed
placement, macros included in the utilization.

=====  ===============  ==========  ==========  =========  ===============  =====  ==========================
Run    Stage reached    WNS (ns)    TNS (ns)    Hold (ns)  GR overflow      DRC    Area
=====  ===============  ==========  ==========  =========  ===============  =====  ==========================
r01    synthesis        n/a         n/a         n/a        n/a              n/a    42,507 logic cells (8 bins)
r02    global route     -1.43       -21.77 [1]  -0.28      109              n/a    53.0% at floorplan
r03    placement        -0.26       -1.72       -0.24      not run          n/a    55% placed, 49,595 logic
r04    global rt [2]    -0.532      -19.6       -0.079     70 (stopped)     n/a    57% after the tree
r05    clock tree       -0.574      -22.0       +0.030     not run          n/a    not read
r06    placement        -0.51       -10.31      -0.30      not run          n/a    2.99% spares, check 11 of 11
r07    placement        -0.02       -0.02       -0.30      not run          n/a    56% placed, with spares
r08    clock tree       -0.031      -0.0        +0.030     not run          n/a    58% after the tree
r09    GDS, sign-off    -4.269 [3]  -107 [3]    -0.162     0                20     984,240 um2 cells, 59%
r10    GDS, sign-off    +0.039 [3]  0 [3]       -0.112     0                0      980,549 um2 cells, 59%
r11    ECO, stopped     -1.194 [3]  -15.41 [3]  met        n/a              n/a    stopped after slack
r12    ECO, sign-off    +0.041 [3]  0 [3]       +0.022     n/a              0      981,690 um2 cells
=====  ===============  ==========  ==========  =========  ===============  =====  ==========================

[1] summed over the 20 worst endpoints of each path group only.

[2] slack after the post-tree repair; global route stopped while its overflow
had settled near 70.

[3] from the sign-off command on its own extraction, all endpoints, worst
corner; hold is the worst of all corners. DRC counts the deck's markers.

Records: ``r01_hist_bins.rst``, ``r02_first_place.rst``,
``r03_datapath_stages.rst``, ``r04_first_tree.rst``, ``r05_clock_tree.rst``,
``r06_spares.rst``, ``r07_table_grant.rst``, ``r08_gate_fold.rst``,
``r09_first_route.rst`` (with ``r09_signoff.txt``),
``r10_route_mended.rst`` (with ``r10_signoff.txt``),
``r11_eco_full_repair.rst`` (with ``r11_signoff.txt``), ``r12_eco_hold.rst``
(with ``r12_signoff.txt``).
