.. ----------------------------------------------------------------
.. r36_antenna.rst    SRAM diodes in A0 and every revision laid out again
.. ----------------------------------------------------------------

==================================================
r36: antenna diodes at the SRAMs, A0 to B3 again
==================================================

1. Run
======

r36 is a development run on a new machine with an empty build folder, at
the flow's eight threads. ``make finish`` and ``make eco`` built A0 from
commit 78c78bf with the diode step of commit 4cc339f, then each variant
went through the steps of ``make signoff`` one by one: its layout, hand-off
views (``make handoff-views``), ``signoff run ... --record`` and its own
checks, with the guide lift of commit 6f82c10 in the metal-only ECOs. Up
to three sign-offs ran at once. It is not a release run.

2. Fault
========

The kit's antenna deck, with a diode or driver counted only from the metal
that joins it (``scripts/check_antenna_gds.py``), on the routed A0 before
the ECO stage (``base/6_final.gds``, 842 s on four threads)::

    FAIL  Ant.b_Metal2: 6 markers, limit 200.0
    FAIL  Ant.b_Metal3: 10 markers, limit 200.0
          Ant.b_Metal3     (623.305, 558.510) to (623.435, 559.495), ratio 210.54, largest m3_ratio 118.78
    FAIL  Ant.b_Metal4: 12 markers, limit 200.0
    26 passed, 6 failed

Each marker is a gate inside an SRAM, two for each input pin: six pins of
four SRAMs at 200.0 to 210.5, whose own Metal2 inside the macro
(``ANTENNAPARTIALMETALAREA`` 13.9 um2 on a gate of 0.20 um2, a ratio of
70) adds to the routed wire. ``check_antennas`` passes the same database.

3. Fix in A0
============

Both ECO passes place an ``sg13g2_antennanp`` beside every SRAM signal input
and beside every gate on an SRAM output net, where none lies within reach::

    Antenna diodes added: 2660 beside SRAM inputs, 640 beside gates driven by SRAM outputs
    ECO nets to route again: 4175
    Antenna diodes added: 203 beside SRAM inputs, 52 beside gates driven by SRAM outputs
    ECO nets to route again: 895

The first pass rerouted its nets with 0 violations, and ``repair_antennas``
added 21 diodes of its own (5 in the second pass). The second pass adds
diodes where legalization had pushed the first one more than 50 um from its
pin, at the dense data inputs of the curve banks. A0's final GDS then reads
``32 passed, 0 failed`` (1,352 s on six threads).

The diodes load the SRAM output nets and move cells beside the macros, and
A0's sign-off figures move as below against those of release 1.1, whose A0
had none (run r33).

=============================  ==================  ==================
Figure                         r33                 r36
=============================  ==================  ==================
Setup slack, worst             +0.090 ns           +0.050 ns
Hold slack, worst              +0.046 ns           +0.039 ns
Clock insertion, skew          2.691 ns, 0.532 ns  2.708 ns, 0.540 ns
Slew, SRAM input, slow         0.490 ns            0.538 ns
Idle power, slow               14.6%               14.6%
IR drop                        0.136%              0.136%
=============================  ==================  ==================

The worst setup path now runs from ``u_curve_store.u_curve_bank1.u_macro``
``A_DOUT[19]`` to ``east_tx_rd_data[19]``, an SRAM read with a diode beside
its load. The views of r36 differ from those of r27, which release 1.1
carried, by up to 0.32 ns (the slow clock-to-output of ``vout_tdata[27]``).

4. B0 and the guide lift
========================

Both B0 variants then stopped in their layout::

    B0 antennas after jumpers: 1 (u_config_regs.set_completing_any_relay_1), routing them again
    [ERROR FLW-0054] B0: 1 nets break the antenna rule: u_config_regs.set_completing_any_relay_1

The relay wire runs from ``spare_grid_2_5_inv_1_12`` below the curve bank
row to ``spare_grid_3_6_inv_1_12`` above the statistics bank row, 482 um
apart, through the gaps between the macros (930 um routed, 336 um on
Metal2, 593 um on Metal3). A 2 um Metal4 bridge beside the driver's pin,
in the rows that the new diodes fill below the curve banks, left all of
that Metal2 and Metal3 on the far inverter's gate: a cumulative ratio of
488.9 against 200 on Metal3. Jumpers and a second routing returned the same
wire. Routing the net again with new global guides on Metal4 and Metal5
did not change it either, because the incremental global route does not
route a net whose pins did not change. ``flow/scripts/guide_lift.tcl``
therefore rewrites the net's guides, Metal2 to Metal4 and Metal3 to Metal5,
with a stack from Metal1 to Metal4 in each pin's cell. On the failing
database this gave 0 violations and 0 antenna nets, Metal3 at a
cumulative 6.8 on the gate, and both ECO scripts now take it as their last
step::

    B0 antennas after routing again: 1 (u_config_regs.set_completing_any_relay_1), lifting their guides to Metal4 and Metal5
    B0 routing: 0 violations, 0 antenna nets

5. Sign-off
===========

Every level reads SIGNOFF PASS. The figures below come from each
report.json (``r36_signoff.txt`` and ``r36_<variant>_signoff.txt``,
written by ``scripts/signoff_excerpt.py``). A0 ran 30 checks and each
variant 31, the extra one being the frozen base against A0; ``record`` is
N/A in every run, because ``--record`` wrote ``runs/signoff.csv`` instead of
comparing with it.

=========  ===============  ==========  ==========  =======  ============  ==========
Variant    Verdict          Setup (ns)  Hold (ns)   IR drop  Mutants       Power (mW)
=========  ===============  ==========  ==========  =======  ============  ==========
A0         PASS, 30 checks  +0.0502     +0.0387     0.136%   28/30, 19/20  20.585
b0         PASS, 31 checks  +0.0506     +0.0386     0.136%   28/30, 19/20  20.591
b0_flag    PASS, 31 checks  +0.0507     +0.0386     0.136%   28/30, 19/20  20.588
b1         PASS, 31 checks  +0.0507     +0.0386     0.136%   28/30, 19/20  20.591
b1_flag    PASS, 31 checks  +0.0508     +0.0386     0.136%   28/30, 19/20  20.589
b2         PASS, 31 checks  +0.0507     +0.0386     0.136%   28/30, 18/20  20.592
b2_flag    PASS, 31 checks  +0.0507     +0.0386     0.136%   29/30, 18/20  20.589
b3         PASS, 31 checks  +0.0480     +0.0376     0.135%   28/30, 18/20  20.592
b3_flag    PASS, 31 checks  +0.0480     +0.0376     0.135%   28/30, 18/20  20.589
=========  ===============  ==========  ==========  =======  ============  ==========

b2's sign-off ran three times. With three sign-offs, two layouts and CI on
the machine, the free memory fell to zero, and the first run was stopped by
hand; the second was killed by the kernel during its checks (``Killed`` in
the driving shell, after ``grid``). The third, alone beside b3_flag's, ran
to the end with ``--out build/signoff/avezzano_tmo_b2_rerun``, so that the
own checks, which read the extraction of the second run, kept their files.
The b2 layout and views are the same in all three.

6. Own checks
=============

The own checks of each variant are those that ``make signoff`` runs for it
(test plan, sections 5.1 to 5.3) and the bad inputs that need A0's final
database. Their results are given below.

=========  ======  ======  ==================================================
Variant    Checks  Passed  Failed or not finished
=========  ======  ======  ==================================================
A0         19      17      ``check-wall``, ``check-wall-netlist``
b0         9       9       none
b0_flag    9       9       none
b1         14      14      none
b1_flag    14      14      none
b2         15      15      none
b2_flag    15      15      none
b3         15      15      none
b3_flag    15      15      none
=========  ======  ======  ==================================================

A0's wall runs fail on the items ring, links and abandon, the six listed
rows of R24 (15 of 2,293 ring, 12 of 51 link and 3 of 3 abandon
comparisons on the RTL and on the netlist, which ran 2,748 s). The GDS
antenna check passes on all nine GDS, 32 of 32 rules with no marker,
in 930 to 1,528 s on four threads each. The walls on the final netlists of
B1 to B3 pass all eight items in every variant, in 2,032 to 2,759 s each.

The first runs of ``check-antenna-gds`` on b0, b0_flag, b1 and b1_flag
failed after the whole deck had run::

    FAIL  antenna run: ERROR: RuntimeError: Unable to open file: .../b0_flag//build/antenna_b0_flag/antenna.lyrdb

KLayout wrote the report path, which the recipes give relative to the
project, beside the layout. The check now makes its folder absolute
(commit f72fef7), and the four checks were run again on the same GDS.

7. Not run
==========

No release run has built these layouts: each step of ``make signoff`` ran
by hand, and ``make signoff``'s verdict script was not run over them. The
kit's density deck was not run on the new GDS.

``.ci/run`` passed on a clean clone of commit f72fef7 with an empty HOME
in 2,050 s, with the sign-offs of this run beside it.

