.. ----------------------------------------------------------------
.. r25_sram_input_buffers.rst    SRAM input buffers, and run order
.. ----------------------------------------------------------------

=====================================================
r25: buffers beside SRAM inputs, and runs that repeat
=====================================================

Diagnosis
=========

In run r24 one size step of the shared driver took the LUT bank data input
``u_lut_bank7`` ``A_DIN[12]`` from 0.80 ns to 0.5958 ns of slew, against the
macro's 0.5952 ns at the slow corner, and left two such inputs at 0.393 ns
and 0.389 ns against 0.38 ns at the fast corner. The net is driven by one
``sg13g2_buf_8`` at y = 625 um and runs 500 um south to the data pins of
LUT banks 2 and 7 on their lower edges (y = 355 and 130 um). The fast
corner's limit is 0.64 times the slow one, while the slew falls only to
about 0.66 times, so the fast corner binds first.

Fix
===

The ECO (commit 9e30796) puts an ``sg13g2_buf_2`` beside every SRAM signal
input whose slow-corner slew exceeds 0.50 ns, over its limit or not, so
that the long wire ends at a buffer input; the far driver is no longer
sized for such pins.

Run
===

r25 is the ECO of 9e30796, both passes, on the routed database of r23
(``6_final.odb`` of the clean checkout of 1e5345d), then the final report,
GDS, sign-off and own scripts; it is not one whole ``make signoff``. The
first pass placed three buffers::

    Slew: buffer beside u_curve_store.u_curve_bank1.u_macro/A_DIN[11] at 0.501 ns
    Slew: buffer beside u_gamut_matcher.u_lut_bank2.u_macro/A_DIN[12] at 0.821 ns
    Slew: buffer beside u_gamut_matcher.u_lut_bank7.u_macro/A_DIN[12] at 0.810 ns
    Slew: 3 buffers beside SRAM inputs
    ECO nets to route again: 774

and the second pass none (28 nets to route again). The sign-off
(``r25_signoff.txt``) passes every slew item: the worst SRAM input is now
``u_lut_bank7`` ``A_DIN[13]`` at 0.4918 ns (limit 0.5952 ns). Its
electrical check failed only on the pending row, which then had nothing
left to cover, and its ``rebuilt`` check could not run, since the views
were not built in this run.

=============================  ==================  ==================
Figure                         r24                 r25
=============================  ==================  ==================
Setup, sign-off                +0.049 ns           +0.0075 ns
Hold, sign-off                 +0.043 ns           +0.043 ns
Slew misses (pins)             1 data (2 fast)     none
Worst SRAM input slew, slow    0.5958 ns           0.4918 ns
clk_core insertion (slow RC)   2.705 ns            2.703 ns
clk_core skew (slow RC)        0.547 ns            0.546 ns
Idle power, slow               14.6%               14.6%
IR drop, VDD                   0.14%               0.14%
Cell area                      985,730 um2         985,718 um2
=============================  ==================  ==================

Setup fell to +0.0075 ns on ``u_gamut_matcher.table_bank[1]`` to
``u_config_regs.acc_rdata[5]`` (slow corner), the register read-back path,
which the second pass's reroute moved; it is the thinnest margin of the
block. The own scripts pass on this database: clock insertion 2.703 ns and
skew 0.546 ns in both modes, idle power 14.6% (9.608 of 65.734 mW), scan
through all eight chains, spares 2.82% (farthest 116.4 um, increment
enable 2.597 ns), the placed-database check and TopMetal2.

Runs that repeat
================

A clean checkout of 9e30796 was started beside r25 to repeat r23's flow.
Its synthesis netlist (but for source paths), floorplan and placement
equalled r23's byte for byte, but its clock-tree database did not: the
post-tree branch balance listed its gates in another order, and branch
arrivals differed by 1 ps. The sinks were sorted with ``lsort -unique``
on timing-object handles, whose text is an address. The run was stopped.
Commit 02e171e sorts the sinks by name in the branch balance, the early-leaf
balance and the ECO's clock trim (``flow/scripts/order.tcl``), and orders
the ECO's slew drivers by name. Two runs of the clock stage from the same
placement then wrote identical databases (``4_1_cts.odb``, run r26 and a
separate run of the stage alone).

The hand-off views built from r25's database differ from those of r24
beyond the ``rebuilt`` check's tolerance (14 entries of the fast model and
25 of the slow one, such as ``xe_tx_ready`` setup 0.588 against 0.594 ns),
so the committed views can only come from the database that the final run
rebuilds.
