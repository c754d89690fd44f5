.. ----------------------------------------------------------------
.. r33_release.rst    Release run r33, revision B1 and release 1.1
.. ----------------------------------------------------------------

==================================================
r33: release 1.1 of A0, B0 and B1, one command
==================================================

1. Run
======

r33 is ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
df8d380, at the flow's eight threads, with a copy of the locked limits
beside the checkout. After A0, the two B0 variants and the two B1 variants
run side by side, each B1 variant waiting for its B0 variant's GDS and then
for its sign-off report. The command ended with exit 0 after
12,044 s (3 h 21 min). The last lines of the log read::

    PASS  sign-off avezzano_tmo: SIGNOFF PASS
    PASS  sign-off avezzano_tmo_b0: SIGNOFF PASS
    PASS  sign-off avezzano_tmo_b0_flag: SIGNOFF PASS
    PASS  sign-off avezzano_tmo_b1: SIGNOFF PASS
    PASS  sign-off avezzano_tmo_b1_flag: SIGNOFF PASS
    LISTED  a0 check-wall: R24: A0 carries the link fault (a set abandoned while the neighbour is held in reset sends a stale data word after release); fixed in revision B1
    LISTED  a0 check-wall-netlist: R24: A0 carries the link fault (a set abandoned while the neighbour is held in reset sends a stale data word after release); fixed in revision B1
    2 failing steps, 0 not accepted
    exit 0 after 12044 s

The routed databases of A0 (before and after the ECO), b0 and b0_flag and
A0's final netlist equal those of release run r31 byte for byte (``cmp``),
and those of b1 and b1_flag equal the trial layouts of run r32.

2. Sign-off
===========

The table below gives each level's sign-off with the release bars
(``r33_signoff.txt`` from the console, the others written by
``scripts/signoff_excerpt.py`` from each report.json).

=========================  ===============  ===============  ===============  ===============  ===============
Figure                     A0               b0               b0_flag          b1               b1_flag
=========================  ===============  ===============  ===============  ===============  ===============
Verdict                    PASS, 31 checks  PASS, 32 checks  PASS, 32 checks  PASS, 32 checks          PASS, 32 checks
Setup slack (ns)           +0.090456        +0.090176        +0.090232        +0.090300         +0.090345
Hold slack (ns)            +0.046140        +0.046085        +0.046086        +0.046126         +0.046127
IR drop                    0.136%           0.136%           0.136%           0.136%           0.136%
DRC markers                0                0                0                0                0
Workload power (mW)        20.538           20.544           20.541           20.544           20.542
Mutants, all               28 of 30         28 of 30         28 of 30         28 of 30         28 of 30
Mutants, control           19 of 20         19 of 20         19 of 20         19 of 20         19 of 20
Bench time, twelve runs    2.771 s          2.402 s          2.053 s          2.229 s          2.125 s
=========================  ===============  ===============  ===============  ===============  ===============

3. Own checks
=============

Every own check of A0 passes with the figures of r31 (idle power 14.6% at
the slow corner, 9.604 of 65.707 mW, and 14.9% at the typical corner, clock
insertion 2.691 ns and skew 0.532 ns on ``clk_core``, increment enable
2.619 ns, scan through all eight chains), except the two wall runs. They
fail on the link fault of A0 (design review, R24), and both are listed::

    LISTED  a0 check-wall: R24: A0 carries the link fault (a set abandoned while the neighbour is held in reset sends a stale data word after release); fixed in revision B1
    LISTED  a0 check-wall-netlist: R24: A0 carries the link fault (a set abandoned while the neighbour is held in reset sends a stale data word after release); fixed in revision B1
    2 failing steps, 0 not accepted

The A0 netlist wall fails the same checks as the RTL wall (ring 15 of
2,293, links 12 of 51, abandon 3 of 3) and passes pixels, alignment, reset,
ports and the ring resets. The bad inputs that need A0's final database
(``test-clock-check``, ``test-idle-power-check``, ``test-topmetal2-check``,
``test-base-layers-check``, ``test-eco-gates-check`` and
``test-spares-b0-check``) ran in this command for the first time and failed
as required. The own checks of both B0 variants pass as in r31.

The own checks of B1 are listed below.

The two variants ran their checks side by side, each after its sign-off.

==========================  ===========================================  ===========================================
Check                       b1                                           b1_flag
==========================  ===========================================  ===========================================
``check-eco-gates-b1``      2 gates of change 3 (at most 30), none       The same
                            outside the spares, no clock buffer
``check-eco-timing``        Setup +1.661 ns west, +1.022 ns east;        Setup +1.668 ns west, +1.015 ns east;
                            hold +1.398 ns, +1.324 ns                    hold +1.392 ns, +1.330 ns
``check-base-layers``       10 of 10 layers up to Cont identical to A0   The same
``check-spares-b0``         60 spares used since A0, the others inert,   31 used, increment enable 2.621 ns
                            increment enable 2.175 ns
``check-clock``             2.689 ns insertion, 0.532 ns skew            The same
``check-idle-power``        14.6% (9.608 of 65.722 mW)                   14.6% (9.607 of 65.717 mW)
``check-wall-b1`` (RTL)     8 of 8 checks pass                           8 of 8 checks pass
Wall on the final netlist   8 of 8 checks pass, 1,290 s                  8 of 8 checks pass, 1,313 s
==========================  ===========================================  ===========================================

``check-placed``, ``check-scan`` and ``check-topmetal2`` pass on both, and
the bad inputs of the gate and timing checks fail as required. The layout
stage's routing report equals that of r32: 9 B0 nets rewired, 42 routed
again, one of them beside the new cells.

4. Not checked
==============

B0's wall runs are not part of ``make signoff``. The wall's limits are
given in the Avezzano-TMO Test Plan, section 7.4, and findings R27 and R28
stay open.
