.. ----------------------------------------------------------------
.. r05_clock_tree.rst    Clock tree settings for clk_core
.. ----------------------------------------------------------------

=====================================
r05: clock tree settings for clk_core
=====================================

The placement of r03 (``3_place.odb``) was taken through the clock tree
step alone, once for each setting below, and the trees were judged with
``scripts/check_clock.tcl`` at the slow corner on wires estimated from
placement. The limits are 3.0 ns of insertion delay and 0.6 ns of skew.
clk_ring passed at 1.541 ns and 0.132 ns in every run except r05b, where
its skew was 0.649 ns.

Cause
=====

The depth of the clk_core tree is set by the latency balancing of the tree
builder, not by its register trees, which are 9 to 10 buffers deep. Without
balancing (r05b) the branches behind the pixel gate and a stage gate reach
24 to 31 levels and 4.1 to 5.1 ns, because each clock gate is a
``sg13g2_slgcp_1`` (0.2 to 0.4 ns with one buffer as load) placed up to
700 um from its registers, and ``clk_pixel`` is buffered every 100 um over
about 1,300 um. Balancing then pads the free registers and the SRAMs up to
that branch, and puts delay buffers inside the gated branches too, as in
this clock path of r05a::

     1  0.019  0.029  0.100  2.075 ^ delaybuf_100_clk_core/X (sg13g2_buf_16)
     1  0.045  0.037  0.105  2.280 ^ clkbuf_1_1_0_clk_pixel/X (sg13g2_buf_16)
     ...
     1  0.017  0.124  0.206  3.991 ^ u_gamut_matcher.g_stage_gate[14].u_gate.u_cell/GCLK (sg13g2_slgcp_1)

The clock input itself costs 0.38 ns, and the root buffer another 0.26 ns.

Attempts
========

Each attempt is listed below with the figures of clk_core from
``check_clock.tcl``. Runs r05a to r05d were stopped before timing repair.

=====  ===================================================  ==============  =========  =============
Run    Change from r04                                      Insertion (ns)  Skew (ns)  Delay buffers
=====  ===================================================  ==============  =========  =============
r04    none (buf_16 only, 100 um)                           4.755           1.000      210
r05a   CTS_BUF_LIST with buf_2, buf_4, buf_8 and buf_16     4.755           0.999      210
r05b   as r05a, ``-no_insertion_delay``                     5.112           3.386      0
r05c   as r05a, clock gates moved to their loads            4.753           1.013      209
r05d   as r05c, CTS_BUF_DISTANCE 200                        4.043           0.994      161
r05e   as r05f, and ``-delay_buffer_derate 0.5``            4.043           0.994      161
r05f   as r05d, with the post-tree repair                   4.043           0.994      161
=====  ===================================================  ==============  =========  =============

The buffer list changed nothing, because the tree builder still chose
``sg13g2_buf_16`` for the root, the sinks and every level (CTS-0050,
CTS-0051). ``-no_insertion_delay`` turned the balancing off altogether, so
the free registers came out at 1.73 ns and the gated ones at up to 5.11 ns.
Moving the clock gates (``flow/scripts/cts.tcl``) brought each to within
about 20 um of the centre of its loads but left the figures unchanged at a
distance of 100 um. Note that the effect of the move at 200 um was not
measured on its own. ``-delay_buffer_derate 0.5`` gave a database identical
to r05f, so it does not act on this balancing. The longer distance is the
only setting that shortened the tree, by 0.71 ns::

    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 161 delay buffers

The settings of r05d are now in the clock tree section of the flow
settings, without the buffer list, which changed nothing. In r05f the latest sinks are still the curve bank SRAMs at
4.043 ns, 0.10 ns after the latest flip-flop (3.942 ns at
``u_zone_stats.tally_bin[2]``), and the earliest are the capture registers
of ``u_gamut_matcher.g_capture[3]`` at 3.049 ns.

Timing after repair
===================

The table below compares the post-tree repair of r05f with that of r04.

=====  ========  ========  =================  =========  ============
Run    WNS (ns)  TNS (ns)  Failing endpoints  Hold (ns)  Hold buffers
=====  ========  ========  =================  =========  ============
r04    -0.532    -19.6     83                 -0.079     not read
r05f   -0.574    -22.0     69                 +0.030     876
=====  ========  ========  =================  =========  ============

The worst setup path still ends at the curve capture register::

    final | 11 | 273 | 90 | 0 | 91 | +0.1% | -0.574 | -0.0 | -22.0 | 69 | u_curve_store.cg_rdata\[9\]$_DFFE_PP_/D
    final |  0 | 876 |  0 | +0.8% | 0.030 | 0.000 | u_luma_calc.s2_c0[2]$_DFF_P_/D

Open
====

Insertion delay (4.043 ns) and skew (0.994 ns) of clk_core are still over
their limits. Two changes were not tried for lack of time: hanging the
SRAM clock pins on the register tree after the tree is built, which would
remove the 0.10 ns by which the curve banks trail the flip-flops, and an
own trunk for ``clk_pixel``. Neither alone reaches the limits, because the
flip-flops alone spread over 0.89 ns.

The larger gain needs an RTL change. Folding the pixel enable into each
stage and capture gate removes ``u_pixel_gate`` and the ``clk_pixel`` tree
from every gated branch, so that no gates sit in series. In r05a that is
0.40 ns of gate delay and 0.21 ns of the first ``clk_pixel`` buffer, plus
the levels the tree spends crossing 1,300 um, so about 0.6 to 1.0 ns off
the deepest branch and the balancing target. It was not made.

Setup at the curve capture (-0.574 ns) is also open, and none of these
figures comes from extracted wires.
