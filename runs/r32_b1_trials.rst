.. ----------------------------------------------------------------
.. r32_b1_trials.rst    Trial layouts and sign-off of revision B1
.. ----------------------------------------------------------------

=============================================
r32: revision B1 laid out on r31's B0 layouts
=============================================

1. Run
======

r32 lays out change 3, the link fix, on copies of the final databases of
b0 and b0_flag from release run r31, with ``make b1-layout`` at the flow's
eight threads, and runs the hand-off, the sign-off with ``--record`` and the
own checks of each variant from the working tree of commit adccf94. It
decided the ECO script, the record rows of both variants and the figures of
the B1 checks before the release run.

2. Change 3 in the netlist
==========================

Read on B0's final database, both next states of each link's send port come
from one AOI21, and the skid flag enters it only through an inverted NOR2
with the header term. A spare MUX2 ahead of the AOI21's B1 input, selected by
``~send_stop``, passes the skid flag only while the link sends. That is two
gates and two moved inputs, against the five gates (four NAND2, one inverter)
estimated from the RTL patch in release 1.0.1::

    B1 spare spare_grid_0_4_mux2_1_4 at 7.6 um from its loads
    B1 spare spare_grid_1_4_mux2_1_3 at 69.2 um from its loads
    B1 change 3  _167460_                         B1     u_link_west.skid_kept_or_header
    B1 change 3  _167408_                         B1     u_link_east.skid_kept_or_header
    B1 routing: 0 violations, 0 antenna nets

Both variants take the same two spares, because B0 left the links' logic as
A0 placed it. The sign-off's equivalence check proves each variant against
its patched RTL (6 of 6 items).

3. Routing
==========

The detailed router starts from 105 violations and ends with none after
five passes (4 min 33 s). ``scripts/routing_changes.py`` on the DEF files of
b0 and b1 reads::

    nets added               2  u_link_east.skid_kept_or_header u_link_west.skid_kept_or_header
    nets rewired             9  _066134_ _067387_ _067598_ _067784_ _071137_ _077345_ spare_grid_0_4_low_1 ...
    nets routed again        42  _081988_ clknet_0_clk_core clknet_0_clk_pixel ...
      beside the new cells   1  east_rx_wr_data\[6\]
      away from them         41

To find why 41 nets far from the change were routed again, the B0 database
was routed once more with the same script and no change (a trial copy of
the script without change 3, not committed). The router started from 95
violations in B0's own routing and routed again exactly the same 41 nets,
mostly of the clock tree (``clknet_*`` and ``delaynet_*``), so they move on
every incremental routing of the database and not because of change 3.
Release run r31 shows the same for B0 on A0 (60 nets routed again). The
clock check reads 2.689 ns of insertion delay and 0.532 ns of skew on
``clk_core`` in both variants, against 2.691 ns and 0.533 ns in B0.

4. Sign-off and own checks
==========================

Both variants read SIGNOFF PASS in the record run, with 31 checks (the
record itself not applicable while it is written). The first run of each
failed only on the record, which had no rows for them yet.

=========================  ===============  ===============
Figure                     b1               b1_flag
=========================  ===============  ===============
Setup, slow (ns)           +0.090300        +0.090345
Setup, typical (ns)        +1.744131        +1.744199
Setup, fast (ns)           +2.402688        +2.402762
Hold, fast (ns)            +0.046126        +0.046128
Hold, typical (ns)         +0.108313        +0.108309
Hold, slow (ns)            +0.194135        +0.194198
IR drop                    0.136%           0.136%
Workload power (mW)        20.544           20.542
Mutants, all               28 of 30         28 of 30
Mutants, control           19 of 20         19 of 20
=========================  ===============  ===============

The worst paths through the new gates at the slow corner, with the
constraints' 5% derates (``check-eco-timing``), are those below. Both end
at the send registers, so the 3.75 ns output budget of the exchange ports
is not on them.

===========================  =========  =========  ================================================
Gate                         Setup      Hold       Worst setup path
===========================  =========  =========  ================================================
``spare_grid_0_4_mux2_1_4``  +1.661 ns  +1.398 ns  ``link_enable[0]`` to ``u_link_west.tx_valid``
``spare_grid_1_4_mux2_1_3``  +1.022 ns  +1.324 ns  ``link_enable[1]`` to ``u_link_east.tx_valid``
===========================  =========  =========  ================================================

No relay or other spare was needed. Every own check of both variants passed
by hand: gates (2 of 30, all of change 3, none outside the spares, no clock
buffer changed), the new-gate timing, base layers (10 of 10 identical to
A0), spares (60 used since A0, the others inert, increment enable 2.175 ns),
clock, placed database, scan (705 x 6, 700, 114), idle power (14.6%, 9.608
of 65.722 mW in b1), TopMetal2, and the wall on the RTL of each variant. The
bad inputs of ``check-eco-gates-b1`` and ``check-eco-timing`` failed as
required on both.
