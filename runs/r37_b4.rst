.. ----------------------------------------------------------------
.. r37_b4.rst    Revision B4 layout and sign-off
.. ----------------------------------------------------------------

==================================================
r37: revision B4, the receiver after a disable
==================================================

1. Run
======

r37 lays out change 6 on the final databases of both B3 variants of run
r36, which the machine kept, at the flow's eight threads. Each variant went
through the steps of ``make signoff-respin-variant`` one by one: ``make
respin-layout RESPIN_VARIANT=b4`` (and ``b4_flag``), ``make handoff`` and
``make handoff-views``, ``signoff run signoff/avezzano_tmo_b4.toml
--record`` (and ``_b4_flag``) and its own checks. The two variants ran side
by side. It is a development run, not a release run: no clean checkout ran
``make signoff`` with B4.

2. Fault and fix
================

In A0 to B3 the receiver writes ``recv_open`` only in a cycle with a
received word, and the clear for a disabled link sits inside that
condition. After a header and 63 data words, a write of CONTROL 0x0002 and
then 0x0003 with no word between them leaves the set open, and one more
data word completes it. The reference model had the same gap, since it
closed a set only when a word arrived at a disabled link, so no A0 case
showed it. ``eco/link_disable.patch`` clears ``recv_open`` in every cycle
in which the link is disabled. ``eco/link_disable_test.patch`` makes a
CONTROL write that clears an enable discard that link's partial set in the
model, and adds the testbench run ``link_disable`` (test plan, section
3.13). On the RTL of A0 and of B3 it fails::

    BENCH FAIL: set abandoned by the CONTROL disable completed by the lone data word after the
    enable on the west link (LINK_WEST reads 0100) and the east link (LINK_EAST reads 0100),
    expected 0000 (test link_disable, case link_disable, 81193.1 ns)

and on B4's it prints ``lone data words after the enable discarded,
LINK_WEST 0000, LINK_EAST 0000`` and ``BENCH PASS`` (``make
test-link-disable-check``). The B3 model reads the set as used, 0x0164
and 0x0196 in frame 1, and 87 seam pixels of frame 1 differ from the B4
model's.

3. Layout
=========

The first layout took the select of each mux from the enable register's
own output net. The east one (``_000245_``) spans the core, and routed
again with the new pin it broke the antenna rule through jumpers and a
second routing. The guide lift then stopped the run::

    B4 antennas after routing again: 1 (_000245_), lifting their guides to Metal4 and Metal5
    [ERROR DRT-0218] Guide is not connected to design for net _000245_

``lift_guides`` keeps only the Metal1 to Metal3 guides of a net, moved up,
and drops those already on Metal4 and Metal5, which this net had. The
script now takes the buffered copy of the inverted enable that runs
nearest the mux, and leaves the guide lift as it is::

    B4 spare spare_grid_1_4_mux2_1_5 at 61.0 um from its loads
    B4 west: recv_open u_link_west.recv_open$_DFFE_PN0P_, next state _095013_, link disabled on net24041, 39.7 um from the mux
    B4 spare spare_grid_0_5_mux2_1_3 at 40.8 um from its loads
    B4 east: recv_open u_link_east.recv_open$_DFFE_PN0P_, next state _094829_, link disabled on net24040, 49.6 um from the mux
    B4 routing: 0 violations, 0 antenna nets

Both variants take the same two spares. ``b4_routing_changes.txt`` lists 2
nets added, 6 rewired (the two spare tie nets among them) and 27 routed
again with their connections unchanged, none of them beside the new cells,
mostly of the clock tree. Each layout took 13 minutes.

4. Sign-off
===========

The first sign-off of both variants failed its design check::

    FAIL  design       13 of 14 items passed, 3 s
            fail bench/runs: 13 runs (at most 12)

The run ``late_set_link_disable`` now plays the late-set case, asserts a
core reset and plays ``link_disable`` in the same run, in place of
``late_set``. Both variants then read SIGNOFF PASS with ``--record``, 31
checks each (``r37_b4_signoff.txt``, ``r37_b4_flag_signoff.txt``), with
no change of placement, base layers, clock tree, pins, pin order or
outline against A0. The figures of B3 are those of run r36.

=========================  ===============  ===============  ===============
Figure                     b3 (r36)         b4               b4_flag
=========================  ===============  ===============  ===============
Setup, slow (ns)           +0.048005        +0.044558        +0.044583
Setup, typical (ns)        +1.8039          +1.8039          +1.8040
Setup, fast (ns)           +2.5901          +2.5898          +2.5900
Hold, fast (ns)            +0.037594        +0.036506        +0.036510
Hold, typical (ns)         +0.084862        +0.082937        +0.082942
Hold, slow (ns)            +0.18701         +0.18730         +0.18730
IR drop                    0.1355%          0.1356%          0.1355%
Workload power (mW)        20.592           20.592           20.590
Mutants, all               28 of 30         28 of 30         28 of 30
Mutants, control           18 of 20         18 of 20         18 of 20
=========================  ===============  ===============  ===============

The worst setup path is B3's, from the output of curve bank 1 to
``east_tx_rd_data[19]``, 3 ps slower because the router moved some clock
wires. The worst path through each new mux keeps at least +1.125 ns of
setup (west, from ``link_enable[0]``) and +0.960 ns of hold at the slow
corner. The timing models differ from B3's by at most 45 ps (slow corner,
clock-to-output of ``xe_tx_data[15]``) and 13 ps (fast corner).

5. Own checks
=============

The own checks of each variant are those that ``make
signoff-respin-variant`` runs for it (test plan, section 5.3). In r37 the
first eleven ran on both variants, one by one after the sign-off, and
passed:

=====================================  ==========================================================
Check                                  Result, b4 and b4_flag
=====================================  ==========================================================
``check-eco-gates-respin``             pass: 2 spares put to use, both of change 6
``test-eco-gates-respin-check``        pass: fails on its bad input
``check-eco-timing``                   pass: west mux +1.125 ns setup, +1.245 ns hold; east
                                       +2.074 ns setup, +0.960 ns hold (slow corner)
``test-eco-timing-check``              pass: fails on its bad input
``check-base-layers``                  pass
``check-spares-b0``                    pass
``check-clock``                        pass: insertion 2.708 ns, skew 0.540 ns on ``clk_core``
``check-placed``                       pass
``check-scan``                         pass: all eight chains
``check-idle-power``                   pass: 14.6% at the slow corner (9.621 of 65.808 mW in
                                       b4, of 65.801 mW in b4_flag), 14.9% at the typical one
``check-topmetal2``                    pass
=====================================  ==========================================================

The last four, ``check-antenna-gds``, ``check-link-split-b4``,
``check-wall-b4`` and ``check-wall-netlist-b4`` (and their ``-flag``
twins), were running when the machine of r37 was replaced, and their
results and the build folder were lost. They ran in run r38
(``r38_b4_rebuild.rst``), which built the layouts again from an empty
build folder, and passed on both variants.

6. Not run
==========

No release run has built B4. The kit's density deck was not run on the B4
GDS. ``lift_guides`` drops a net's Metal4 and Metal5 guides and stops on
such a net with DRT-0218; B0 to B3 did not meet it, and B4 no longer
needs it.
