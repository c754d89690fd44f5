.. ----------------------------------------------------------------
.. r35_b3.rst    Revision B3 layout and sign-off
.. ----------------------------------------------------------------

==================================================
r35: revision B3, the link send port
==================================================

1. Run
======

r35 lays out change 5 on the final databases of both B2 variants of run
r34, which the machine kept, with ``make signoff-respin-variant
RESPIN_VARIANT=b3`` (and ``b3_flag``) and ``SIGNOFF_ARGS=--record``, at the
flow's eight threads, from the tree of commit 1674c1e with the B3 files
that commit 4279095 holds. That recipe lays the variant out, writes its
hand-off views, signs it off and runs its own checks. Its sign-off failed
on the testbench (section 3), so the testbench patch was added and
``signoff run signoff/avezzano_tmo_b3.toml --record`` (and ``_b3_flag``)
was run again on the same databases. It is not a release run: no clean
checkout ran ``make signoff`` with B3.

2. Fault and fix
================

On each link ``tx_ready`` reaches ``tx_valid``, the skid's valid flag and
the load enable of the 32 ``tx_data`` flip-flops. A neighbour's core reset
clears it at any point of the clock period. ``tests/link/link_split_tb.sv``
gives each flip-flop of the link the old or the new value at the edge
where it falls. On A0's RTL 320 of 816 send trials fail, and B2's RTL fails
the same trials, for example::

    FAIL words duplicate data word 1 taken at edge 42, after the data word 1, send stalled hold 22
      edge 14 (send, data word taken, skid full), runs on old, split tx_skid_valid=new tx_data=old

``eco/link_ready.patch`` lets only ``tx_valid`` read ``tx_ready`` and loads
the word register and the skid only while the port is empty. The receive
port, whose split leaves at most one cycle of ``rx_ready`` out of step with
the skid, passes on every revision and is left as it is.

==========================  ======  =====  ==========================================
RTL                         Trials  Time   Result
==========================  ======  =====  ==========================================
A0 (``rtl/``)               1,104   13 s   ``words`` fails 320 of 816 send trials
B2                          1,104   13 s   the same 320
B3 and B3 flag              704     6 s    9 of 9 checks
==========================  ======  =====  ==========================================

3. Testbench
============

The first sign-off of both variants failed the bench, gate-level,
coverage and mutant checks on one run, ``+test=exchange +seed=5``::

    BENCH FAIL: east link word 4 after the release beside the curve build took 3 cycles,
    the others 2, so a build access to another bank held it

The check measures the pace of the east send after a long stall and skips
the first two gaps, in which the words buffered at the port go out back to
back. In B3 the port is empty for a cycle after each take, so the words at
the port, in the skid and in the fetch register go out at 0, 2 and 4 cycles
after the release, and the steady pace of 3 cycles starts one gap later.
``eco/link_ready_test.patch`` skips three gaps. Built by hand with
Verilator on B3's RTL, the patched run passes (``one every 3 cycles``), and
with mutant 20 (``cg_east_tx`` held on any curve generator request) it
fails::

    BENCH FAIL: east link word 4 after the release beside the curve build took 4 cycles, the others 3, ...

4. Change 5 in the netlist, sign-off and own checks
===================================================

On B2's final database each link forms ``tx_valid & ~tx_ready`` in one
NOR2B, and the NAND2 that gives ``tx_valid``'s next state reads its
inverse. Both variants take the same four spares::

    B3 east: NOR2B _167399_, NAND2 _186018_, tx_ready on net11548, waiting word on _077346_
    B3 spare spare_grid_2_4_inv_1_12 at 24.8 um from its loads
    B3 spare spare_grid_1_4_mux2_1_4 at 77.9 um from its loads
    B3 west: NOR2B _167452_, NAND2 _186086_, tx_ready on net6011, waiting word on _077392_
    B3 spare spare_grid_0_4_inv_1_12 at 92.0 um from its loads
    B3 spare spare_grid_0_4_mux2_1_3 at 24.4 um from its loads
    B3 routing: 0 violations, 0 antenna nets

``b3_routing_changes.txt`` lists 4 nets added and 13 rewired (the two
spare tie nets among them), and 45 nets (b3) and 44 (b3_flag) routed again
with their connections unchanged, 6 and 5 of them beside the new cells, the
others mostly of the clock tree, as in B1 and B2. Equivalence against the
patched RTL passed before the sign-off (``--only equiv``).

Both variants then read SIGNOFF PASS with ``--record``, 31 checks each
(``r35_b3_signoff.txt``, ``r35_b3_flag_signoff.txt``), with no change of
placement, base layers, clock tree, pins, pin order or outline against A0.

=========================  ===============  ===============
Figure                     b3               b3_flag
=========================  ===============  ===============
Setup, slow (ns)           +0.086294        +0.086336
Setup, typical (ns)        +1.8114          +1.8121
Setup, fast (ns)           +2.5927          +2.5926
Hold, fast (ns)            +0.046125        +0.046126
Hold, typical (ns)         +0.10831         +0.10831
Hold, slow (ns)            +0.19361         +0.19368
IR drop                    0.1354%          0.1354%
Workload power (mW)        20.545           20.5423
Mutants, all               28 of 30         28 of 30
Mutants, control           18 of 20         18 of 20
=========================  ===============  ===============

The worst setup path is B2's, from the output of curve bank 1 to
``east_tx_rd_data[19]``, 4 ps slower than in r34 because the router moved
some of its neighbours' wires. The survivors are 2, 6, 90 and 99 of the
test plan, section 6. The own checks, run in the recipe on the same
databases, all passed:

==========================  ================================  ================================
Check                       b3                                b3_flag
==========================  ================================  ================================
Gates since B2              4 of 30, all of change 5, 6       the same
                            inputs outside the spares each
                            fed by a spare, no clock buffer
                            of 1,706 changed
New-gate timing, slow       setup >= +0.455 ns (east mux,     setup >= +0.411 ns, hold
                            from ``link_enable``), hold       >= +0.466 ns
                            >= +0.466 ns
Base layers against A0      10 of 10 identical                10 of 10 identical
Spares                      68 used since A0                  39 used since A0
Clock, ``clk_core``         2.690 ns, skew 0.536 ns           2.690 ns, skew 0.536 ns
Clock, ``clk_ring``         1.345 ns, skew 0.110 ns           1.344 ns, skew 0.110 ns
Scan                        705 x 6, 700, 114, all shift      the same
Idle power, slow            14.6% (9.608 of 65.721 mW)        14.6% (9.607 of 65.716 mW)
TopMetal2                   no shape                          no shape
Link split bench, RTL       9 of 9 checks                     9 of 9 checks
Wall, RTL                   8 of 8 checks                     8 of 8 checks
Wall, final netlist         8 of 8 checks, 2,072 s            8 of 8 checks, 2,043 s
==========================  ================================  ================================

The bad inputs of the new-gate checks failed as required in both variants.
The recipe's RTL wall ran before the testbench patch, which the wall does
not use. The walls reach the end of their setup and of their frames in the
same cycles as B2's in run r34 (netlist: setup done at cycle 248,060 for
b3 and 258,339 for b3_flag, against 237,360 and 247,192 on the RTL), so
the gap of review R28 is unchanged. The recipe itself exited with the first
sign-off's failure recorded, and only the sign-off was run again.

The timing models differ from A0's most on the send ports: the setup
constraint of ``xe_tx_ready`` and ``xw_tx_ready`` falls by up to 1.03 ns
at the slow corner, because the input now reaches one flip-flop, their hold
constraint moves by up to 0.11 ns, and the clock-to-output of ``xe_tx_valid``
and ``xw_tx_valid``, which now drives two more inputs, rises by up to
0.17 ns. Every other table differs from A0's by at most 55.7 ps at the slow
corner and 18.3 ps at the fast corner, on ``xw_rx_data[2]``, whose net the
router moved. The figures come from a comparison of every ``values`` table
of the committed models, by hand.

5. Blanking at H = 4
====================

The testbench's ``blanking`` run was built by hand as in run r34, on copies
of the testbench and the RTL with HIST_BINS set to 8 and 16, and played on
the edges case (frames 4 lines high), as committed for 8 bins and written by
``model/gen_cases.py --hist-bins 16 edges`` into a scratch folder for 16
bins. Each ran with seeds 1 to 3 and gave the same figure every time::

    8 bins:  vin_tready low for 4080 cycles after the last pixel of frame 0
    16 bins: vin_tready low for 4084 cycles after the last pixel of frame 0

Both runs then fail the testbench's check against 4,082, which holds for
H of 8 or more at 8 bins only, as expected.

6. Not done
===========

No clean checkout has run ``make signoff`` with B3, so the release bars
were not applied to it. The split bench builds only the east link and
splits at the header and three groups of four data words, not at every
word of a set.
