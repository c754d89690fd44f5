.. ----------------------------------------------------------------
.. r31_release.rst    Release run r31, tests and records of 1.0.1
.. ----------------------------------------------------------------

============================================
r31: release 1.0.1 of A0 and B0, one command
============================================

1. Run
======

r31 is ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
a1cd2f8, at the flow's eight threads, with a copy of the locked limits
beside the checkout. Since release 1.0 (r30) the testbench, the own tests
and the records have changed, and the RTL, the flow and the B0 patches of
the layouts have not. The command ended with exit 2 after 8,319 s
(2 h 19 min), because the two wall runs fail on a fault of the link sender::

    SIGNOFF PASS avezzano_tmo: 31 passed; not applicable: frozen, levels, faults
    FAIL  check-wall
    FAIL  check-wall-netlist
    SIGNOFF PASS avezzano_tmo_b0: 32 passed; not applicable: levels, faults
    SIGNOFF PASS avezzano_tmo_b0_flag: 32 passed; not applicable: levels, faults
    make: *** [Makefile:385: signoff] Error 1
    exit 2 after 8319 s

The routed databases of A0 (before and after the ECO), b0 and b0_flag and
A0's final netlist equal those of r30 byte for byte (``cmp``). The final
GDS of A0 differs from r30's in 1,884 bytes, all in the time stamps of its
library and cell records, with the same length.

2. Sign-off
===========

The table below gives each level's sign-off with the release bars
(``r31_signoff.txt`` from the console, ``r31_b0_signoff.txt`` and
``r31_b0_flag_signoff.txt`` written by ``scripts/signoff_excerpt.py`` from
each report.json).

=========================  ======================  ===============  ===============
Figure                     A0                      b0               b0_flag
=========================  ======================  ===============  ===============
Verdict                    PASS, 31 checks         PASS, 32 checks  PASS, 32 checks
Setup slack (ns)           +0.090456               +0.090176        +0.090232
Hold slack (ns)            +0.046140               +0.046085        +0.046086
IR drop                    0.136%                  0.136%           0.136%
DRC markers                0                       0                0
Workload power (mW)        20.538                  20.544           20.541
Mutants, all               28 of 30                28 of 30         28 of 30
Mutants, control           19 of 20                19 of 20         19 of 20
Bench time, twelve runs    2.668 s                 2.007 s          1.956 s
=========================  ======================  ===============  ===============

The mutant check of r30 caught 27 of 30 in A0. Mutant 20 (the bank
compare of ``cg_east_tx``) is now caught by the exchange run in A0 and in
both variants, and the survivors left are mutants 2, 6 and 90, which the
Avezzano-TMO Test Plan, section 6, answers. Lines (99.105%) and branches
(97.328%) are those of r30.

3. Own checks
=============

Every own script of A0 passed with the figures of r30 (model, cases and unit
test, four-state on RTL and netlist, reserved logic, scan 8 of 8 chains,
placed database, spares 2.82% and 116.4 um, increment enable 2.619 ns,
clock 2.691 ns and 0.532 ns, idle power 14.6% at the slow corner and 14.9%
at the typical corner, TopMetal2), except the two wall runs below. Every own check of b0 and b0_flag passed, with the figures of r30:
spare gates 29 and 29 (b0) and 0 and 29 (b0_flag) against 30 a change, no
clock buffer changed, 10 of 10 base layers identical, increment enable
2.175 ns (b0) and 2.621 ns (b0_flag), clock 2.691 ns and 0.533 ns, scan 8 of
8 chains, idle power 14.6% at the slow corner and 14.9% at the typical
corner, placed database and TopMetal2.

The wall runs fail on A0, on the RTL and on four instances of the final
netlist, with the same lines::

    FAIL abandon tile 1 west receive took 2 data words of an abandoned set ahead of the next header, at most the word on the port may come (2000333.1 ns)
    FAIL links tile 1 west receive, set 2 word 0 is 80000003, expected 80000004 (2001784.0 ns)
    FAIL ring entry 2109 (phase 05), tile 1 read of 000a returned 0103, expected 0104 (2016073.1 ns)

=========  =====================  ===============================
Check      RTL (3 s)              Final netlist (816 s)
=========  =====================  ===============================
pixels     15,615 pass            15,614 pass
alignment  11,519 pass            11,518 pass
ring       6 of 2,145 fail        6 of 2,145 fail
links      6 of 32 fail           6 of 32 fail
reset      2 pass                 2 pass
ports      10,118 pass            10,119 pass
abandon    2 of 2 fail            2 of 2 fail
=========  =====================  ===============================

The netlist run resets tile 1 one pixel earlier, because its flip-flops
carry a clock-to-Q delay of 0.1 ns. The fault and its fix
(``eco/link_abandon.patch``, five spare gates, not laid out) are described
in the Avezzano-TMO Test Plan, section 7.3, and the design review, R24.
``make check-wall-fix``, in ``make ci``, passes the wall on the patched RTL.

4. Density reading
==================

The sign-off's DRC leaves out the kit's density rules. The kit's density
deck (``run_drc.py --density_only``) was run on its own on the A0 GDS of
r30, which equals r31's apart from time stamps, in 542 s. It reports the
global densities below and no maximum exceeded::

    Activ      Density % = 30.29%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 17.80%  [Min = 15.00%]
    Metal1     Density % = 26.81%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 15.82%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 20.88%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 17.56%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 15.43%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  5.72%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

Besides the global minimum rules (AFil.g, M1.j to M5.j, TM1.c, TM2.c), the
800 um windows fall short of M2Fil.h to M5Fil.h in 15, 12, 14 and 15
windows. The block carries no fill, so the chip fills its area
(Avezzano-TMO Integration Notes, section 10). B0's GDS was not read.

5. Not run
==========

The wall was run on the RTL of both B0 variants by hand, not in
``make signoff``. It shows the same link failures and two more STATUS reads
with the late-set flag of change 2. The bad inputs of the checks that only
``make signoff`` runs were not run in r31. The fix of the link fault was not
laid out or timed.
