.. ----------------------------------------------------------------
.. r12_eco_hold.rst    ECO with hold repair only
.. ----------------------------------------------------------------

===============================
r12: ECO with hold repair only
===============================

The ECO of r11 was run again on the routed database of r10 with hold repair
alone, setup margin kept, and antenna repair ahead of the final check. It
took 14 minutes to the final report and GDS::

    [INFO RSZ-0046] Found 90 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 42 hold buffers.
    ECO nets to route again: 285
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The sign-off command on the result (``r12_signoff.txt``) passes slack in
every mode at every corner, and passes 27 checks, DRC and LVS among them.
It fails only electrical and clocks. The table below compares the three last databases.

=================================  ===========  ===========  ===========
Figure                             r10          r11          r12
=================================  ===========  ===========  ===========
Setup WNS, all corners (ns)        +0.039       -1.194       +0.041
Hold WNS, all corners (ns)         -0.112       met          +0.022
Hold misses, all corners           30           0            0
Slew misses, slow                  186          196          186
Capacitance misses, slow           43           44           42
Antenna                            pass         2 nets       pass
Clock port skew (ns, limit 0.5)    0.596        not run      0.596
Clock-pin slew, typ (ps)           446          not run      446
=================================  ===========  ===========  ===========

The own scripts give the figures below on this database.

===================================  ================================  ======
Check                                Figure                            Result
===================================  ================================  ======
Clock insertion, clk_core            2.848 ns (limit 3.0)              pass
Clock skew, clk_core                 0.886 ns (limit 0.6)              miss
Clock insertion and skew, clk_ring   1.324 ns, 0.114 ns                pass
Idle standard-cell power             12.011 of 81.445 mW, 14.7%        pass
Scan shift, final netlist            8 of 8 chains                     pass
Spare cells                          2.83%, farthest 113.4 um          pass
Placed-database check                6 of 6 items                      pass
TopMetal2                            no shape                          pass
===================================  ================================  ======

What is left is in the clock tree and in the LUT buses. The capture
registers of LUT bank 3 drive loads in another channel, the bit-mask and
data inputs of the LUT banks are driven from the hub across a channel, and
the tree builder still clocks the LUT SRAMs about 0.9 ns before the ungated
link and curve store registers. Neither the slew nor the capacitance misses
were repaired, because repair on the routed database broke setup in r11.
