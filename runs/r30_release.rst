.. ----------------------------------------------------------------
.. r30_release.rst    Release run r30, A0 and B0 in one command
.. ----------------------------------------------------------------

==========================================
r30: release 1.0 of A0 and B0, one command
==========================================

1. Run
======

r30 is ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
e62b35f, at the flow's eight threads, with a copy of the locked limits
beside the checkout. The one command rebuilt revision A0 from the frozen RTL
to GDS, ran the ECO, the hand-off views, the sign-off and every own script,
and then built revision B0 in both variants on that A0 database, each with
its views, sign-off and own layout checks. It ended with exit 0 after
7,571 s (2 h 06 min)::

    SIGNOFF PASS avezzano_tmo: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS avezzano_tmo_b0
    SIGNOFF PASS avezzano_tmo_b0_flag
    exit 0 after 7571 s

The routed databases of A0 (before and after the ECO), b0 and b0_flag equal
those of r28 byte for byte (``cmp``), so the release of runs r28 and r29
and this run describe one layout.

2. Sign-off
===========

The table below gives each level's sign-off with the release bars
(``r30_signoff.txt`` from the console, ``r30_b0_signoff.txt`` and
``r30_b0_flag_signoff.txt`` written by ``scripts/signoff_excerpt.py`` from
each report.json, since the two variants ran side by side).
A0's ``lock`` check ran here (2 of 2), where r28 read N/A.

=========================  ======================  ===============  ===============
Figure                     A0                      b0               b0_flag
=========================  ======================  ===============  ===============
Verdict                    PASS, 31 checks         PASS, 32 checks  PASS, 32 checks
Not applicable             frozen, levels, faults  levels, faults   levels, faults
Setup slack (ns)           +0.090456               +0.090176        +0.090232
Hold slack (ns)            +0.046140               +0.046085        +0.046086
IR drop                    0.136%                  0.136%           0.136%
DRC markers                0                       0                0
Port skew (ns)             0.357                   0.357            0.357
Clock-pin slew (ps)        96.0                    96.0             96.0
Workload power (mW)        20.538                  20.544           20.541
=========================  ======================  ===============  ===============

3. Own checks
=============

Every own script passed on A0 and on both variants. Their figures are those
of r28 and r29, since the databases are the same.

==============================  ============================  ============================  ============================
Check                           A0                            b0                            b0_flag
==============================  ============================  ============================  ============================
Model, cases, unit test         pass                          not run on B0                 not run on B0
Reserved logic in the netlist   pass                          not applicable                not applicable
Four-state, RTL and netlist     pass                          not run on B0                 not run on B0
Scan                            8 of 8 chains shift           8 of 8 chains shift           8 of 8 chains shift
Spares                          2.82%, 116.4 um               58 used                       29 used
Increment enable slack          2.619 ns                      2.175 ns                      2.621 ns
Clock, clk_core, slow, max RC   2.691 ns, skew 0.532 ns       2.691 ns, skew 0.533 ns       2.691 ns, skew 0.533 ns
Idle power, slow corner         9.604 of 65.707 mW (14.6%)    9.607 of 65.723 mW (14.6%)    9.607 of 65.717 mW (14.6%)
ECO gates                       not applicable                29 and 29 (limit 30)          0 and 29
Base layers up to Cont          not applicable                10 of 10 identical            10 of 10 identical
Placed database, TopMetal2      pass                          pass                          pass
==============================  ============================  ============================  ============================

The model, unit and four-state checks belong to A0's part of the command;
B0's own bench and netlist simulations run inside its sign-off (``bench``,
``mutants``, ``gatesim``).

4. Antenna reading without driver diffusion
===========================================

The sign-off's ``antenna`` and ``drc`` checks pass on all three layouts.
The final GDS of each was also read with a copy of the kit's antenna deck
that gives no credit to a net's driver diffusion when it is smaller than
0.16 um2, a stricter reading that suits nets whose driver joins only
through a higher metal, as at an abstract's edge. The deck was made from
the kit's ``antenna.drc`` by::

    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
        -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc

It flagged the same seven SRAM input gates in A0, b0 and b0_flag, with
cumulative ratios of 200.0, 200.1, 204.8, 208.4, 209.6, 210.5 and 242.6
against 200. In each the ratio first exceeds 200 on the net's top metal
(Metal2 for three nets, Metal3 for three, Metal4 for one), and that layer
completes the net, driver included, so the driver's diffusion protects the
gate while that layer is etched. The kit's own deck, which credits the
driver, is the rule that the sign-off applies. The reading took 13 minutes
a layout and is not part of ``make signoff``.
