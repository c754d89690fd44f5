.. ----------------------------------------------------------------
.. r35_b3.rst    Revision B3 layout and sign-off
.. ----------------------------------------------------------------

==================================================
r35: revision B3, the link send port
==================================================

1. Blanking at H = 4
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
