.. ----------------------------------------------------------------
.. r18_r19_eco_sizing.rst    ECO with sizing and a bounded clock trim
.. ----------------------------------------------------------------

===============================================
r18 and r19: ECO with sizing and a bounded trim
===============================================

Both runs repeat the ECO on the routed database of r14, with the corner
extraction of r17 in a session of its own, a clock trim at a goal of
0.55 ns on the slow-corner arrivals, one buffer for a far register, setup
repair by sizing and pin swaps only, and hold repair. Neither adds
buffers for slew or capacitance, and neither builds the ``scan_mode`` tree,
which the flow now does after the clock tree; so the ``scan_mode`` slews of
r14 remain in both and the electrical check was left to the next full run.

r18 trimmed without a bound::

    Clock trim: latest sink 2.761 ns, target 2.211 ns, 253 buffers for 219 groups
    [INFO RSZ-0051] Resized 15 instances: 15 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 140 hold buffers.
    ECO nets to route again: 1727

The own clock check passed (insertion 2.662 ns, skew 0.525 ns) and the
sign-off's clock checks passed, but setup missed by 0.116 ns on four
endpoints from the LUT bank 1 read data to its capture registers: up to
three buffers ahead of a LUT bank clock had taken 0.3 ns from its read
paths.

r19 bounds each chain by the worst slack of the paths that its sinks
launch, less the setup margin and 0.05 ns for the route::

    Clock trim: latest sink 2.761 ns, target 2.211 ns, 249 buffers for 220 groups, 4 bounded by launch slack
    [INFO RSZ-0051] Resized 13 instances: 13 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 142 hold buffers.
    ECO nets to route again: 1733

Detailed routing converged to 0 violations and no antenna was left. On
slack and clocks alone, the sign-off passes slack in every mode at every
corner (setup +0.005 ns, hold +0.029 ns) and all clock items, the port skew
and the clock-pin slew among them; the own clock check reads 2.656 ns of
insertion and 0.541 ns of skew. The setup slack is thin: the ECO's sizing
left +0.02 ns before the route on its own extraction.
