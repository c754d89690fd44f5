.. ----------------------------------------------------------------
.. r14_tree_rework.rst    Clock tree rework and repair margins
.. ----------------------------------------------------------------

=========================================
r14: Clock tree rework and repair margins
=========================================

Commit 4a739b5 changed the flow after the findings on the r12 database:

- Tree buffers move to the median of their driver and loads, which undid
  two branch buffers of clk_core placed 300 um away on each other's cluster
  (608 buffers moved), and registers more than 120 um from their clock
  driver join a nearer leaf of the same gate or root (92 of 256).
- SRAM clock pins earlier than the skew goal get buffers of their own
  (none were needed on the estimates).
- Clock nets are routed on Metal4 and Metal5 and estimated with those
  layers' resistance, where the platform assumed about four times as much.
- Repair of slew and capacitance keeps 35% and 25% margins.

``make signoff`` ran whole from a clean clone in 1 h 46 min on 8 threads.
Global route had no overflow and -0.026 ns of setup after its repair; the
router converged to 0 violations in 33 minutes; the hold ECO added 76
buffers and routed 607 nets again.

=================================  =============  =============
Figure                             r13            r14
=================================  =============  =============
Setup WNS, sign-off (ns)           +0.041         -0.371
Hold WNS, sign-off (ns)            +0.022         +0.003
Slew misses, slow                  186            205
Capacitance misses, slow           42             1
Clock port skew (ns, limit 0.5)    0.596          pass
Clock-pin slew, typ (ps)           446 (7)        164 (3)
clk_core insertion, skew (ns)      2.848, 0.886   2.661, 0.759
Idle power                         14.7%          15.0%
Cell area (um2)                    981,690        984,340
=================================  =============  =============

The port skew check passes and the capacitance misses are gone, but setup
fails by 0.371 ns on seven endpoints from the LUT table-bank register to
the register-read data (``r14_signoff.txt``): two ``sg13g2_nand3_1`` gates
drive 126 and 114 fF, and the sign-off times the slow corner at maximum wire
parasitics, about 11% above the nominal extraction on which the flow had
found +0.06 ns. Of the 205 slow-corner slew misses, 203 lie on the
``scan_mode`` net, which case analysis hides from repair and which reached
282 pins, antenna diodes included, at 2.8 ns; the other two are LUT bank
data inputs. The earliest clock sinks are still the LUT SRAMs, 0.3 ns
earlier on extracted wires than estimated. Idle power reached the limit.
