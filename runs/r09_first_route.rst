.. ----------------------------------------------------------------
.. r09_first_route.rst    First detailed route and GDS
.. ----------------------------------------------------------------

==================================
r09: first detailed route and GDS
==================================

The tree of r08b was routed with the flow's global route, its repair and
antenna repair, detailed route, fill and the final report, and streamed to
GDS (63 minutes from synthesis on 8 threads).

Routing
=======

Global route converged with no overflow after the Metal3 adjustment of r08.
Detailed route ended with no violation after the third guided iteration,
and antenna repair left no violation::

    [INFO GRT-0096] Final congestion report: ... Total 30.62% ... 0 / 0 / 0
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Timing
======

The final report of the flow, on its own extraction at the slow corner, gives
-3.24 ns of setup slack, 233 slew and 117 capacitance misses and 84 hold
misses, against -0.48 ns at global route. The worst path runs from a LUT
capture register through two nets that are each about 2 mm long::

    2 0.38 2.39 1.95  4.58 ^ u_gamut_matcher.g_capture[3].captured[38]$_DFF_P_/Q
    2 0.45 2.83 2.32  6.92 ^ place23115/X (sg13g2_buf_1)
    1 0.33 4.19 3.13 11.81 ^ _162886_/Y (sg13g2_a22oi_1)

The capture register sits beside its LUT bank in an east channel, and the
interpolator logic it feeds in another. Vertical wires cannot cross a macro
row, so such nets run along Metal5 to the hub and back. Of 65,970 nets, 288
are longer than 300 um and more than twice their half-perimeter, most of them
LUT capture buses. The global route already took these detours, but the
platform's wire model gives Metal5 0.086 fF/um. A least-squares fit of
18,113 extracted nets to their routed length per layer
(``scripts/fit_layer_rc.py``) gives the figures below.

=======  ====================  =================
Layer    Platform (fF/um)      Extracted (fF/um)
=======  ====================  =================
Metal2   0.169                 0.126
Metal3   0.183                 0.179
Metal4   0.166                 0.165
Metal5   0.086                 0.192
=======  ====================  =================

The repair at global route therefore saw less than half of the Metal5
capacitance, and left weak cells on the detoured nets. The flow now reads
``flow/scripts/layer_rc.tcl``, which sets Metal5 to the fitted value plus
10% for the slow corner's extraction, and keeps a setup margin of 0.05 ns in
every repair (r10).

The hold misses are at the SRAM inputs at the fast corner, where the
macros' hold time is 0.83 ns, with -0.20 ns at ``u_stats_bank1``.

Clock tree
==========

On the extracted wires ``scripts/check_clock.tcl`` gives clk_core 3.069 ns of
insertion and 0.997 ns of skew (both modes), against 2.663 ns and 0.485 ns
estimated after the tree. The latest sinks are ``u_curve_bank0`` at
3.069 ns, behind 13 delay buffers that the tree builder chained to balance
the SRAM clocks, two of them driving 0.27 pF, and the capture registers of
LUT bank 3 at 2.94 ns. Without the 14 latest sinks the spread is 2.07 to
2.65 ns. clk_ring passes at 1.258 ns and 0.136 ns.

Sign-off
========

``signoff run signoff/avezzano_tmo.toml`` on this database took 17 minutes on
6 cores and passed 22 checks, among them lvs, routing, antenna, grid, ir,
power (22.3 mW on the workload), equiv, rtl, gatesim, bench, coverage and
mutants. It failed the following, and ``r09_signoff.txt`` holds its lines.

============  ==============================================================
Check         Finding and what followed
============  ==============================================================
slack         setup -4.269 ns (224 endpoints), hold -0.162 ns at the SRAM
              inputs; Metal5 model and SRAM clock hook in r10
electrical    303 slew and 163 capacitance misses on the same detoured
              nets; one clock buffer with a fanout of 16 (ring gate root),
              split by the post-tree hook in r10
clocks        port skew 0.640 ns at the LUT bank 3 captures, clock-pin
              slew up to 395 ps at the typical corner (23 pins)
drc           NW.b1, NBL.c and NBL.d between the two curve banks of a row,
              placed 0.96 um apart; 5.76 um from r10
parasitics    one spare tie net read as partly routed
structure     the [[allow]] entry for spare outputs matched nothing, and
              was removed
crossings     the synchronized core reset into the ring bridge's reset
              synchronizer had no entry, and was listed
record        no row yet in ``runs/signoff.csv``
============  ==============================================================

Own checks
==========

The project's scripts gave the figures below on the final database of r09.

==========================  ===================================================  ======
Check                       Figure                                               Result
==========================  ===================================================  ======
Scan shift                  8 of 8 chains (705 x 6, 700, 114) shift exactly      pass
Spare cells                 11 of 11 items, farthest flip-flop 110.9 um          pass
Increment enable slack      6.265 ns at the slow corner (at least 1.0 ns)        pass
Idle standard-cell power    13.195 of 84.785 mW, 15.6% (limit 15%)               miss
Clock, clk_core             3.069 ns insertion, 0.997 ns skew                    miss
==========================  ===================================================  ======
