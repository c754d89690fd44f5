.. ----------------------------------------------------------------
.. r04_first_tree.rst    First clock tree and global route
.. ----------------------------------------------------------------

======================================
r04: first clock tree and global route
======================================

The placement of r03 was carried through the clock tree (``make cts``, with
the constraints read again and setup and hold repaired in the post-tree hook)
and then through global routing, which was stopped before it ended because
its overflow no longer fell.

Timing after the tree
=====================

The repair after the tree ended at a worst setup slack of -0.532 ns, with 83
failing endpoints and -19.6 ns of endpoint TNS. Every one of the worst ends at
``u_curve_store.cg_rdata``, the capture register of the curve build's reads::

     final | 12 | 217 | 85 | 0 | 138 | +0.1% | -0.532 | 0.0 | -19.6 | 83 | u_curve_store.cg_rdata\[9\]

The SRAM's clock-to-output of about 5.4 ns leaves about 1.7 ns for the
four-to-one bank select and the wire from two macro rows to one register,
and the macro clock pins come out later than the register's (below). Hold
repair left -0.079 ns at ``u_curve_bank2`` address pins (RSZ-0064).

Clock tree
==========

``scripts/check_clock.tcl`` on this database gives the figures below.

==========  =====  ==============  ==========  ======
Clock       Mode   Insertion (ns)  Skew (ns)   Result
==========  =====  ==============  ==========  ======
clk_core    func   4.755           1.000       miss
clk_ring    func   1.542           0.133       pass
==========  =====  ==============  ==========  ======

Every level is an ``sg13g2_buf_16``, and the tree builder inserted 210
delay buffers to balance the ungated flip-flops and SRAMs to the deepest
branch, which has two clock gates in series (the pixel unit gate, then a
stage gate), 18 to 27 buffers deep. The SRAM clock pins come out 0.23 ns after
the latest flip-flop. The fixes to try next are to fold the pixel enable into
each stage gate (no gates in series), to give the tree builder smaller
buffers as well, and to hang the SRAM clock pins on the register tree after
the tree is built.

Global route
============

The congestion reports of the global router show the overflow falling and
then settling, so the run was stopped after about 20 congestion iterations.

=========  ==============  ========
Iteration  Overflow cells  Overflow
=========  ==============  ========
5          2,492           2,525
10         555             555
15         59              61
20         70              70
=========  ==============  ========

The remaining overflow sits at the two mouths of the middle channel, beside
the hub at x = 700 to 800 um and x = 1,700 to 1,800 um and y = 600 to 800 um,
where the curve banks' buses and the LUT capture buses enter the hub. The
derated resources were 33% of Metal2 and 48% of Metal3. Detailed routing
was not started.

Open
====

Setup at the curve capture, the clock insertion delay and skew, the hold at
the curve bank addresses and the middle-channel overflow are all open. None
of the routed checks (DRC, antennas, LVS, IR drop, power) has a figure yet.
