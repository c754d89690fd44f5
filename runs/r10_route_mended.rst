.. ----------------------------------------------------------------
.. r10_route_mended.rst    Second route with the r09 fixes
.. ----------------------------------------------------------------

=====================================
r10: second route with the r09 fixes
=====================================

The frozen RTL was taken from the floorplan to GDS again with every fix
that r09 called for: 12 sites between side-by-side macros, the fitted
Metal5 capacitance, setup and hold margins of 0.05 ns, SRAM clock pins
hung on the register tree, and clock fanout split after the tree. The run
took 70 minutes on 8 threads, 36 of them in detailed route.

Six SRAM clock pins were held out of the tree. The LUT banks stayed in it,
because their clock reaches only the stage flags in the hub::

    SRAM clock u_curve_store.u_curve_bank0.u_macro on clknet_leaf_63_clk_core_regs, 68.7 um from its driver
    SRAM clock u_zone_stats.u_stats_bank1.u_macro on clknet_leaf_53_u_zone_stats.gclk, 128.4 um from its driver
    Clock fanout buffers added: 2

The table below compares the two routes. Slack, electrical and clock
figures are the sign-off command's, on its own extraction.

=================================  =============  =============
Figure                             r09            r10
=================================  =============  =============
Global route overflow              0              0
Router violations, antennas        0, 0           0, 0
Setup WNS, slow (ns)               -4.269         +0.039
Setup failing endpoints            224            0
Hold WNS, all corners (ns)         -0.162         -0.112
Hold failing endpoints (fast)      79             30
Slew and capacitance misses, slow  303, 163       186, 43
Clock port skew (ns, limit 0.5)    0.640          0.596
Clock-pin slew, typ (ps)           395 (23 pins)  446 (7 pins)
DRC markers                        20             0
LVS                                pass           pass
Power on the workload (mW)         22.3           20.6
Wire length (um)                   3,909,100      3,688,390
=================================  =============  =============

The sign-off passed 26 checks and failed slack (hold only), clocks and
electrical. Its lines are in ``r10_signoff.txt``. The worst hold paths are
the video input ports to the input buffer at the fast corner (-0.112 ns at
``vin_tdata[35]``) and the statistics SRAM data inputs. The slew misses
are mostly the LUT banks' bit-mask and data inputs and the zone
statistics gate's scan enable. The remaining capacitance misses are the LUT
bank 3 capture registers, whose loads still sit in another channel.

The own scripts on this database give the figures below.

===================================  ================================  ======
Check                                Figure                            Result
===================================  ================================  ======
Clock insertion, clk_core            2.846 ns (limit 3.0)              pass
Clock skew, clk_core                 0.884 ns (limit 0.6)              miss
Clock insertion and skew, clk_ring   1.324 ns, 0.114 ns                pass
Idle standard-cell power             12.009 of 81.418 mW, 14.7%        pass
===================================  ================================  ======

The skew comes from 173 sinks above 2.6 ns, the ungated link and curve
store registers at up to 2.846 ns and the gamut stage gates 14 and 15 at
2.63 ns, against the LUT SRAM clock pins at 1.96 ns, which the tree builder
still balances on its own. The idle figure was 15.6% on r09 (13.195 of
84.785 mW). The 1.2 mW saved in idle was not broken down by cause, and the
margin left is small.
