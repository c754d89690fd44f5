.. ----------------------------------------------------------------
.. r15_eco_clock_trim.rst    ECO with a clock trim on nominal wires
.. ----------------------------------------------------------------

===========================================
r15: ECO with a clock trim on nominal wires
===========================================

The ECO was run again on the routed database of r14 with a clock trim
ahead of the hold repair: from the arrivals on the flow's nominal
extraction, each group of clk_core sinks earlier than the latest sink less
0.52 ns got a chain of buffers beside it. At first the three LUT banks on
one leaf net shared one chain at their centre, 1,700 um from two of them,
so the run was stopped and the groups were limited to sinks within 60 um::

    Clock trim: latest sink 2.656 ns, target 2.136 ns, 154 buffers for 137 groups
    [INFO RSZ-0032] Inserted 112 hold buffers.
    ECO nets to route again: 1050
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The sign-off was run on slack, electrical, clocks and corners only:

=================================  ===========  ===========
Figure                             r14          r15
=================================  ===========  ===========
Setup WNS, sign-off (ns)           -0.371       -0.481
Setup misses                       7            14
Hold WNS, sign-off (ns)            +0.003       -0.0004
Clock port skew                    pass         pass
Clock-pin slew, typ (ps)           164 (3)      164 (1)
Slew misses, slow                  205          169
clk_core skew, own check (ns)      0.759        0.548
Idle power                         15.0%        14.9%
=================================  ===========  ===========

The trim met the skew limit on the nominal extraction (insertion 2.661 ns,
earliest sink 2.114 ns) without raising idle power (12.025 of 80.738 mW),
since most of its buffers sit below clock gates. Setup stayed broken on
the same register-read path as in r14, now by 0.481 ns at maximum wire
parasitics, and one hold path into a curve bank missed by 0.4 ps at the
fast corner.
