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
r13    GDS, sign-off    +0.041 [3]  0 [3]       +0.022     0                0      981,690 um2 cells
r14    GDS, sign-off    -0.371 [3]  -1.387 [3]  +0.003     0                0      984,340 um2 cells
r15    ECO, timing [4]  -0.481 [3]  -1.830 [3]  -0.0004    n/a              n/a    not read
r16    ECO, stopped     n/a         n/a         n/a        n/a              n/a    stopped at DRT-1010
r17    ECO, sign-off    -0.775 [3]  -2.034 [3]  +0.014     n/a              0      990,480 um2 cells
r18    ECO, timing [4]  -0.116 [3]  -0.161 [3]  +0.029     n/a              n/a    not read
r19    ECO, timing [4]  +0.005 [3]  0 [3]       +0.029     n/a              n/a    not read
r20    ECO, sign-off    -0.094 [3]  -0.104 [3]  +0.025     0                0      988,050 um2 cells
r21    ECO, sign-off    -0.006 [3]  -0.006 [3]  +0.026     n/a              0      988,155 um2 cells
r22    GDS, sign-off    -0.084 [3]  -0.095 [3]  +0.044     0                0      1,005,800 um2 cells
r23    GDS, sign-off    +0.039 [3]  0 [3]       +0.031     0                0      985,550 um2 cells
r24    ECO, sign-off    +0.049 [3]  0 [3]       +0.043     n/a              0      985,730 um2 cells
r25    ECO, sign-off    +0.008 [3]  0 [3]       +0.043     n/a              0      985,718 um2 cells
r26    GDS, sign-off    -0.005 [3]  -0.005 [3]  +0.038     0                0      985,680 um2 cells
r27    GDS, sign-off    +0.090 [3]  0 [3]       +0.046     0                0      986,036 um2 cells
r28    GDS, sign-off    +0.090 [3]  0 [3]       +0.046     0                0      986,036 um2 cells
r29    B0, sign-off     +0.090 [3]  0 [3]       +0.046     0                0      986,036 um2 cells
r30    GDS and B0       +0.090 [3]  0 [3]       +0.046     0                0      986,036 um2 cells
r31    GDS and B0       +0.090 [3]  0 [3]       +0.046     0                0      986,036 um2 cells
r32    B1 on B0         +0.090 [3]  0 [3]       +0.046     n/a              0      986,036 um2 cells
r33    GDS, B0 and B1   +0.090 [3]  0 [3]       +0.046     0                0      986,036 um2 cells
r34    B2 on B1         +0.090 [3]  0 [3]       +0.046     n/a              0      986,036 um2 cells
r35    B3 on B2         +0.086 [3]  0 [3]       +0.046     n/a              0      986,036 um2 cells
r36    GDS, A0 to B3    +0.048 [3]  0 [3]       +0.038     0                0      1,005,673 um2 cells
r37    B4 on B3         +0.045 [3]  0 [3]       +0.037     n/a              0      1,005,673 um2 cells
r38    A0 to B4 again   +0.045 [3]  0 [3]       +0.037     not read         0      1,005,673 um2 cells
=====  ===============  ==========  ==========  =========  ===============  =====  ==========================

[1] summed over the 20 worst endpoints of each path group only.

[2] slack after the post-tree repair; global route stopped while its overflow
had settled near 70.

[3] from the sign-off command on its own extraction, all endpoints, worst
corner; hold is the worst of all corners. DRC counts the deck's markers.

[4] the sign-off command run on slack and clocks (with electrical and
corners in r15) only; TNS is the sum of the misses that it reports.

Records: ``r01_hist_bins.rst``, ``r02_first_place.rst``,
``r03_datapath_stages.rst``, ``r04_first_tree.rst``, ``r05_clock_tree.rst``,
``r06_spares.rst``, ``r07_table_grant.rst``, ``r08_gate_fold.rst``,
``r09_first_route.rst`` (with ``r09_signoff.txt``),
``r10_route_mended.rst`` (with ``r10_signoff.txt``),
``r11_eco_full_repair.rst`` (with ``r11_signoff.txt``), ``r12_eco_hold.rst``
(with ``r12_signoff.txt``), ``r13_clean_checkout.rst`` (with
``r13_signoff.txt``), ``r14_tree_rework.rst`` (with ``r14_signoff.txt``),
``r15_eco_clock_trim.rst``, ``r16_r17_eco_corners.rst`` (with ``r17_signoff.txt``),
``r18_r19_eco_sizing.rst`` (with ``r18_signoff.txt`` and ``r19_signoff.txt``),
``r20_r21_clean_flow_eco.rst`` (with ``r20_signoff.txt`` and ``r21_signoff.txt``),
``r21_slow_corner_checks.rst``, ``r22_read_lead.rst`` (with ``r22_signoff.txt``),
``r23_lead_room.rst`` (with ``r23_signoff.txt``),
``r24_eco_second_pass.rst`` (with ``r24_signoff.txt``),
``r25_sram_input_buffers.rst`` (with ``r25_signoff.txt``),
``r26_r27_final.rst`` (with ``r26_signoff.txt`` and ``r27_signoff.txt``),
``b0_trials.rst`` (revision B0 layouts),
``r28_r29_release.rst`` (with ``r28_signoff.txt``, ``r29_b0_signoff.txt``
and ``r29_b0_flag_signoff.txt``), ``r30_release.rst`` (with
``r30_signoff.txt``, ``r30_b0_signoff.txt`` and ``r30_b0_flag_signoff.txt``;
release 1.0), ``r31_release.rst`` (with ``r31_signoff.txt``,
``r31_b0_signoff.txt`` and ``r31_b0_flag_signoff.txt``; release 1.0.1),
``r32_b1_trials.rst`` (revision B1 layouts on r31's B0 databases),
``r33_release.rst`` (with ``r33_signoff.txt``, ``r33_b0_signoff.txt``,
``r33_b0_flag_signoff.txt``, ``r33_b1_signoff.txt`` and
``r33_b1_flag_signoff.txt``; release 1.1), ``r34_b2.rst`` (with
``r34_b2_signoff.txt`` and ``r34_b2_flag_signoff.txt``; revision B2 on
B1, a development run), ``r35_b3.rst`` (with ``r35_b3_signoff.txt`` and
``r35_b3_flag_signoff.txt``; revision B3 on B2, a development run),
``r36_antenna.rst`` (with ``r36_signoff.txt`` and ``r36_b0_signoff.txt``
to ``r36_b3_flag_signoff.txt``; SRAM antenna diodes in A0 and every
revision laid out again, a development run), ``r37_b4.rst`` (with
``r37_b4_signoff.txt`` and ``r37_b4_flag_signoff.txt``; revision B4 on B3,
a development run), ``r38_b4_rebuild.rst`` (A0 to B4 laid out again, the
last own checks of B4, a development run).
