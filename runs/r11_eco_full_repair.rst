.. ----------------------------------------------------------------
.. r11_eco_full_repair.rst    ECO with slew, setup and hold repair
.. ----------------------------------------------------------------

==========================================
r11: ECO with slew, setup and hold repair
==========================================

The first ECO (``make eco``) read the routed database of r10 with the flow's
own extraction, repaired slew, capacitance and fanout, then setup, then hold,
and routed the touched nets again::

    [INFO RSZ-0038] Inserted 12 buffers in 25 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 70 hold buffers.
    ECO nets to route again: 377

Detailed route converged to no violation after four passes (1,117, 434,
414, 5, 0), and the whole stage took 30 minutes. Two antennas were left,
because the stage did not repair them.

The sign-off run was stopped after its first checks, because the ECO had
made setup worse. The table below compares it with r10.

=================================  ===========  ===========
Figure                             r10          r11
=================================  ===========  ===========
Setup WNS, slow (ns)               +0.039       -1.194
Setup failing endpoints            0            33
Hold                               30 misses    met
Slew misses, slow                  186          196
Capacitance misses, slow           43           44
Antenna                            pass         2 nets
=================================  ===========  ===========

The worst setup path runs from ``u_gamut_matcher.s16_weight[103]`` to
``s17_weighted_low[184]``, and the worst slews are LUT bank data inputs at
1.67 ns, behind nets that the ECO drew again. The cause was not traced. The
likely one is that repair on the routed database judged the new nets before
their final wires existed. The ECO now repairs hold only,
keeps the setup margin, and repairs antennas before the final route (r12).
Lines of the stopped run are in ``r11_signoff.txt``.
