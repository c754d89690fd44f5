.. ----------------------------------------------------------------
.. r16_r17_eco_corners.rst    ECO on corner extractions, full repair
.. ----------------------------------------------------------------

==============================================
r16 and r17: ECO on corner extractions
==============================================

To see the setup misses of r14 and r15 in the flow, the ECO extracted the
routed database of r14 itself with the platform's rules and scaled the
result by 1.11 for the slow corner and 0.89 for the fast one, the spread
that the sign-off applies. On that view the worst setup slack was
-0.33 ns, against -0.371 ns at sign-off, where the nominal view had read
+0.06 ns. The ECO then built a buffer tree for ``scan_mode``, trimmed the
clock at a goal of 0.52 ns, gave a far register a buffer of its own,
repaired slew and capacitance with the flow's margins, and repaired setup
by sizing and pin swaps before hold.

r16 ran the extraction inside the ECO session. Detailed routing then
stopped at once with DRT-1010 (non-orthogonal wires on Metal2 at the SRAM
pins), because the extractor had reordered the wires of the database.

r17 ran the extraction in a session of its own that saves no database::

    Scan mode tree: 66 buffers on 2 levels
    Clock trim: latest sink 2.761 ns, target 2.241 ns, 384 buffers for 335 groups
    Clock sinks given a buffer of their own for slew: 1
    [INFO RSZ-0038] Inserted 38 buffers in 78 nets.
    worst slack max 0.02         (after sizing 12 and swapping 10, before the route)
    [INFO RSZ-0032] Inserted 119 hold buffers.
    ECO nets to route again: 2300

Detailed routing began at 5,610 violations and converged to 0. The flow's
final report then read -0.17 ns of setup on its nominal extraction, and the
whole sign-off failed slack by 0.775 ns: a LUT bank 3 address input,
behind a net drawn again, reached 2.27 ns of slew. Of 179 slew misses at the
slow corner, 54 were inputs of the ``scan_mode`` buffers, whose upper level
had been taken out again by repair, and 114 were antenna diodes on the
same net. The clock checks all passed (port skew and clock-pin slew), the
own clock check read 2.650 ns insertion and 0.475 ns skew, and idle power
14.8% (12.035 of 81.272 mW).

Buffers for slew and capacitance on the routed database were dropped from
the ECO again, as after r11; the ``scan_mode`` tree moved into the flow,
after the clock tree, where the router draws it with everything else.
