.. ----------------------------------------------------------------
.. r28_r29_release.rst    First release runs r28 and r29
.. ----------------------------------------------------------------

============================================
r28 and r29: first release runs of A0 and B0
============================================

r28
===

r28 is ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
6919704, run at the flow's eight threads. Its A0 part (``signoff-a0``)
rebuilt the block from the frozen RTL to GDS and the ECO, and the final
database equals that of run r27 byte for byte. The hand-off views were
rebuilt, and the sign-off with the release bars (``r28_signoff.txt``) read
SIGNOFF PASS with 30 checks: setup +0.090 ns and hold +0.046 ns in both
modes at every corner, IR drop 0.136% (1.63 mV), DRC and LVS clean,
``rebuilt`` 6 of 6 and the record within its bounds. Its ``lock`` check
read N/A, since the checkout had no copy of the locked limits beside it;
the same checkout, given one, then ran ``signoff run
signoff/avezzano_tmo.toml --only lock``, which passed (2 of 2). Every own
script passed: model, four-state (RTL and synthesized), reserved logic,
scan (eight chains, 705 x 6, 700 and 114 flip-flops), placed database,
spares (2.82%, farthest 116.4 um, increment enable 2.619 ns), clock
(``clk_core`` insertion 2.691 ns and skew 0.532 ns in both modes, slow
corner, maximum RC), idle power (9.604 of 65.707 mW, 14.6%, slow corner;
14.9% typical) and TopMetal2.

Its B0 part ran the two variants side by side under ``make -j 2``. The job
slots reached the flow's own make, so ``do-6_report`` and ``do-gds``, two
goals of one call, ran at once, and the GDS merge read no
``6_final.def``: both variants routed with 0 violations and no antenna
net, and both databases equalled those of the B0 trial layouts byte for
byte (``b0_trials.rst``), but each stopped before its sign-off. Commit
674b94f makes them two calls.

r29
===

r29 is ``make signoff-b0 SIGNOFF_ARGS=--release`` on r28's checkout,
fast-forwarded to 674b94f (which adds that fix, the picture script and
records), on r28's A0 database. A whole ``make signoff`` of the final
commit in one command would take about 2 h 45 min at eight threads and
was not run again.

It ended with exit 0 after 36 minutes. Both variants' layouts equal those
of r28 and of the trials byte for byte in their routed databases (checked
for r28 with ``cmp``). Each sign-off with the release bars read SIGNOFF
PASS with 32 checks (``r29_b0_signoff.txt``, ``r29_b0_flag_signoff.txt``),
among them lock, equivalence against the patched RTL, frozen (placement,
base layers, clock tree, pins, pin order, outline), bench, mutants,
netlist simulations, DRC, LVS, IR drop (0.136%), ``rebuilt`` 6 of 6 and
the record; levels and faults had nothing to judge. Setup was +0.090176 ns
(b0) and +0.090232 ns (b0_flag), A0's own worst path, and hold
+0.046085 and +0.046086 ns.

The own checks passed on both variants:

==============================  ================================  ================================
Check                           b0                                b0_flag
==============================  ================================  ================================
ECO gates                       29 and 29 spare gates (limit 30)  0 and 29 spare gates
Added, moved, resized cells     none; no clock buffer changed     none; no clock buffer changed
Base layers up to Cont          10 of 10 identical                10 of 10 identical
Spares in B0 mode               58 used, increment enable         29 used, increment enable
                                2.175 ns                          2.621 ns
Clock, clk_core, slow, max RC   2.691 ns insertion, 0.533 ns      2.691 ns insertion, 0.533 ns
                                skew                              skew
Placed database                 pass                              pass
Scan                            8 of 8 chains shift               8 of 8 chains shift
Idle power, slow corner         9.607 of 65.723 mW (14.6%)        9.607 of 65.717 mW (14.6%)
TopMetal2                       no shape                          no shape
==============================  ================================  ================================

The pictures ``routed_b0.png`` and ``routed_b0_flag.png`` show each
variant's used spare cells in red, with a straight line to each load
(``make layout-png LAYOUT_SPARES=1`` on r29's databases).

At the slow corner the late-set flag's worst setup path kept +0.138 ns in
b0 and +0.114 ns in b0_flag (``setup.rpt`` of each sign-off, functional
mode).

Run r30 (``r30_release.rst``) later ran the whole ``make signoff`` in one
command on e62b35f and gave the same four databases byte for byte, with
A0's ``lock`` check run in place.
