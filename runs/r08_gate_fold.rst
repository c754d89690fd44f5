.. ----------------------------------------------------------------
.. r08_gate_fold.rst    Stage gates off the pixel gate, branch balance
.. ----------------------------------------------------------------

===============================================
r08: stage gates on clk_core and branch balance
===============================================

In r05 the deepest clk_core branch passed two clock gates in series, the
pixel unit gate and then a stage or capture gate, and the tree builder
padded every other branch up to it. The 26 stage and capture gates of the
luminance, tone and gamut units now take ``clk_core`` itself. Each of their
enables needs a valid flag or a table request, which the pixel enable
already contains, so the gated clocks are unchanged cycle for cycle. The
pixel gate still clocks the stage flags and the output buffer. The function
checks passed on the new RTL (12 bench runs, latency 20 cycles, 1.0 pixel
per cycle, lines 99.1%, branches 97.3%, mutants within their bars).

The netlist was synthesized, placed and taken through the tree again. The
tree builder then left the statistics and curve builder gates up to 0.7 ns
ahead of the latest sink::

    u_zone_stats.u_unit_gate.u_cell/GCLK    n=  325 min 1.969 max 2.209
    u_curve_gen.u_unit_gate.u_cell/GCLK     n=  630 min 2.066 max 2.306
    u_gamut_matcher.g_stage_gate[16]...     n=  189 min 2.543 max 2.663

The post-tree hook now puts ``sg13g2_buf_2`` cells ahead of any gate whose
whole branch lies more than 0.45 ns before the latest clk_core sink, and
stops before the branch could pass that sink. It added five::

    Branch u_zone_stats.u_unit_gate.u_cell: 2.278 to 2.518 ns against 2.663 ns
    Branch u_curve_gen.u_unit_gate.u_cell: 2.274 to 2.514 ns against 2.663 ns
    Clock balance buffers added: 5

The table below gives clk_core at the slow corner on wires estimated from
placement (``scripts/check_clock.tcl``), with the repair after the tree.

================================  ========  ========  ========
Figure                            r05f      r08a      r08b
================================  ========  ========  ========
Gates in series, deepest branch   2         1         1
Branch balance buffers            none      none      5
Insertion delay (ns)              4.043     2.663     2.663
Skew (ns)                         0.994     0.694     0.485
Delay buffers from the tree       161       87        87
Setup WNS after repair (ns)       -0.574    -0.034    -0.031
Hold WNS after repair (ns)        +0.030    +0.030    +0.030
================================  ========  ========  ========

Placement of this netlist ended at +0.08 ns worst setup slack. The one
setup miss after the tree is ``u_curve_store.east_tx_rd_data[15]``. The
curve capture register that missed by 0.57 ns in r05 now meets. Its paths
were not compared between the two runs, so the share of the shorter tree in
that gain is not known. clk_ring
stays at 1.454 ns and 0.213 ns. These figures rest on estimated wires. The
routed figures are in the next runs.
