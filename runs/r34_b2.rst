.. ----------------------------------------------------------------
.. r34_b2.rst    Revision B2 layout and sign-off
.. ----------------------------------------------------------------

=================================================
r34: revision B2, the core-ready synchronizer
=================================================

1. Run
======

r34 rebuilds A0, both B0 and both B1 variants from the committed flow on a
new machine (``make eco``, ``make b0-layout``, ``make respin-layout`` at the
flow's eight threads), lays out change 4 on each B1 variant with
``make signoff-respin-variant RESPIN_VARIANT=b2`` (and ``b2_flag``), which
also writes the hand-off views, runs the sign-off with ``--record`` and the
own checks, and runs the split bench and the wall on the RTL. It works from
the tree of commit b0cf2d8 with the scan-input fix of the ECO script
(section 3), which commit 48b3576 holds with the views and record rows that
the run wrote. It is not a release run: no clean checkout ran ``make
signoff`` with B2. ``.ci/run`` passed on a clean clone of 48b3576 with an
empty HOME in 25.3 minutes, beside the run's netlist walls.

The A0 flow took 78 minutes to GDS. Its final database is
``3228f89ed2ec...`` (sha1), and A0's wall fails on the RTL and on the final
netlist (1,952 s) on exactly the items ring (15 of 2,293), links (12 of 51)
and abandon (3 of 3), as in release run r33. B0 and B1 took the spares and
nets that runs r31 and r32 record: 29 gates for each B0 change, and for B1
``spare_grid_0_4_mux2_1_4`` at 7.6 um and ``spare_grid_1_4_mux2_1_3`` at
69.2 um, with 0 routing violations.

2. Fault and fix
================

In the ring bridge the core reset clears ``core_ready`` at any point of the
ring clock period, and four flip-flops of the ring side's state machine
read it. ``tests/bridge/bridge_split_tb.sv`` gives each of them the old or
the new value at the edge where it falls. On A0's RTL 2,944 of 12,640
trials leave the pending access unanswered, every one with ``ring_state``
back in idle and ``ring_done`` low::

    FAIL response no response to the pending access within 100 ring cycles, read latency 1 core phase 0.4 ns hold 3 edge +0 (IDLE with start), continue B, split ring_state[0]=A ring_done=B ring_err[0]=B u_free_sync.sync_meta=B

``eco/core_ready_sync.patch`` lets the state machine read only
``core_ok``, a two-flop copy of the flag on the free ring clock, reset by
the ring reset. B2's RTL passes all 1,672 trials in 3 s, and the wall on the
RTL of both B2 variants passes its eight checks with the cases of the B1
variants.

3. Change 4 in the netlist
==========================

On B1's final database the flag leaves the synchronizer's ``rst_sync``
register for an AOI21 (``_167553_``) and for the scan input of the next
flip-flop in chain 7. The AOI21 forms ``~core_ready`` with the scan-mode
bypass, and its output ``_077471_`` feeds two gates of the state machine.
The first layout trial stopped on the scan input (``FLW-0090 ... has 2
loads, not one``), so the script now leaves scan inputs out of the loads::

    B2 ~core_ready on _077471_ from _167553_, 2 inputs
    B2 spare spare_grid_8_8_sdfrbpq_1_1 at 174.2 um from its loads
    B2 spare spare_grid_8_8_sdfrbpq_1_0 at 178.4 um from its loads
    B2 spare spare_grid_8_7_inv_1_12 at 37.9 um from its loads
    B2 spare spare_grid_8_7_inv_1_13 at 38.6 um from its loads
    B2 change 4: 4 spare gates
    B2 routing: 0 violations, 0 antenna nets

The spare flip-flops of cluster 8_7, beside the bridge, run on the gated
ring clock, so the script takes two of cluster 8_8, which run on the free
ring clock, and the clock tree keeps its sinks. Both variants take the same
four spares. ``b2_routing_changes.txt`` reads, in both::

    nets added               4  u_ring_bridge.core_ok u_ring_bridge.core_ok_n u_ring_bridge.core_ready u_ring_bridge.u_core_ready_sync.sync_meta
    nets rewired             4  _077471_ net24111 spare_grid_8_7_low_4 spare_grid_8_8_low_0
    nets routed again        36
      beside the new cells   3  clknet_0_clk_ring_regs clknet_2_2__leaf_clk_ring_regs net6025
      away from them         33

``net24111`` is the bridge's ring reset, which gains the two flip-flops.
The 33 nets away from the change are mostly of the clock tree
(``clknet_*``, ``delaynet_*``), as in B1.

4. Sign-off and own checks
==========================

Both variants read SIGNOFF PASS with ``--record``, 31 checks each, the
record itself not applicable while it is written (``r34_b2_signoff.txt``,
``r34_b2_flag_signoff.txt``). The frozen check finds no change of
placement, base layers, clock tree, pins, pin order or outline against A0,
and equivalence proves each variant against its patched RTL.

=========================  ===============  ===============
Figure                     b2               b2_flag
=========================  ===============  ===============
Setup, slow (ns)           +0.090220        +0.090266
Setup, typical (ns)        +1.7441          +1.7442
Setup, fast (ns)           +2.4026          +2.4027
Hold, fast (ns)            +0.046107        +0.046109
Hold, typical (ns)         +0.10831         +0.10831
Hold, slow (ns)            +0.19402         +0.19409
IR drop                    0.1355%          0.1355%
Workload power (mW)        20.5446          20.5424
Mutants, all               28 of 30         29 of 30
Mutants, control           18 of 20         18 of 20
=========================  ===============  ===============

The control draw of both variants holds a mutant that A0, B0 and B1 do not
draw, ``rst_meta`` of the bridge's core-reset synchronizer never reset,
which survived. It releases the core-ready flag one ring edge early, which
the top-level testbench accepts. The split bench gained a ``release`` check
that fails it in all 1,254 counted trials, and the mutant is the second
case of ``make test-core-reset-split-check``. The other survivors are those
of the test plan, section 6.

The worst paths through the new gates at the slow corner with the
constraints' 5% derates (``check-eco-timing``) are below, the same within
15 ps in both variants. The ring clock's 40 ns period leaves them far from
a limit.

==============================  ==========  =========  ===========================================
Gate                            Setup (ns)  Hold (ns)  Worst setup path (b2)
==============================  ==========  =========  ===========================================
``spare_grid_8_7_inv_1_12``     +38.577     +0.889     ``rst_sync`` to the first spare flip-flop
``spare_grid_8_8_sdfrbpq_1_1``  +39.105     +0.484     First to second spare flip-flop
``spare_grid_8_8_sdfrbpq_1_0``  +38.001     +0.809     Second spare flip-flop to ``ring_state[1]``
``spare_grid_8_7_inv_1_13``     +38.001     +0.809     Second spare flip-flop to ``ring_state[1]``
==============================  ==========  =========  ===========================================

The own checks of both variants ran in the recipe and all passed but one,
``test-eco-timing-check``, whose bad input times B2 with the B1 variant's
sign-off extraction. This run had not signed off B1, so that extraction
did not exist and the check could not run. After ``signoff run
signoff/avezzano_tmo_b1.toml --only parasitics`` (and ``_b1_flag``) wrote
it, the bad input failed as required in both variants. The figures:

==========================  ================================  ================================
Check                       b2                                b2_flag
==========================  ================================  ================================
Gates since B1              4 of 30, all of change 4, none    the same
                            outside the spares, no clock
                            buffer of 1,706 changed
Base layers against A0      10 of 10 identical                10 of 10 identical
Spares                      2.82%, 64 used since A0, the      2.82%, 35 used since A0
                            others inert
Clock, ``clk_core``         2.690 ns, skew 0.532 ns           2.689 ns, skew 0.532 ns
Clock, ``clk_ring``         1.345 ns, skew 0.111 ns           1.344 ns, skew 0.110 ns
Scan                        705 x 6, 700, 114, all shift      the same
Idle power, slow            14.6% (9.609 of 65.723 mW)        14.6% (9.608 of 65.718 mW)
TopMetal2                   no shape                          no shape
Split bench, RTL            6 of 6 checks                     6 of 6 checks
Wall, RTL                   8 of 8 checks, 3 s                8 of 8 checks, 4 s
Wall, final netlist         8 of 8 checks, 1,649 s            8 of 8 checks, 1,737 s
==========================  ================================  ================================

The split bench in the recipe ran before its ``release`` check was added.
With it, both variants pass 7 of 7 checks (``make check-core-reset-split``
and ``-flag``, 3 s each), and the mutant copy fails the new check.

The netlist walls take more setup cycles than the RTL walls (review R28):
248,060 against 237,360 for b2, 258,339 against 247,192 for b2_flag, and
258,339 against 247,192 for A0 in this run, so the gap is not B1's.

5. Blanking at each histogram size
==================================

The testbench's ``blanking`` run was built by hand on copies of the
testbench and the RTL with HIST_BINS set to 8 and 16 (the testbench's own
``HIST_BINS`` and the ``dut`` parameter changed by ``sed``, Verilator as in
``make test-link-abandon-check``). Both print the hold-off after frame 0 of
the ``basic`` case::

    8 bins:  vin_tready low for 4082 cycles after the last pixel of frame 0
    16 bins: vin_tready low for 4088 cycles after the last pixel of frame 0

The 16-bin run then fails the testbench's check against 4,082, as expected.
At 32 bins the run fails earlier on an output pixel, since the cases are
written for 8 bins, and a copy that ran on past the failure printed no
usable figure, so the 32-bin figure was not measured here.

6. Not done
===========

No clean checkout has run ``make signoff`` with B2, so the release bars
were not applied to it. The walls of B0 are not run. The split bench
simulates the bridge alone, and the figure at 16 bins and H = 4 was not
measured.
