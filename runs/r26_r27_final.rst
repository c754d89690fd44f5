.. ----------------------------------------------------------------
.. r26_r27_final.rst    Clean runs r26 and r27
.. ----------------------------------------------------------------

======================================================
r26 and r27: clean checkouts, weak drivers, SRAM loads
======================================================

r26
===

r26 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
c131242, in which the clock stage's sinks are sorted by name. Its tree
equalled, byte for byte, that of a run of the clock stage alone from the
same placement, and its ECO equalled a second run of the ECO on its routed
database (``6_final.odb`` identical), so the flow repeats at its fixed
thread count. The sign-off (``r26_signoff.txt``) failed three checks:

- setup by 0.0046 ns at the slow corner, from ``table_bank[1]`` to
  ``acc_rdata[5]``, the register read-back, where two NAND3s,
  ``_173632_`` and ``_173649_``, took 1.357 and 1.330 ns to drive 123 and
  101 fF over long wires; IHP has no stronger NAND3, so the ECO's
  weak-driver step could not size them;
- capacitance at LUT bank 2 ``A_DOUT[7]``, 65.33 fF against the macro's
  64 fF: its only load, the capture register, sits 222 um away, and the
  ECO's own extraction had read 64.8 fF there without a violation report
  of its own (the margin is that of the sign-off's extraction);
- ``rebuilt``, since the committed views were those of r24.

Its own checks passed: clock insertion 2.690 ns and skew 0.530 ns in both
modes, the spare check (2.82%, increment enable 2.612 ns), scan, four-state,
placed database and TopMetal2. Its B0 part, which used the B0 script of
c131242, left two antenna nets on variant b0 and was stopped, since it
laid B0 out on an A0 database that was not to be the final one.

Fix
===

Commit 4b8f801 gives the ECO two rules: a weak gate with no stronger size
(output slew over 0.6 ns, setup slack under 0.4 ns) gets a ``buf_4``
beside its output that drives the whole net, and an SRAM output that
drives more than 58 fF on the ECO's extraction, 0.9 of the limit, gets a
``buf_4`` beside its pin where its path has 0.3 ns to spare. On r26's
routed database the first pass buffered 16 weak gates (among them the
two NAND3s) and six LUT bank outputs (59.2 to 64.8 fF), and reached
+0.15 ns on its own extraction; the reroute left +0.07 ns, which the
second pass took back to +0.15 ns with 37 nets to route again.

r27
===

r27 is ``make signoff-a0 SIGNOFF_ARGS=--release`` on a clean checkout of
3521cab (the ECO of 4b8f801 and the feed points of all 300 VDD and 279 VSS
crossings). Its placement and tree repeat r26's, so its final database is
the ECO of 4b8f801 on r26's routed database. Its checkout was
fast-forwarded while its flow ran, before its hand-off and sign-off steps
read anything, first to 7798c88 and then to 7ae7b3a.
Those commits add the hand-off views and ``runs/signoff.csv`` built and
recorded from the same final database in a separate run of the same ECO
on r26's routed database (which passed the sign-off with ``--record``),
and change the B0 layout script, which ``signoff-a0`` does not run;
nothing that its flow stages read changed.

r27 ran in 113 min and its sign-off (``r27_signoff.txt``) read SIGNOFF PASS
with the release bars: 31 checks passed, among them ``rebuilt`` (6 of 6:
the committed views equal those that it built) and ``record`` (its figures
within 2% of those recorded from the same database). Its final database is
byte for byte that of the separate ECO run. Every own script passed.

=============================  ==================  ==================
Figure                         r26                 r27
=============================  ==================  ==================
Setup, sign-off                -0.0046 ns          +0.090 ns
Hold, sign-off                 +0.038 ns           +0.046 ns
Worst SRAM output load         65.33 fF            58.37 fF
Worst slew                     0.4904 ns           0.4896 ns
clk_core insertion (slow RC)   2.690 ns            2.691 ns
clk_core skew (slow RC)        0.530 ns            0.532 ns
Idle power, slow               not read            14.6% (9.604 mW)
IR drop, VDD                   1.62 mV             1.63 mV
Increment enable slack         2.612 ns            2.619 ns
Cell area                      985,680 um2         986,036 um2
=============================  ==================  ==================

The setup path that binds in r27 is ``u_curve_bank1`` ``A_DOUT[19]`` to
``east_tx_rd_data[19]``, an SRAM read (+0.090 ns); the read-back path of
r26 now has more. Hold binds at the fast corner, from
``u_tone_mapper.s6_weight_y[11]`` to a scan input (+0.046 ns).
